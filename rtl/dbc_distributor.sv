// Close queues, port choice of both issue lanes, beat assembly and credits for the four batch ports.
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
  input  logic          resource_valid,
  input  close_record_t resource_record,
  output logic [3:0]    close_queue_level,
  output logic [2:0]    resource_queue_level,
  output logic          pipeline_drained,

  // STATE TABLE
  output logic          state_read,
  output logic [6:0]    state_read_slot,
  input  logic [255:0]  state_read_data,
  input  logic          state_read_block,
  input  logic          state_write_waiting,
  output logic          state_write_allowed,
  output logic [1:0]    state_release,
  output logic [6:0]    state_release_slot [2],

  // PAYLOAD STORE
  output logic [1:0]    payload_read,
  output logic [6:0]    payload_read_slot [2],
  input  logic [63:0]   payload_read_data [2],

  // PORT QUEUES
  output logic [3:0]    beat_write,
  output logic [127:0]  beat_data [PORT_COUNT],
  input  logic [6:0]    queue_free [PORT_COUNT],
  input  logic [3:0]    queue_empty,
  input  logic [6:0]    credit_limit [PORT_COUNT],

  // RETIRE UNIT
  output logic [1:0]    issue_valid,
  output logic [7:0]    issue_batch [2],
  output logic [1:0]    issue_port [2],
  input  logic [3:0]    credit_return,

  output logic [1:0]    event_batch
);

  localparam int QUEUE_DEPTH = 8;
  localparam int RESOURCE_DEPTH = 4;
  localparam int SHORT_QUEUE_BEATS = 2;       // beats ahead of a draw-lane batch that still meet the bound

  // CLOSE QUEUE
  // Every record is written at the write pointer, also one that is issued
  // straight from the window in the cycle it arrives. Issue then moves the
  // read pointer past it, so the entry write enables never wait for the
  // port choice. Record 0 goes to an entry of the write pointer's parity and
  // record 1 to one of the other, so each half of the queue takes its data
  // through one shared multiplexer.
  close_record_t queue_entry [QUEUE_DEPTH];
  close_record_t parity_record [2];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    queue_count;
  logic          queue_waiting;        // queue_count is not zero
  logic          issue;

  assign parity_record[0] = write_pointer[0] ? close_record[1] : close_record[0];
  assign parity_record[1] = write_pointer[0] ? close_record[0] : close_record[1];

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
      end else begin
        entry <= parity_record[i % 2];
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

  // RESOURCE QUEUE
  // Resource closes wait here for a port and a state-table cycle that the
  // draw lane leaves free. They have no latency bound, so the head is read
  // from the queue only.
  close_record_t resource_entry [RESOURCE_DEPTH];
  logic [1:0]    resource_write_pointer;
  logic [1:0]    resource_read_pointer;
  logic [2:0]    resource_count;
  logic          resource_issue;

  for (genvar i = 0; i < RESOURCE_DEPTH; i++) begin : g_resource_entry
    close_record_t entry;
    logic          entry_clk;
    logic          write_here;

    assign write_here = resource_valid && resource_write_pointer == 2'(i);

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= resource_record;
      end
    end

    assign resource_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resource_write_pointer <= '0;
      resource_read_pointer  <= '0;
      resource_count         <= '0;
    end else begin
      resource_write_pointer <= resource_write_pointer + 2'(resource_valid);
      resource_read_pointer  <= resource_read_pointer + 2'(resource_issue);
      resource_count         <= resource_count + 3'(resource_valid) - 3'(resource_issue);
    end
  end

  assign resource_queue_level = resource_count;

  close_record_t resource_head;
  logic          resource_head_valid;

  assign resource_head       = resource_entry[resource_read_pointer];
  assign resource_head_valid = resource_count != '0;

  // PORT STATUS
  logic [47:0] last_hash [PORT_COUNT];
  logic [3:0]  last_order_independent;
  logic [3:0]  last_state_valid;
  logic [6:0]  outstanding [PORT_COUNT];
  logic [2:0]  in_flight [PORT_COUNT];   // beats past the issue stage, not yet written
  logic        b_valid;
  logic        b_state_follows;
  logic [1:0]  b_port;
  logic        r_valid;                  // issue stage of the resource lane
  logic        r_state_follows;
  logic [1:0]  r_port;
  logic        c_valid;
  logic [1:0]  c_port;
  logic        d_valid;
  logic [1:0]  d_port;

  logic [3:0]  state_match;
  logic [3:0]  resource_match;
  logic [3:0]  credit_ok;
  logic [3:0]  room_ok;
  logic [3:0]  port_busy;
  logic [3:0]  eligible;
  logic [3:0]  short_queue;

  // The counters take a batch at the end of its issue stage, so the issue
  // decision never feeds an adder. The checks add the batch in that stage.
  // Both state compares run in parallel and the queue flag picks one.
  for (genvar k = 0; k < PORT_COUNT; k++) begin : g_port_status
    logic       draw_staged;
    logic       resource_staged;
    logic       staged_here;
    logic       staged_state;
    logic [6:0] outstanding_seen;
    logic [6:0] in_flight_seen;
    logic       match_held;
    logic       match_arriving;

    assign draw_staged      = b_valid && b_port == 2'(k);
    assign resource_staged  = r_valid && r_port == 2'(k);
    assign staged_here      = draw_staged || resource_staged;
    assign staged_state     = (draw_staged && b_state_follows) || (resource_staged && r_state_follows);
    assign outstanding_seen = outstanding[k] + 7'(staged_here);
    assign in_flight_seen   = 7'(in_flight[k]) + (staged_here ? (staged_state ? 7'd3 : 7'd1) : 7'd0);
    assign match_held       = {last_hash[k], last_order_independent[k]} == head_state_held;
    assign match_arriving   = {last_hash[k], last_order_independent[k]} == state_of(close_record[0]);

    assign state_match[k]    = last_state_valid[k] && (queue_waiting ? match_held : match_arriving);
    assign resource_match[k] = last_state_valid[k] && {last_hash[k], last_order_independent[k]} == state_of(resource_head);
    assign credit_ok[k]      = outstanding_seen < credit_limit[k];
    assign room_ok[k]        = queue_free[k] >= 7'd3 + in_flight_seen;
    assign short_queue[k]    = queue_free[k] >= 7'(PORT_QUEUE_BEATS - SHORT_QUEUE_BEATS) + in_flight_seen;

    // Two state beats still to be written would collide with the next
    // batch's descriptor.
    assign port_busy[k]   = staged_state || (c_valid && c_port == 2'(k));
    assign eligible[k]    = credit_ok[k] && room_ok[k] && !port_busy[k];
  end

  // Candidate with the most queue space, the lowest number on a tie
  function automatic logic [3:0] most_room(input logic [3:0] candidates, input logic [6:0] room [PORT_COUNT]);
    logic [3:0] result;
    for (int i = 0; i < PORT_COUNT; i++) begin
      result[i] = candidates[i];
      for (int j = 0; j < PORT_COUNT; j++) begin
        if (j < i) begin
          result[i] = result[i] && (!candidates[j] || room[i] > room[j]);
        end else if (j > i) begin
          result[i] = result[i] && (!candidates[j] || room[i] >= room[j]);
        end
      end
    end
    return result;
  endfunction

  // PORT CHOICE OF THE DRAW LANE
  // Same last state first, then the most free queue space, then the lowest
  // port number. A matching port whose queue is no longer short loses to a
  // short one with state beats, because after back-pressure a stream that
  // keeps one port busy would otherwise keep its backlog, and the bound
  // with it, for good. Without a matching port the batch needs the state
  // table, which may be blocked by a write for this cycle.
  logic [3:0] match_eligible;
  logic [3:0] match_short;
  logic [3:0] other_short;
  logic       any_match;
  logic       any_match_short;
  logic       use_other;
  logic [3:0] candidate;
  logic [3:0] chosen;
  logic [1:0] chosen_port;
  logic       state_follows;

  assign match_eligible  = eligible & state_match;
  assign match_short     = match_eligible & short_queue;
  assign other_short     = eligible & ~state_match & short_queue;
  assign any_match       = match_eligible != '0;
  assign any_match_short = match_short != '0;
  assign use_other       = !any_match_short && other_short != '0 && !state_read_block;
  assign candidate       = !head_valid      ? 4'd0
                         : any_match_short  ? match_short
                         : use_other        ? other_short
                         : any_match        ? match_eligible
                         : state_read_block ? 4'd0
                         :                    eligible;
  assign chosen          = most_room(candidate, queue_free);
  assign chosen_port     = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
  assign issue           = candidate != '0;
  assign state_follows   = !any_match_short && (use_other || !any_match);

  logic draw_reads_state;

  assign draw_reads_state = issue && state_follows;

  // PORT CHOICE OF THE RESOURCE LANE
  // The resource lane goes only where the draw lane cannot: with no
  // draw-lane batch, or beside one that has a short matching port, in which
  // case the draw lane never reads the state table. Deciding this from the
  // early match terms keeps the draw lane's late port choice out of the
  // state-table address, which crosses the block. The resource lane never
  // reads while a block waits to be written, because new states must not
  // back up behind resource closes.
  logic       resource_reads_allowed;
  logic [3:0] resource_allowed;
  logic [3:0] resource_match_allowed;
  logic       resource_any_match;
  logic [3:0] resource_candidate;
  logic [3:0] resource_chosen;
  logic [1:0] resource_port;
  logic       resource_state_follows;

  assign resource_reads_allowed = !head_valid || any_match_short;
  assign resource_allowed       = !head_valid     ? eligible
                                : any_match_short ? eligible & ~match_short
                                :                   4'd0;
  assign resource_match_allowed = resource_allowed & resource_match;
  assign resource_any_match     = resource_match_allowed != '0;
  assign resource_candidate     = !resource_head_valid        ? 4'd0
                                : resource_any_match          ? resource_match_allowed
                                : (!resource_reads_allowed || state_read_block || state_write_waiting) ? 4'd0
                                :                               resource_allowed;
  assign resource_chosen        = most_room(resource_candidate, queue_free);
  assign resource_port          = {resource_chosen[3] || resource_chosen[2], resource_chosen[3] || resource_chosen[1]};
  assign resource_issue         = resource_candidate != '0;
  assign resource_state_follows = !resource_any_match;

  // READ REQUESTS
  assign payload_read[0]      = issue;
  assign payload_read_slot[0] = head.payload_slot;
  assign payload_read[1]      = resource_issue;
  assign payload_read_slot[1] = resource_head.payload_slot;
  assign state_read           = draw_reads_state || (resource_issue && resource_state_follows);
  assign state_read_slot      = resource_reads_allowed ? resource_head.state_slot : head.state_slot;
  assign state_write_allowed  = resource_reads_allowed;

  // PORT LAST STATE AND CREDITS
  for (genvar k = 0; k < PORT_COUNT; k++) begin : g_port_update
    logic [47:0] hash;
    logic        last_clk;
    logic        issue_here;
    logic        resource_here;
    logic        staged_here;
    logic        staged_state;

    assign issue_here    = issue && chosen[k];
    assign resource_here = resource_issue && resource_chosen[k];
    assign staged_here   = (b_valid && b_port == 2'(k)) || (r_valid && r_port == 2'(k));
    assign staged_state  = (b_valid && b_port == 2'(k) && b_state_follows) || (r_valid && r_port == 2'(k) && r_state_follows);

    dbc_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (issue_here || resource_here || rst),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (rst) begin
        hash                      <= '0;
        last_order_independent[k] <= 1'b0;
      end else if (issue_here) begin
        hash                      <= head.hash;
        last_order_independent[k] <= head.order_independent;
      end else begin
        hash                      <= resource_head.hash;
        last_order_independent[k] <= resource_head.order_independent;
      end
    end

    assign last_hash[k] = hash;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_state_valid[k] <= 1'b0;
        outstanding[k]      <= '0;
        in_flight[k]        <= '0;
      end else begin
        if (issue_here || resource_here) begin
          last_state_valid[k] <= 1'b1;
        end
        outstanding[k] <= outstanding[k] + 7'(staged_here) - 7'(credit_return[k]);
        in_flight[k]   <= in_flight[k] + (staged_here ? (staged_state ? 3'd3 : 3'd1) : 3'd0) - 3'(beat_write[k]);
      end
    end
  end

  // ISSUE STAGE OF THE DRAW LANE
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

  // ISSUE STAGE OF THE RESOURCE LANE
  logic        r_clk;
  logic [15:0] r_tag;
  logic [15:0] r_index_count;
  logic [15:0] r_instance_count;
  logic [1:0]  r_kind;
  logic        r_order_independent;
  logic [6:0]  r_state_slot;

  dbc_clock_gate u_resource_issue_gate (
    .clk         (clk),
    .enable      (resource_issue || rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (rst) begin
      r_tag               <= '0;
      r_index_count       <= '0;
      r_instance_count    <= '0;
      r_kind              <= '0;
      r_order_independent <= 1'b0;
      r_state_slot        <= '0;
      r_port              <= '0;
      r_state_follows     <= 1'b0;
    end else begin
      r_tag               <= {resource_head.generation, resource_port, resource_head.batch};
      r_index_count       <= resource_head.index_count;
      r_instance_count    <= resource_head.instance_count;
      r_kind              <= resource_head.kind;
      r_order_independent <= resource_head.order_independent;
      r_state_slot        <= resource_head.state_slot;
      r_port              <= resource_port;
      r_state_follows     <= resource_state_follows;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      b_valid <= issue;
      r_valid <= resource_issue;
    end
  end

  assign issue_valid           = {r_valid, b_valid};
  assign issue_batch[0]        = b_tag[7:0];
  assign issue_batch[1]        = r_tag[7:0];
  assign issue_port[0]         = b_port;
  assign issue_port[1]         = r_port;
  assign event_batch           = {r_valid, b_valid};
  assign state_release         = {r_valid, b_valid};
  assign state_release_slot[0] = b_state_slot;
  assign state_release_slot[1] = r_state_slot;

  // DESCRIPTOR AND STATE BEATS
  // The opening draw gives first_index and first_instance. Its counts and
  // draw_id are replaced by the merged counts, the tag and the flags.
  function automatic logic [127:0] descriptor_of(
    input logic [63:0] first_values,
    input logic [15:0] index_count,
    input logic [15:0] instance_count,
    input logic [15:0] tag,
    input logic        state_beats,
    input logic        order_independent,
    input logic [1:0]  kind
  );
    logic [127:0] result;
    result                     = '0;
    result[31:0]               = first_values[31:0];
    result[47:32]              = index_count;
    result[79:48]              = first_values[63:32];
    result[95:80]              = instance_count;
    result[DESC_TAG_LSB +: 16] = tag;
    result[DESC_STATE_BIT]     = state_beats;
    result[DESC_OI_BIT]        = order_independent;
    result[DESC_KIND_LSB +: 2] = kind;
    return result;
  endfunction

  logic [127:0] descriptor;
  logic [127:0] resource_descriptor;
  logic [255:0] state_block;
  logic [127:0] state_high;
  logic         state_clk;
  logic         high_clk;
  logic         state_staged;

  assign descriptor          = descriptor_of(payload_read_data[0], b_index_count, b_instance_count, b_tag,
                                             b_state_follows, b_order_independent, b_kind);
  assign resource_descriptor = descriptor_of(payload_read_data[1], r_index_count, r_instance_count, r_tag,
                                             r_state_follows, r_order_independent, r_kind);

  // At most one lane reads the state table per cycle, so one state
  // pipeline serves both.
  assign state_staged = (b_valid && b_state_follows) || (r_valid && r_state_follows);

  dbc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_staged || rst),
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
      c_valid <= state_staged;
      c_port  <= (b_valid && b_state_follows) ? b_port : r_port;
      d_valid <= c_valid;
      d_port  <= c_port;
    end
  end

  // BEAT REGISTERS
  // A port takes at most one beat per cycle, because the lanes never choose
  // one port together and a port stays busy while its state beats are
  // pending.
  for (genvar k = 0; k < PORT_COUNT; k++) begin : g_beat
    logic [127:0] beat;
    logic beat_clk;
    logic load_descriptor;
    logic load_resource;
    logic load_low;
    logic load_high;

    assign load_descriptor = b_valid && b_port == 2'(k);
    assign load_resource   = r_valid && r_port == 2'(k);
    assign load_low        = c_valid && c_port == 2'(k);
    assign load_high       = d_valid && d_port == 2'(k);

    dbc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (load_descriptor || load_resource || load_low || load_high || rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (rst) begin
        beat <= '0;
      end else if (load_descriptor) begin
        beat <= descriptor;
      end else if (load_resource) begin
        beat <= resource_descriptor;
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
        beat_write[k] <= load_descriptor || load_resource || load_low || load_high;
      end
    end

    one_beat_per_port: assert property (@(posedge clk) disable iff (rst)
      $onehot0({load_descriptor, load_resource, load_low, load_high}));
  end

  // DRAIN STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      pipeline_drained <= 1'b0;
    end else begin
      pipeline_drained <= queue_count == '0
                          && !close_valid[0]
                          && resource_count == '0
                          && !resource_valid
                          && !b_valid
                          && !r_valid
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
      assert (resource_count + 3'(resource_valid) - 3'(resource_issue) <= 3'(RESOURCE_DEPTH));
      assert ((chosen & (chosen - 4'd1)) == '0);
      assert ((resource_chosen & (resource_chosen - 4'd1)) == '0);
      assert ((chosen & resource_chosen) == '0);
      assert (!(draw_reads_state && resource_reads_allowed));
      assert (!(draw_reads_state && resource_issue && resource_state_follows));
      assert (!(queue_waiting && head_state_held != state_of(head)));
    end
  end

endmodule
