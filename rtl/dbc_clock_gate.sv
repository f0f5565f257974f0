// Clock gate wrapper around the kit's integrated clock gating cell.
module dbc_clock_gate (
  input  logic clk,
  input  logic enable,       // functional enable, reset already ORed in by the user
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
