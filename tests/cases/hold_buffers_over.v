// Two flops whose hold buffers take over a third of the cell area.
module hold_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire chain1, chain2, chain3, chain4, chain5, chain6;
  wire middle;
  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(chain1));
  BUFx2_ASAP7_75t_R hold2 (.A(chain1), .Y(chain2));
  BUFx2_ASAP7_75t_R hold3 (.A(chain2), .Y(chain3));
  BUFx2_ASAP7_75t_R hold4 (.A(chain3), .Y(chain4));
  BUFx2_ASAP7_75t_R hold5 (.A(chain4), .Y(chain5));
  BUFx2_ASAP7_75t_R hold6 (.A(chain5), .Y(chain6));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(chain6), .QN(middle));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(middle), .QN(q));
endmodule
