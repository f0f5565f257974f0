// Sixteen chains of two scan flops, where the second flop of chain 3 takes scan_in and skips the first.
module maracal_dbc (
  input         core_clk,
  input         cfg_clk,
  input         core_rst_n,
  input         cfg_rst_n,
  input         scan_en,
  input         test_mode,
  input  [15:0] scan_in,
  output [15:0] scan_out
);
  wire [15:0] first_qn;
  wire [15:0] second_qn;
  genvar chain;
  for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
    wire clock = (chain == 15) ? cfg_clk : core_clk;
    SDFHx1_ASAP7_75t_R u_first (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(scan_in[chain]), .QN(first_qn[chain]));
    SDFHx1_ASAP7_75t_R u_second (.CLK(clock), .D(1'b0), .SE(scan_en), .SI(chain == 3 ? scan_in[chain] : first_qn[chain]),
                                 .QN(second_qn[chain]));
    BUFx2_ASAP7_75t_R u_out (.A(second_qn[chain]), .Y(scan_out[chain]));
  end
endmodule
