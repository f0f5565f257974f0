`timescale 1ns/1ps
// Shifts a pseudo-random pattern through every scan chain of a netlist and checks it at scan_out.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;   // checked cycles after each chain is full
  localparam real PERIOD_NS = 10.0;   // shift clock from the tester
  localparam int MAX_CYCLES = 8192;

  logic              core_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open, which the shift path must not see.
  maracal_dbc dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int inversions [CHAINS];
  logic pattern [CHAINS * MAX_CYCLES];
  logic expected;
  int checked [CHAINS];
  int errors [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int argument_length;
  int argument_inversions;
  int failures;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument_length) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), argument_inversions)) begin
        $display("scan_shift: FAIL no length or inversion count given for chain %0d", chain);
        $finish;
      end
      length[chain] = argument_length;
      inversions[chain] = argument_inversions;
      lfsr[chain] = 32'hACE1_0000 + chain;
      if (length[chain] + EXTRA_CYCLES > cycles) cycles = length[chain] + EXTRA_CYCLES;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chains longer than %0d flops", MAX_CYCLES - EXTRA_CYCLES);
      $finish;
    end

    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      // The bit given at falling edge m reaches scan_out after length rising edges, at falling edge m + length.
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          expected = pattern[chain * MAX_CYCLES + edge_count - length[chain]] ^ (inversions[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain * MAX_CYCLES + edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d errors", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failures++;
    end
    if (failures == 0) $display("scan_shift: PASS %0d chains", CHAINS);
    else $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
