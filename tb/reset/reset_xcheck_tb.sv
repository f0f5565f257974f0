`timescale 1ns/1ps
// Holds both resets from power-up with every input known and checks that no control output is unknown.
module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real CHECK_FROM_NS = 100.0;   // both synchronisers have long taken the reset by then
  localparam real RELEASE_NS = 200.0;      // over 32 core_clk and 8 cfg_clk cycles of reset
  localparam real END_NS = 600.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire        cmd_ready;
  wire  [3:0] batch_valid;
  wire        ret_valid;
  wire        reg_ack;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // Idle inputs, ready on every output port
  maracal_dbc dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .cmd_valid  (1'b0),
    .cmd_type   (8'h00),
    .cmd_data   (128'h0),
    .cmd_ready  (cmd_ready),
    .bat0_valid (batch_valid[0]),
    .bat0_ready (1'b1),
    .bat1_valid (batch_valid[1]),
    .bat1_ready (1'b1),
    .bat2_valid (batch_valid[2]),
    .bat2_ready (1'b1),
    .bat3_valid (batch_valid[3]),
    .bat3_ready (1'b1),
    .cpl0_valid (1'b0),
    .cpl0_tag   (16'h0),
    .cpl1_valid (1'b0),
    .cpl1_tag   (16'h0),
    .cpl2_valid (1'b0),
    .cpl2_tag   (16'h0),
    .cpl3_valid (1'b0),
    .cpl3_tag   (16'h0),
    .ret_valid  (ret_valid),
    .ret_ready  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0)
  );

  int samples = 0;
  int unknown = 0;

  initial begin
    #(RELEASE_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      samples++;
      if ((^{cmd_ready, batch_valid, ret_valid, reg_ack}) === 1'bx) begin
        if (unknown < 8) begin
          $display("%0.3f ns: cmd_ready %b bat_valid %b ret_valid %b reg_ack %b", $realtime, cmd_ready, batch_valid,
                   ret_valid, reg_ack);
        end
        unknown++;
      end
    end
  end

  initial begin
    #(END_NS);
    if (samples > 0 && unknown == 0) $display("reset_xcheck: PASS %0d samples with every control output known", samples);
    else $display("reset_xcheck: FAIL %0d of %0d samples with a control output unknown", unknown, samples);
    $finish;
  end

endmodule
