// Close queue, port choice, beat assembly and credits for the four batch ports.
module dbc_distributor
  import dbc_pkg::*;
(
  input  logic          clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          rst_early,           // no handshake output in this unit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          rst,
  input  logic          scan_en,

  // WINDOW
  input  logic [1:0]    close_valid,
  input  close_record_t close_record [2],
  output logic [3:0]    close_queue_level,
  output logic          pipeline_drained,

  // STATE TABLE
  output logic          state_read,
  output logic [6:0]    state_read_slot,
  input  logic [255:0]  state_read_data,
  input  logic          state_read_block,
  output logic          state_release,
  output logic [6:0]    state_release_slot,

  // PAYLOAD STORE
  output logic          payload_read,
  output logic [6:0]    payload_read_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  payload_read_data,   // counts and draw_id come from the record
  /* verilator lint_on UNUSEDSIGNAL */

  // PORT QUEUES
  output logic [3:0]    beat_write,
  output logic [127:0]  beat_data [PORT_COUNT],
  input  logic [6:0]    queue_free [PORT_COUNT],
  input  logic [3:0]    queue_empty,
  input  logic [6:0]    credit_limit [PORT_COUNT],

  // RETIRE UNIT
  output logic          issue_valid,
  output logic [7:0]    issue_batch,
  output logic [1:0]    issue_port,
  input  logic [3:0]    credit_return,

  output logic          event_batch
);

  localparam int QUEUE_DEPTH = 8;

  // CLOSE QUEUE
  // Every record is written at the write pointer, also one that is issued
  // straight from the window in the cycle it arrives. Issue then moves the
  // read pointer past it, so the entry write enables never wait for the
  // port choice.
  close_record_t queue_entry [QUEUE_DEPTH];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    queue_count;
  logic          queue_waiting;        // queue_count is not zero
  logic          issue;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_entry
    close_record_t entry;
    logic          entry_clk;
    logic          write_first;
    logic          write_second;

    assign write_first  = close_valid[0] && write_pointer == 3'(i);
    assign write_second = close_valid[1] && write_pointer + 3'd1 == 3'(i);

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first || write_second || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else if (write_first) begin
        entry <= close_record[0];
      end else begin
        entry <= close_record[1];
      end
    end

    assign queue_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      queue_waiting <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(close_valid[0]) + 3'(close_valid[1]);
      read_pointer  <= read_pointer + 3'(issue);
      queue_count   <= queue_count + 4'(close_valid[0]) + 4'(close_valid[1]) - 4'(issue);
      queue_waiting <= queue_count + 4'(close_valid[0]) + 4'(close_valid[1]) - 4'(issue) != '0;
    end
  end

  assign close_queue_level = queue_count;

  // HEAD RECORD
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [48:0] state_of(input close_record_t record);   // hash and flag only
    state_of = {record.hash, record.order_independent};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  close_record_t head;
  logic          head_valid;

  assign head_valid = queue_waiting || close_valid[0];
  assign head       = queue_waiting ? queue_entry[read_pointer] : close_record[0];

  // The head's state identity is kept in its own register as well, so the
  // state compare of the port choice starts from a flop rather than from
  // the queue read multiplexer.
  logic [48:0]   head_state_held;
  logic [2:0]    second_pointer;

  assign second_pointer = read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_state_held <= '0;
    end else if (issue) begin
      if (queue_count > 4'd1) begin
        head_state_held <= state_of(queue_entry[second_pointer]);
      end else if (queue_count == 4'd1) begin
        head_state_held <= state_of(close_record[0]);
      end else begin
        head_state_held <= state_of(close_record[1]);
      end
    end else if (!queue_waiting) begin
      head_state_held <= state_of(close_record[0]);
    end
  end

  // PORT STATUS
  logic [47:0] last_hash [PORT_COUNT];
  logic [3:0]  last_order_independent;
  logic [3:0]  last_state_valid;
  logic [6:0]  outstanding [PORT_COUNT];
  logic [2:0]  in_flight [PORT_COUNT];   // beats past the issue stage, not yet written
  logic        b_valid;
  logic        b_state_follows;
  logic [1:0]  b_port;
  logic        c_valid;
  logic [1:0]  c_port;
  logic        d_valid;
  logic [1:0]  d_port;

  logic [3:0]  state_match;
  logic [3:0]  credit_ok;
  logic [3:0]  room_ok;
  logic [3:0]  port_busy;
  logic [3:0]  eligible;

  // The counters take a batch at the end of its issue stage, so the issue
  // decision never feeds an adder. The checks add the batch in that stage.
  // Both state compares run in parallel and the queue flag picks one.
  for (genvar k = 0; k < PORT_COUNT; k++) begin : g_port_status
    logic       staged_here;
    logic [6:0] outstanding_seen;
    logic [6:0] in_flight_seen;
    logic       match_held;
    logic       match_arriving;

    assign staged_here      = b_valid && b_port == 2'(k);
    assign outstanding_seen = outstanding[k] + 7'(staged_here);
    assign in_flight_seen   = 7'(in_flight[k]) + (staged_here ? (b_state_follows ? 7'd3 : 7'd1) : 7'd0);
    assign match_held       = {last_hash[k], last_order_independent[k]} == head_state_held;
    assign match_arriving   = {last_hash[k], last_order_independent[k]} == state_of(close_record[0]);

    assign state_match[k] = last_state_valid[k] && (queue_waiting ? match_held : match_arriving);
    assign credit_ok[k]   = outstanding_seen < credit_limit[k];
    assign room_ok[k]     = queue_free[k] >= 7'd3 + in_flight_seen;

    // Two state beats still to be written would collide with the next
    // batch's descriptor.
    assign port_busy[k]   = (staged_here && b_state_follows) || (c_valid && c_port == 2'(k));
    assign eligible[k]    = credit_ok[k] && room_ok[k] && !port_busy[k];
  end

  // PORT CHOICE
  // Same last state first, then the most free queue space, then the lowest
  // port number. Without a matching port the batch needs the state table,
  // which may be blocked by a write for this cycle.
  logic [3:0] match_eligible;
  logic       any_match;
  logic [3:0] candidate;
  logic [3:0] chosen;
  logic [1:0] chosen_port;
  logic       state_follows;

  assign match_eligible = eligible & state_match;
  assign any_match      = match_eligible != '0;
  assign candidate      = any_match ? match_eligible : (state_read_block ? 4'd0 : eligible);

  for (genvar i = 0; i < PORT_COUNT; i++) begin : g_choice
    logic [3:0] beats;

    for (genvar j = 0; j < PORT_COUNT; j++) begin : g_against
      if (j == i) begin : g_self
        assign beats[j] = 1'b1;
      end else if (j < i) begin : g_lower
        assign beats[j] = !candidate[j] || queue_free[i] > queue_free[j];
      end else begin : g_higher
        assign beats[j] = !candidate[j] || queue_free[i] >= queue_free[j];
      end
    end

    assign chosen[i] = candidate[i] && beats == 4'hf;
  end

  assign chosen_port   = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
  assign issue         = head_valid && candidate != '0;
  assign state_follows = !any_match;

  // READ REQUESTS
  assign payload_read      = issue;
  assign payload_read_slot = head.payload_slot;
  assign state_read        = issue && state_follows;
  assign state_read_slot   = head.state_slot;

  // PORT LAST STATE AND CREDITS
  for (genvar k = 0; k < PORT_COUNT; k++) begin : g_port_update
    logic [47:0] hash;
    logic        last_clk;
    logic        issue_here;
    logic        staged_here;

    assign issue_here  = issue && chosen[k];
    assign staged_here = b_valid && b_port == 2'(k);

    dbc_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (issue_here || rst),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (rst) begin
        hash                      <= '0;
        last_order_independent[k] <= 1'b0;
      end else begin
        hash                      <= head.hash;
        last_order_independent[k] <= head.order_independent;
      end
    end

    assign last_hash[k] = hash;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_state_valid[k] <= 1'b0;
        outstanding[k]      <= '0;
        in_flight[k]        <= '0;
      end else begin
        if (issue_here) begin
          last_state_valid[k] <= 1'b1;
        end
        outstanding[k] <= outstanding[k] + 7'(staged_here) - 7'(credit_return[k]);
        in_flight[k]   <= in_flight[k] + (staged_here ? (b_state_follows ? 3'd3 : 3'd1) : 3'd0) - 3'(beat_write[k]);
      end
    end
  end

  // ISSUE STAGE
  // Registered at the edge where the macros sample the read addresses.
  logic        b_clk;
  logic [15:0] b_tag;
  logic [15:0] b_index_count;
  logic [15:0] b_instance_count;
  logic [1:0]  b_kind;
  logic        b_order_independent;
  logic [6:0]  b_state_slot;

  dbc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (rst) begin
      b_tag               <= '0;
      b_index_count       <= '0;
      b_instance_count    <= '0;
      b_kind              <= '0;
      b_order_independent <= 1'b0;
      b_state_slot        <= '0;
      b_port              <= '0;
      b_state_follows     <= 1'b0;
    end else begin
      b_tag               <= {head.generation, chosen_port, head.batch};
      b_index_count       <= head.index_count;
      b_instance_count    <= head.instance_count;
      b_kind              <= head.kind;
      b_order_independent <= head.order_independent;
      b_state_slot        <= head.state_slot;
      b_port              <= chosen_port;
      b_state_follows     <= state_follows;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= issue;
    end
  end

  assign issue_valid        = b_valid;
  assign issue_batch        = b_tag[7:0];
  assign issue_port         = b_port;
  assign event_batch        = b_valid;
  assign state_release      = b_valid;
  assign state_release_slot = b_state_slot;

  // DESCRIPTOR AND STATE BEATS
  // The opening draw beat gives first_index and first_instance. Its counts
  // and draw_id are replaced by the merged counts, the tag and the flags.
  logic [127:0] descriptor;
  logic [255:0] state_block;
  logic [127:0] state_high;
  logic         state_clk;
  logic         high_clk;

  always_comb begin
    descriptor                     = '0;
    descriptor[31:0]               = payload_read_data[31:0];
    descriptor[47:32]              = b_index_count;
    descriptor[79:48]              = payload_read_data[79:48];
    descriptor[95:80]              = b_instance_count;
    descriptor[DESC_TAG_LSB +: 16] = b_tag;
    descriptor[DESC_STATE_BIT]     = b_state_follows;
    descriptor[DESC_OI_BIT]        = b_order_independent;
    descriptor[DESC_KIND_LSB +: 2] = b_kind;
  end

  dbc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((b_valid && b_state_follows) || rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      state_block <= '0;
    end else begin
      state_block <= state_read_data;
    end
  end

  // The next batch may load the state block one edge later, so the upper
  // half waits here for its beat.
  dbc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (c_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst) begin
      state_high <= '0;
    end else begin
      state_high <= state_block[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_port  <= '0;
      d_valid <= 1'b0;
      d_port  <= '0;
    end else begin
      c_valid <= b_valid && b_state_follows;
      c_port  <= b_port;
      d_valid <= c_valid;
      d_port  <= c_port;
    end
  end

  // BEAT REGISTERS
  // A port takes at most one of descriptor, low and high state beat per
  // cycle, because a port stays busy while its state beats are pending.
  for (genvar k = 0; k < PORT_COUNT; k++) begin : g_beat
    logic [127:0] beat;
    logic beat_clk;
    logic load_descriptor;
    logic load_low;
    logic load_high;

    assign load_descriptor = b_valid && b_port == 2'(k);
    assign load_low        = c_valid && c_port == 2'(k);
    assign load_high       = d_valid && d_port == 2'(k);

    dbc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (load_descriptor || load_low || load_high || rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (rst) begin
        beat <= '0;
      end else if (load_descriptor) begin
        beat <= descriptor;
      end else if (load_low) begin
        beat <= state_block[127:0];
      end else begin
        beat <= state_high;
      end
    end

    assign beat_data[k] = beat;

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_write[k] <= 1'b0;
      end else begin
        beat_write[k] <= load_descriptor || load_low || load_high;
      end
    end
  end

  // DRAIN STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      pipeline_drained <= 1'b0;
    end else begin
      pipeline_drained <= queue_count == '0
                          && !close_valid[0]
                          && !b_valid
                          && !c_valid
                          && !d_valid
                          && beat_write == '0
                          && queue_empty == 4'hf;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(close_valid[1] && !close_valid[0]));
      assert (queue_count + 4'(close_valid[0]) + 4'(close_valid[1]) - 4'(issue) <= 4'(QUEUE_DEPTH));
      assert ((chosen & (chosen - 4'd1)) == '0);
      assert (!(queue_waiting && head_state_held != state_of(head)));
    end
  end

endmodule
