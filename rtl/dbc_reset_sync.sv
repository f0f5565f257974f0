// Reset synchroniser giving an early and a delayed reset for one clock domain.
module dbc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_early,   // ready, valid and acknowledge flops
  output logic rst          // everything else
);

  // Assertion is synchronised as well as release, because an asynchronous
  // assertion could reach the ready flop and the delayed copy in different
  // cycles and let a beat be accepted by logic already in reset.
  logic stage1_q;
  logic stage2_q;
  logic delayed_q;

  always_ff @(posedge clk) begin
    stage1_q  <= ~rst_n_async;
    stage2_q  <= stage1_q;
    delayed_q <= stage2_q;
  end

  // The early copy asserts one edge before the delayed one and releases with
  // it, so a ready flop is in reset whenever the logic behind it is.
  assign rst_early = stage2_q | delayed_q;
  assign rst       = delayed_q;

endmodule
