`timescale 1ns/1ps
// Drives traffic after both resets and checks that no output in use is unknown.
module traffic_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real RELEASE_NS = 200.0;      // over 32 core_clk and 8 cfg_clk cycles of reset
  localparam real CHECK_FROM_NS = 100.0;   // both synchronisers have long taken the reset by then
  localparam int START_EDGES = 40;         // core_clk edges after the release before the first beat
  localparam int TRAFFIC_BEATS = 1200;
  localparam int DRAIN_EDGES = 600;
  localparam int EDGE_LIMIT = 6000;        // watchdog on the traffic phase
  localparam int UNKNOWN_LIMIT = 100;      // samples with an unknown output that end the run early
  localparam int STATES = 6;
  localparam logic [3:0] CODE_STATE = 4'h1;
  localparam logic [3:0] CODE_DRAW = 4'h2;
  localparam logic [3:0] CODE_FLUSH = 4'h3;
  localparam logic [3:0] CODE_UNKNOWN = 4'h9;

  // Least traffic for a pass
  localparam int MIN_DRAWS = 400;
  localparam int MIN_BATCHES = 60;
  localparam int MIN_REPORTS = 300;
  localparam int MIN_REG_READS = 4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         cmd_valid = 1'b0;
  logic [7:0]   cmd_type = 8'h00;
  logic [127:0] cmd_data = 128'h0;
  wire          cmd_ready;
  wire  [3:0]   bat_valid;
  wire  [127:0] bat_data [4];
  wire  [15:0]  bat_tag [4];
  logic [3:0]   bat_ready = 4'h0;
  logic [3:0]   cpl_valid = 4'h0;
  logic [15:0]  cpl_tag [4];
  wire          ret_valid;
  wire  [23:0]  ret_data;
  logic         ret_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  initial begin
    for (int port = 0; port < 4; port++) cpl_tag[port] = 16'h0;
  end

  maracal_dbc dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_type   (cmd_type),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .bat0_valid (bat_valid[0]),
    .bat0_data  (bat_data[0]),
    .bat0_tag   (bat_tag[0]),
    .bat0_ready (bat_ready[0]),
    .bat1_valid (bat_valid[1]),
    .bat1_data  (bat_data[1]),
    .bat1_tag   (bat_tag[1]),
    .bat1_ready (bat_ready[1]),
    .bat2_valid (bat_valid[2]),
    .bat2_data  (bat_data[2]),
    .bat2_tag   (bat_tag[2]),
    .bat2_ready (bat_ready[2]),
    .bat3_valid (bat_valid[3]),
    .bat3_data  (bat_data[3]),
    .bat3_tag   (bat_tag[3]),
    .bat3_ready (bat_ready[3]),
    .cpl0_valid (cpl_valid[0]),
    .cpl0_tag   (cpl_tag[0]),
    .cpl1_valid (cpl_valid[1]),
    .cpl1_tag   (cpl_tag[1]),
    .cpl2_valid (cpl_valid[2]),
    .cpl2_tag   (cpl_tag[2]),
    .cpl3_valid (cpl_valid[3]),
    .cpl3_tag   (cpl_tag[3]),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_ready  (ret_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // RANDOM NUMBERS
  // A fixed xorshift32 rather than $urandom, so that the traffic does not depend on the simulator.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  // CHECKS
  // Control outputs at every sample, data and tags while their valid or acknowledge is 1
  int samples = 0;
  int unknown = 0;
  bit done = 1'b0;

  function automatic void unknown_at(string what);
    if (unknown < 8) $display("%0.3f ns: %s unknown", $realtime, what);
    unknown++;
  endfunction

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS && !done) begin
      samples++;
      if ((^{cmd_ready, bat_valid, ret_valid, reg_ack}) === 1'bx) begin
        unknown_at($sformatf("control output (cmd_ready %b bat_valid %b ret_valid %b reg_ack %b)", cmd_ready,
                             bat_valid, ret_valid, reg_ack));
      end
      for (int port = 0; port < 4; port++) begin
        if (bat_valid[port] === 1'b1 && (^{bat_data[port], bat_tag[port]}) === 1'bx) begin
          unknown_at($sformatf("bat%0d_data or bat%0d_tag while bat%0d_valid", port, port, port));
        end
      end
      if (ret_valid === 1'b1 && (^ret_data) === 1'bx) unknown_at("ret_data while ret_valid");
      if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx) unknown_at("reg_rdata while reg_ack");
    end
  end

  // COMMAND SOURCE
  // Inputs change at the falling edge, half a cycle clear of the gated clocks. A beat is taken at a rising edge
  // when cmd_ready was 1 at the falling edge before it.
  logic [255:0] state_block [STATES];
  logic [31:0]  last_first_index [STATES];
  logic [15:0]  last_index_count [STATES];
  logic [31:0]  last_first_instance [STATES];
  logic [15:0]  last_instance_count [STATES];
  logic [127:0] beat_data [$];
  logic [7:0]   beat_type [$];
  int           current_state = -1;
  int           draws = 0;
  int           beats_taken = 0;
  logic         ready_seen = 1'b0;
  logic [23:0]  next_id = 24'd0;

  function automatic void queue_beat(logic [7:0] code, logic [127:0] data);
    beat_type.push_back(code);
    beat_data.push_back(data);
  endfunction

  function automatic logic [15:0] pick_count();
    int choice;
    choice = below(100);
    if (choice < 70) return 16'(below(300));
    if (choice < 85) return 16'(1000 + below(2000));
    if (choice < 95) return 16'(3500 + below(597));   // up to 4,096, so that merges fill or misfit
    return 16'(4097 + below(60000));                   // above 4,096, so the batch is closed on that axis
  endfunction

  // STATE, DRAW, FLUSH or unknown beat
  function automatic void queue_packet();
    int choice;
    int state;
    logic [31:0] first_index;
    logic [15:0] index_count;
    logic [31:0] first_instance;
    logic [15:0] instance_count;
    choice = below(100);
    if (choice < 10 || current_state < 0) begin
      state = below(STATES);
      current_state = state;
      // states 0 to 2 are order-independent, 3 to 5 order-dependent
      queue_beat({3'(below(8)), 1'(state < 3), CODE_STATE}, state_block[state][127:0]);
      queue_beat({3'(below(8)), 1'(below(2)), CODE_STATE}, state_block[state][255:128]);
    end else if (choice < 13) begin
      queue_beat({3'(below(8)), 1'(below(2)), CODE_FLUSH}, {next_random(), next_random(), next_random(),
                                                            next_random()});
    end else if (choice < 15) begin
      queue_beat({3'(below(8)), 1'(below(2)), CODE_UNKNOWN}, {next_random(), next_random(), next_random(),
                                                              next_random()});
    end else begin
      state = current_state;
      choice = below(100);
      if (choice < 45) begin
        // abuts the last draw of the state by index
        first_index = last_first_index[state] + 32'(last_index_count[state]);
        index_count = pick_count();
        first_instance = last_first_instance[state];
        instance_count = last_instance_count[state];
      end else if (choice < 80) begin
        // abuts by instance
        first_index = last_first_index[state];
        index_count = last_index_count[state];
        first_instance = last_first_instance[state] + 32'(last_instance_count[state]);
        instance_count = pick_count();
      end else if (choice < 85) begin
        // zero counts on both axes at the last index end
        first_index = last_first_index[state] + 32'(last_index_count[state]);
        index_count = 16'd0;
        first_instance = last_first_instance[state];
        instance_count = 16'd0;
      end else begin
        first_index = next_random();
        index_count = pick_count();
        first_instance = next_random();
        instance_count = pick_count();
      end
      last_first_index[state] = first_index;
      last_index_count[state] = index_count;
      last_first_instance[state] = first_instance;
      last_instance_count[state] = instance_count;
      queue_beat({3'(below(8)), 1'(below(2)), CODE_DRAW},
                 {8'(below(256)), next_id, instance_count, first_instance, index_count, first_index});
      next_id = next_id + 24'd1;
    end
  endfunction

  initial begin
    for (int state = 0; state < STATES; state++) begin
      state_block[state] = {next_random(), next_random(), next_random(), next_random(),
                            next_random(), next_random(), next_random(), next_random()};
      last_first_index[state] = next_random();
      last_index_count[state] = 16'(below(300));
      last_first_instance[state] = next_random();
      last_instance_count[state] = 16'(below(300));
    end
    // a draw before any state, which the block drops
    queue_beat({4'h0, CODE_DRAW}, {8'h00, 24'hffffff, 16'd1, 32'd0, 16'd1, 32'd0});
    while (beat_type.size() < TRAFFIC_BEATS) queue_packet();
  end

  int gap = 0;
  int start_count = 0;

  always @(posedge core_clk) if (core_rst_n && start_count < START_EDGES) start_count++;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (cmd_valid && ready_seen === 1'b1) begin
        if (cmd_type[3:0] == CODE_DRAW) draws++;
        void'(beat_type.pop_front());
        void'(beat_data.pop_front());
        beats_taken++;
        cmd_valid = 1'b0;
        // now and then a gap past the idle timeout of 64 cycles
        gap = below(100) < 2 ? 80 : (below(100) < 20 ? below(4) : 0);
      end
      if (!cmd_valid && gap > 0) begin
        gap--;
      end else if (!cmd_valid && beat_type.size() > 0 && start_count >= START_EDGES) begin
        cmd_valid = 1'b1;
        cmd_type = beat_type[0];
        cmd_data = beat_data[0];
      end
    end
    ready_seen = cmd_ready;
  end

  // BATCH PORTS AND COMPLETIONS
  // Each batch is completed 4 to 40 edges after its descriptor beat, whose bit 112 tells whether two state beats
  // follow.
  int          batches = 0;
  int          beats_left [4];
  logic [3:0]  valid_seen = 4'h0;
  logic [3:0]  ready_given = 4'h0;
  logic [15:0] tag_seen [4];
  logic        follows_seen [4];
  logic [15:0] due_tag [4][128];            // a ring for each port; credit keeps at most 64 outstanding
  int          due_edge [4][128];
  int          due_head [4];
  int          due_tail [4];
  int          edge_count = 0;
  int          ready_mode = 0;

  initial begin
    for (int port = 0; port < 4; port++) begin
      beats_left[port] = 0;
      due_head[port] = 0;
      due_tail[port] = 0;
    end
  end

  always @(negedge core_clk) begin
    edge_count++;
    if (core_rst_n) begin
      for (int port = 0; port < 4; port++) begin
        // the transfer at the rising edge just past
        if (valid_seen[port] === 1'b1 && ready_given[port]) begin
          if (beats_left[port] == 0) begin
            batches++;
            due_tag[port][due_tail[port] % 128] = tag_seen[port];
            due_edge[port][due_tail[port] % 128] = edge_count + 4 + below(37);
            due_tail[port]++;
            beats_left[port] = follows_seen[port] ? 2 : 0;
          end else begin
            beats_left[port]--;
          end
        end
        cpl_valid[port] = 1'b0;
        if (due_head[port] != due_tail[port] && due_edge[port][due_head[port] % 128] <= edge_count) begin
          cpl_valid[port] = 1'b1;
          cpl_tag[port] = due_tag[port][due_head[port] % 128];
          due_head[port]++;
        end
      end
      // spells of back-pressure on every port
      if (below(200) == 0) ready_mode = 1 - ready_mode;
      for (int port = 0; port < 4; port++) bat_ready[port] = ready_mode == 0 ? (below(100) < 85) : (below(100) < 5);
    end
    for (int port = 0; port < 4; port++) begin
      valid_seen[port] = bat_valid[port];
      tag_seen[port] = bat_tag[port];
      follows_seen[port] = bat_data[port][112];
    end
    ready_given = bat_ready;
  end

  // RETIRE REPORTS
  int reports = 0;
  logic report_valid_seen = 1'b0;
  logic report_ready_given = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n && report_valid_seen === 1'b1 && report_ready_given) reports++;
    if (core_rst_n) ret_ready = below(100) < 85;
    report_valid_seen = ret_valid;
    report_ready_given = ret_ready;
  end

  // REGISTER READS
  int reg_reads = 0;

  task automatic reg_read(input logic [7:0] address);
    int waited;
    @(negedge cfg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited < 200) reg_reads++;
  endtask

  initial begin
    #(RELEASE_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(RELEASE_NS);
    forever begin
      reg_read(8'(4 + below(7)));   // STATUS to OPEN_COUNT
      repeat (40 + below(80)) @(negedge cfg_clk);
    end
  end

  // END
  initial begin
    int edges;
    #(RELEASE_NS);
    edges = 0;
    while (beat_type.size() > 0 && edges < EDGE_LIMIT && unknown < UNKNOWN_LIMIT) begin
      @(negedge core_clk);
      edges++;
    end
    edges = 0;
    while (edges < DRAIN_EDGES && unknown < UNKNOWN_LIMIT) begin
      @(negedge core_clk);
      edges++;
    end
    done = 1'b1;
    $display("traffic_xcheck: %0d samples, %0d beats taken of %0d, %0d draws, %0d batches, %0d retire reports, %0d register reads",
             samples, beats_taken, beats_taken + beat_type.size(), draws, batches, reports, reg_reads);
    if (unknown > 0) begin
      $display("traffic_xcheck: FAIL %0d of %0d samples with an output unknown", unknown, samples);
    end else if (beat_type.size() > 0 || draws < MIN_DRAWS || batches < MIN_BATCHES || reports < MIN_REPORTS
                 || reg_reads < MIN_REG_READS) begin
      $display("traffic_xcheck: FAIL too little traffic (at least %0d draws, %0d batches, %0d reports, %0d register reads and every beat taken)",
               MIN_DRAWS, MIN_BATCHES, MIN_REPORTS, MIN_REG_READS);
    end else begin
      $display("traffic_xcheck: PASS %0d samples with every output known", samples);
    end
    $finish;
  end

endmodule
