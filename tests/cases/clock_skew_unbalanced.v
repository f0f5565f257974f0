// One flop on core_clk directly and one behind eight buffers.
module skew_case (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clock1, clock2, clock3, clock4, clock5, clock6, clock7, clock8;
  wire middle;
  wire low;
  TIELOx1_ASAP7_75t_L u_low (.L(low));
  BUFx2_ASAP7_75t_L u_buffer1 (.A(core_clk), .Y(clock1));
  BUFx2_ASAP7_75t_L u_buffer2 (.A(clock1), .Y(clock2));
  BUFx2_ASAP7_75t_L u_buffer3 (.A(clock2), .Y(clock3));
  BUFx2_ASAP7_75t_L u_buffer4 (.A(clock3), .Y(clock4));
  BUFx2_ASAP7_75t_L u_buffer5 (.A(clock4), .Y(clock5));
  BUFx2_ASAP7_75t_L u_buffer6 (.A(clock5), .Y(clock6));
  BUFx2_ASAP7_75t_L u_buffer7 (.A(clock6), .Y(clock7));
  BUFx2_ASAP7_75t_L u_buffer8 (.A(clock7), .Y(clock8));
  SDFHx1_ASAP7_75t_L u_early (.CLK(core_clk), .D(d), .SE(low), .SI(low), .QN(middle));
  SDFHx1_ASAP7_75t_L u_late (.CLK(clock8), .D(middle), .SE(low), .SI(low), .QN(q));
endmodule
