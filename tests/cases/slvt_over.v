// Three of four cells are SLVT.
module slvt_case (a, y);
  input a;
  output y;
  wire stage1, stage2, stage3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(stage1));
  INVx1_ASAP7_75t_SL u_second (.A(stage1), .Y(stage2));
  INVx1_ASAP7_75t_SL u_third (.A(stage2), .Y(stage3));
  INVx1_ASAP7_75t_R u_fourth (.A(stage3), .Y(y));
endmodule
