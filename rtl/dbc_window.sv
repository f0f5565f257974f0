// Window of open batches that merges, opens and closes them for each beat in I1.
module dbc_window
  import dbc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic          clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          rst_early,        // no ready, valid or acknowledge port flop here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          rst,
  input  logic          scan_en,

  // BEAT IN I1
  input  logic          in_valid,
  input  logic          in_draw,
  input  logic          in_state_low,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          in_state_high,    // the state unit reports the taken second beat
  input  logic [127:0]  in_data,          // bits 127:120 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          in_flush,
  input  logic [31:0]   in_index_end,
  input  logic [31:0]   in_instance_end,
  output logic          in_hold,

  // BEAT IN I0
  input  logic          ahead_load,
  input  logic [95:0]   ahead_data,
  input  logic [31:0]   ahead_index_end,
  input  logic [31:0]   ahead_instance_end,

  // STATE UNIT
  input  logic          new_state_valid,
  input  logic [47:0]   new_state_hash,
  input  logic          new_state_order_independent,
  input  logic [6:0]    current_state_slot,
  input  logic [47:0]   current_state_hash,
  input  logic          current_state_order_independent,
  input  logic          state_slot_low,
  input  logic          state_slot_empty,
  output logic          state_reference,

  // PAYLOAD STORE
  input  logic [6:0]    payload_offer,
  input  logic          payload_offer_valid,
  input  logic          payload_low,
  input  logic          payload_empty,
  output logic          payload_take,

  // RETIRE UNIT
  input  logic [7:0]    batch_offer,
  input  logic [5:0]    batch_offer_generation,
  input  logic          batch_offer_valid,
  input  logic          batch_low,
  input  logic          sequence_low,
  input  logic          sequence_full,
  output logic          batch_take,
  output logic          draw_write_valid,
  output logic [23:0]   draw_write_id,
  output logic [7:0]    draw_write_batch,

  // DISTRIBUTOR
  input  logic [3:0]    close_queue_level,
  input  logic [2:0]    resource_queue_level,
  input  logic          pipeline_drained,
  output logic [1:0]    close_valid,
  output close_record_t close_record [2],
  output logic          resource_valid,     // record in close_record[1]

  // INGRESS AND REGISTERS
  input  logic          timeout_pending,
  input  logic          timeout_start,
  output logic          window_open,
  output logic          window_draining,
  output logic [7:0]    open_count
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int AGE_BITS = DEPTH * (DEPTH - 1) / 2;
  localparam logic [4:0] CLOSE_QUEUE_PLACES = 5'd8;
  localparam logic [3:0] CLOSE_QUEUE_HOLD = 4'd4;
  localparam logic [3:0] RESOURCE_QUEUE_PLACES = 4'd4;
  localparam logic [15:0] FULL_COUNT = 16'(MAX_MERGED_COUNT);
  localparam logic [13:0] FULL_TOTAL = 14'(MAX_MERGED_COUNT);
  localparam int SPAN_LIMIT = AGE_DRAWS;

  // Flat index of the age bit of entries first < second.
  function automatic int pair_index(input int first, input int second);
    return first * (2 * DEPTH - first - 1) / 2 + (second - first - 1);
  endfunction

  // Youngest member: no other member is younger.
  function automatic logic [DEPTH-1:0] youngest_of(
    input logic [DEPTH-1:0]       members,
    input logic [DEPTH*DEPTH-1:0] older
  );
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++) begin
      result[i] = members[i] & ~|(members & older[i*DEPTH +: DEPTH]);
    end
    return result;
  endfunction

  // Oldest member: no other member is older.
  function automatic logic [DEPTH-1:0] oldest_of(
    input logic [DEPTH-1:0]       members,
    input logic [DEPTH*DEPTH-1:0] older
  );
    logic [DEPTH-1:0] result;
    logic [DEPTH-1:0] elders;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        elders[j] = older[j*DEPTH + i];
      end
      result[i] = members[i] & ~|(members & elders);
    end
    return result;
  endfunction

  // DRAW FIELDS
  logic [31:0] draw_first_index;
  logic [15:0] draw_index_count;
  logic [31:0] draw_first_instance;
  logic [15:0] draw_instance_count;
  logic [23:0] draw_id;

  assign draw_first_index    = in_data[31:0];
  assign draw_index_count    = in_data[47:32];
  assign draw_first_instance = in_data[79:48];
  assign draw_instance_count = in_data[95:80];
  assign draw_id             = in_data[119:96];

  // A draw above 4,096 opens a batch that is closed on that axis
  logic        draw_index_over;
  logic        draw_instance_over;

  assign draw_index_over    = draw_index_count > FULL_COUNT;
  assign draw_instance_over = draw_instance_count > FULL_COUNT;

  // NEXT DRAW
  // The beat in I0 is compared with every entry a cycle ahead, so that I1
  // starts from registered match and room bits. An entry that the draw in I1
  // writes at the same edge will hold that draw's ends and counts whichever way
  // it was written (the merge conditions make the untouched fields equal), so
  // one compare with the draw in I1 stands in for it. Its count is the draw's
  // own after an open, or the entry's count plus the draw's after a merge.
  logic        ahead_clk;
  logic [31:0] next_first_index;
  logic [15:0] next_index_count;
  logic [31:0] next_first_instance;
  logic [15:0] next_instance_count;
  logic [13:0] next_index_sum_opened;
  logic [13:0] next_instance_sum_opened;
  logic        forward_index_match;
  logic        forward_instance_match;
  logic        opened_index_fit;
  logic        opened_index_exact;
  logic        opened_instance_fit;
  logic        opened_instance_exact;

  assign next_first_index    = ahead_data[31:0];
  assign next_index_count    = ahead_data[47:32];
  assign next_first_instance = ahead_data[79:48];
  assign next_instance_count = ahead_data[95:80];

  assign next_index_sum_opened    = {1'b0, draw_index_count[12:0]} + {1'b0, next_index_count[12:0]};
  assign next_instance_sum_opened = {1'b0, draw_instance_count[12:0]} + {1'b0, next_instance_count[12:0]};

  dbc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (ahead_load | rst),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    if (rst) begin
      forward_index_match    <= 1'b0;
      forward_instance_match <= 1'b0;
      opened_index_fit       <= 1'b0;
      opened_index_exact     <= 1'b0;
      opened_instance_fit    <= 1'b0;
      opened_instance_exact  <= 1'b0;
    end else begin
      forward_index_match    <= (next_first_index == in_index_end)
                              & (next_instance_count == draw_instance_count)
                              & (ahead_instance_end == in_instance_end);
      forward_instance_match <= (next_first_instance == in_instance_end)
                              & (next_index_count == draw_index_count)
                              & (ahead_index_end == in_index_end);
      opened_index_fit       <= next_index_sum_opened <= FULL_TOTAL;
      opened_index_exact     <= next_index_sum_opened == FULL_TOTAL;
      opened_instance_fit    <= next_instance_sum_opened <= FULL_TOTAL;
      opened_instance_exact  <= next_instance_sum_opened == FULL_TOTAL;
    end
  end

  // WINDOW STATE
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_match;
  logic [DEPTH-1:0]            entry_order_independent;
  logic [DEPTH-1:0]            entry_open;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0]            abut_index;
  logic [DEPTH-1:0]            abut_instance;
  logic [DEPTH-1:0]            join_ok;
  logic [DEPTH-1:0]            misfit;
  logic [DEPTH-1:0]            join_axis;
  logic [DEPTH-1:0]            misfit_axis;
  logic [DEPTH-1:0]            exact_axis;
  logic [DEPTH-1:0]            state_match;
  logic [DEPTH-1:0]            state_current;       // checked by an assertion only
  logic [DEPTH-1:0]            entry_aged;
  logic                        draw_taken;
  logic [DEPTH-1:0][7:0]       entry_batch;
  close_record_t [DEPTH-1:0]   entry_record;
  logic [AGE_BITS-1:0]         age_order;
  logic [DEPTH*DEPTH-1:0]      older;              // bit i*DEPTH+j: entry i opened before j

  // Full order from the stored upper triangle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i*DEPTH + j] = age_order[pair_index(i, j)];
        end else if (i > j) begin
          older[i*DEPTH + j] = ~age_order[pair_index(j, i)];
        end else begin
          older[i*DEPTH + j] = 1'b0;
        end
      end
    end
  end

  // PRECOMPUTED FROM REGISTERED STATE
  logic [DEPTH-1:0] youngest;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] second_oldest;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] dependent_close;
  logic             any_open;
  logic             window_full;
  logic             dependent_found;

  assign youngest      = youngest_of(entry_valid, older);
  assign oldest        = oldest_of(entry_valid, older);
  assign second_oldest = oldest_of(entry_valid & ~oldest, older);
  assign any_open      = |entry_valid;
  assign window_full   = &entry_valid;

  // Lowest free entry
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      free_slot[e] = ~entry_valid[e] & (&(entry_valid | ~((DEPTH'(1) << e) - DEPTH'(1))));
    end
  end

  // Rule (b) closes an order-dependent batch as soon as any batch opens after
  // it, so it is always the youngest and a state match alone gives the
  // candidates of either kind of state. An aged batch takes no more draws
  // and waits for its resource close.
  assign candidate = entry_valid & entry_match & ~entry_aged;

  // Rule (b): the youngest batch if it is order-dependent
  assign dependent_close = youngest & ~entry_order_independent;
  assign dependent_found = |dependent_close;

  // WINDOW ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        order_independent;
    logic [1:0]  kind;
    logic [47:0] hash;
    logic [6:0]  state_slot;
    logic [6:0]  payload_slot;
    logic [7:0]  batch;
    logic [5:0]  generation;
    logic [31:0] index_end;
    logic [15:0] index_count;
    logic        index_over;          // opening count above 4096, axis closed
    logic [31:0] instance_end;
    logic [15:0] instance_count;
    logic        instance_over;
    logic [13:0] index_sum;           // with the draw in I1
    logic [13:0] instance_sum;
    logic        index_fit;
    logic        instance_fit;
    logic        index_exact;
    logic        instance_exact;
    close_record_t record;
    logic [13:0] next_index_sum;
    logic [13:0] next_instance_sum;
    logic [13:0] next_index_sum_merged;
    logic [13:0] next_instance_sum_merged;
    logic        written;
    logic        index_match;
    logic        instance_match;
    logic        stored_index_fit;
    logic        stored_index_exact;
    logic        stored_instance_fit;
    logic        stored_instance_exact;
    logic        merged_index_fit;
    logic        merged_index_exact;
    logic        merged_instance_fit;
    logic        merged_instance_exact;
    logic        index_room_fit;
    logic        instance_room_fit;
    logic [$clog2(SPAN_LIMIT):0] span;  // draws taken since the opening one, saturating

    // The gate opens for every draw in I1, so its enable comes straight from
    // registers. The late merge decision picks the entry on the data side,
    // where the flops' clock arrives after the gate's.
    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & in_draw) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Next draw against this entry
    assign next_index_sum           = {1'b0, index_count[12:0]} + {1'b0, next_index_count[12:0]};
    assign next_instance_sum        = {1'b0, instance_count[12:0]} + {1'b0, next_instance_count[12:0]};
    assign next_index_sum_merged    = index_sum + {1'b0, next_index_count[12:0]};
    assign next_instance_sum_merged = instance_sum + {1'b0, next_instance_count[12:0]};

    always_ff @(posedge ahead_clk) begin
      if (rst) begin
        written               <= 1'b0;
        index_match           <= 1'b0;
        instance_match        <= 1'b0;
        stored_index_fit      <= 1'b0;
        stored_index_exact    <= 1'b0;
        stored_instance_fit   <= 1'b0;
        stored_instance_exact <= 1'b0;
        merged_index_fit      <= 1'b0;
        merged_index_exact    <= 1'b0;
        merged_instance_fit   <= 1'b0;
        merged_instance_exact <= 1'b0;
      end else begin
        written               <= entry_write[e];
        index_match           <= (next_first_index == index_end)
                               & (next_instance_count == instance_count)
                               & (ahead_instance_end == instance_end);
        instance_match        <= (next_first_instance == instance_end)
                               & (next_index_count == index_count)
                               & (ahead_index_end == index_end);
        stored_index_fit      <= next_index_sum <= FULL_TOTAL;
        stored_index_exact    <= next_index_sum == FULL_TOTAL;
        stored_instance_fit   <= next_instance_sum <= FULL_TOTAL;
        stored_instance_exact <= next_instance_sum == FULL_TOTAL;
        merged_index_fit      <= next_index_sum_merged <= FULL_TOTAL;
        merged_index_exact    <= next_index_sum_merged == FULL_TOTAL;
        merged_instance_fit   <= next_instance_sum_merged <= FULL_TOTAL;
        merged_instance_exact <= next_instance_sum_merged == FULL_TOTAL;
      end
    end

    // Abutment
    // After a merge on one axis the other cannot abut, so the room bits of an
    // opened entry serve for it.
    assign abut_index[e]    = (kind != KIND_INSTANCE) & (written ? forward_index_match : index_match);
    assign abut_instance[e] = (kind != KIND_INDEX) & (written ? forward_instance_match : instance_match);

    assign index_room_fit    = !written                ? stored_index_fit
                             : (kind == KIND_INDEX)    ? merged_index_fit
                             :                           opened_index_fit;
    assign instance_room_fit = !written                ? stored_instance_fit
                             : (kind == KIND_INSTANCE) ? merged_instance_fit
                             :                           opened_instance_fit;
    assign index_exact       = !written                ? stored_index_exact
                             : (kind == KIND_INDEX)    ? merged_index_exact
                             :                           opened_index_exact;
    assign instance_exact    = !written                ? stored_instance_exact
                             : (kind == KIND_INSTANCE) ? merged_instance_exact
                             :                           opened_instance_exact;

    // Fit of the draw in I1
    assign index_fit      = ~index_over & (draw_index_count[15:13] == 3'd0) & index_room_fit;
    assign instance_fit   = ~instance_over & (draw_instance_count[15:13] == 3'd0) & instance_room_fit;
    assign index_sum      = {1'b0, index_count[12:0]} + {1'b0, draw_index_count[12:0]};
    assign instance_sum   = {1'b0, instance_count[12:0]} + {1'b0, draw_instance_count[12:0]};

    // Both axes abut only when every count is zero, and then both fit with
    // room to spare, so the axes are ORed without the index precedence.
    assign join_axis[e]   = (abut_index[e] & index_fit) | (abut_instance[e] & instance_fit);
    assign misfit_axis[e] = (abut_index[e] & ~index_fit) | (abut_instance[e] & ~instance_fit);
    assign exact_axis[e]  = (abut_index[e] & index_exact) | (abut_instance[e] & instance_exact);

    // Match against a state about to become current
    assign state_match[e] = (hash == new_state_hash) & (order_independent == new_state_order_independent);

    // An entry loads only for an open or a merge, and no entry can join when
    // a batch opens, so the early join_ok tells the two apart.
    always_ff @(posedge entry_clk) begin
      if (rst) begin
        order_independent <= 1'b0;
        kind              <= KIND_NONE;
        hash              <= '0;
        state_slot        <= '0;
        payload_slot      <= '0;
        batch             <= '0;
        generation        <= '0;
        index_end         <= '0;
        index_count       <= '0;
        index_over        <= 1'b0;
        instance_end      <= '0;
        instance_count    <= '0;
        instance_over     <= 1'b0;
      end else if (entry_write[e] && !join_ok[e]) begin
        order_independent <= current_state_order_independent;
        hash              <= current_state_hash;
        kind              <= KIND_NONE;
        state_slot        <= current_state_slot;
        payload_slot      <= payload_offer;
        batch             <= batch_offer;
        generation        <= batch_offer_generation;
        index_end         <= in_index_end;
        index_count       <= draw_index_count;
        index_over        <= draw_index_over;
        instance_end      <= in_instance_end;
        instance_count    <= draw_instance_count;
        instance_over     <= draw_instance_over;
      end else if (entry_write[e] && abut_index[e]) begin
        order_independent <= current_state_order_independent;
        hash              <= current_state_hash;
        kind              <= KIND_INDEX;
        index_end         <= in_index_end;
        index_count       <= {3'd0, index_sum[12:0]};
      end else if (entry_write[e]) begin
        order_independent <= current_state_order_independent;
        hash              <= current_state_hash;
        kind              <= KIND_INSTANCE;
        instance_end      <= in_instance_end;
        instance_count    <= {3'd0, instance_sum[12:0]};
      end
    end

    assign state_current[e] = (hash == current_state_hash) & (order_independent == current_state_order_independent);

    // Span
    // The count stops at the limit, whose single set bit is the aged flag.
    always_ff @(posedge entry_clk) begin
      if (rst) begin
        span <= '0;
      end else if (entry_open[e]) begin
        span <= '0;
      end else if (draw_taken && !span[$clog2(SPAN_LIMIT)]) begin
        span <= span + 1'b1;
      end
    end

    assign entry_aged[e] = entry_valid[e] & span[$clog2(SPAN_LIMIT)];

    assign entry_order_independent[e] = order_independent;
    assign entry_batch[e]             = batch;

    assign record.batch             = batch;
    assign record.generation        = generation;
    assign record.state_slot        = state_slot;
    assign record.hash              = hash;
    assign record.order_independent = order_independent;
    assign record.payload_slot      = payload_slot;
    assign record.index_count       = index_count;
    assign record.instance_count    = instance_count;
    assign record.kind              = kind;
    assign entry_record[e]          = record;
  end

  // DRAW DECISION
  logic             flush_taken;
  logic [DEPTH-1:0] join_select;
  logic [DEPTH-1:0] misfit_select;
  logic             join_found;
  logic             misfit_found;
  logic             opening;
  logic             join_close;
  logic             join_on_index;
  logic [DEPTH-1:0] open_slot;

  assign draw_taken  = in_valid & in_draw & ~in_hold;
  assign flush_taken = in_valid & in_flush & ~in_hold;

  assign join_ok       = candidate & join_axis;
  assign misfit        = candidate & misfit_axis;
  assign join_select   = youngest_of(join_ok, older);
  assign misfit_select = youngest_of(misfit, older);
  assign join_found    = |join_ok;
  assign misfit_found  = |misfit;
  assign join_close    = draw_taken & |(join_select & exact_axis);
  assign join_on_index = |(join_select & abut_index);
  assign opening       = draw_taken & ~join_found;

  // A full window reuses the entry that closes for the new batch
  always_comb begin
    if (!window_full) begin
      open_slot = free_slot;
    end else if (misfit_found) begin
      open_slot = misfit_select;
    end else if (dependent_found) begin
      open_slot = dependent_close;
    end else begin
      open_slot = oldest;
    end
  end

  assign entry_open  = {DEPTH{opening}} & open_slot;
  assign entry_write = ({DEPTH{draw_taken}} & join_select) | entry_open;

  // Closes caused by the draw, (a) ahead of (b) or (c)
  logic [DEPTH-1:0] draw_first_close;
  logic [DEPTH-1:0] draw_second_close;
  logic             draw_closes;

  always_comb begin
    draw_first_close  = '0;
    draw_second_close = '0;
    if (draw_taken && join_found) begin
      draw_first_close = join_select & exact_axis;
    end else if (opening) begin
      if (misfit_found) begin
        draw_first_close  = misfit_select;
        draw_second_close = dependent_close & ~misfit_select;
      end else if (dependent_found) begin
        draw_first_close = dependent_close;
      end else if (window_full) begin
        draw_first_close = oldest;
      end
    end
  end

  // Scalar forms, so the valid bits skip the reduction of the close vectors
  assign draw_closes = join_close | (opening & (misfit_found | dependent_found | window_full));

  // CLOSE QUEUE ROOM
  logic [4:0] close_pending;
  logic [4:0] close_room;

  assign close_pending = {1'b0, close_queue_level} + {4'd0, close_valid[0]} + {4'd0, close_valid[1]};
  assign close_room    = (close_pending >= CLOSE_QUEUE_PLACES) ? 5'd0 : CLOSE_QUEUE_PLACES - close_pending;

  // FLUSH AND IDLE TIMEOUT
  // The ingress keeps the idle timer and raises timeout_start with I1 empty.
  logic        draining;
  logic        drain_now;
  logic        drain_release;
  logic        quiet;
  logic        quiet_last;

  assign drain_now     = draining | flush_taken | timeout_start;
  assign quiet         = ~any_open & (close_valid == 2'b00) & ~resource_valid;

  // The drained flag is registered in the distributor and may not yet show the
  // last records, so the window and its own records must stay empty for two
  // cycles before it is believed.
  assign drain_release = draining & quiet & quiet_last & pipeline_drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining   <= 1'b0;
      quiet_last <= 1'b0;
    end else begin
      draining   <= drain_now & ~drain_release;
      quiet_last <= quiet;
    end
  end

  assign window_open     = any_open;
  assign window_draining = draining;

  // RESOURCE CLOSES
  // The oldest batch closes for resources once it is aged or a resource runs
  // low, but not in a cycle in which the draw joins or closes it. An
  // order-independent one goes to the resource lane, which issues beside the
  // draw lane, so draw closes never wait behind it. An order-dependent batch
  // is the oldest only when it is the one open batch, and it must stay in
  // close order, so it takes the draw lane, but only in a cycle with no other
  // close and an empty close queue, where its issue delays no later record.
  //
  // The resource close shares close record 1 with the second close of a
  // draw, so it waits in a cycle whose draw closes two batches. The early
  // join and misfit terms tell that cycle apart before the late select. A
  // double close leaves an order-independent youngest batch, so the next
  // one needs two STATE packets first.
  logic             resource_low;
  logic             resource_due;
  logic             draw_stall;
  logic             draw_double;
  logic             double_ahead;
  logic             oldest_dependent;
  logic             oldest_in_draw;
  logic             oldest_joined;
  logic             resource_ready;
  logic             resource_room;
  logic             dependent_resource_close;
  logic             lane_resource_close;

  assign resource_low     = batch_low | sequence_low | payload_low | state_slot_low;
  assign resource_due     = resource_low | (|entry_aged);
  assign double_ahead     = in_valid & in_draw & ~draw_stall & ~join_found & misfit_found & dependent_found
                          & ~|(misfit & dependent_close);
  assign draw_double      = opening & double_ahead;
  assign oldest_dependent = |(oldest & ~entry_order_independent);
  assign oldest_in_draw   = |(oldest & (draw_first_close | draw_second_close));
  assign oldest_joined    = draw_taken & |(oldest & join_select);
  assign resource_ready   = resource_due & any_open & ~drain_now & ~oldest_joined & ~oldest_in_draw;
  assign resource_room    = ({1'b0, resource_queue_level} + {3'd0, resource_valid}) < RESOURCE_QUEUE_PLACES;

  assign dependent_resource_close = resource_ready & oldest_dependent & ~draw_closes & (close_pending == 5'd0);
  assign lane_resource_close      = resource_ready & ~oldest_dependent & resource_room & ~double_ahead;

  // CLOSE SELECTION
  logic [DEPTH-1:0] first_close;
  logic [DEPTH-1:0] second_close;
  logic [DEPTH-1:0] resource_close;

  always_comb begin
    first_close  = draw_first_close;
    second_close = draw_second_close;
    if (drain_now) begin
      if (close_room >= 5'd1) begin
        first_close = oldest;
      end
      if (close_room >= 5'd2) begin
        second_close = second_oldest;
      end
    end else if (dependent_resource_close) begin
      first_close = oldest;
    end
  end

  assign resource_close = {DEPTH{lane_resource_close}} & oldest;

  logic first_valid;
  logic second_valid;

  assign first_valid  = draw_closes | dependent_resource_close | (drain_now & any_open & (close_room >= 5'd1));
  assign second_valid = draw_double | (drain_now & |second_oldest & (close_room >= 5'd2));

  // Record 1 can only be the (b) close, the second oldest or the resource
  // close of the oldest, all known before the late draw decision, so
  // second_valid or resource_valid alone says whether it is used.
  logic [DEPTH-1:0] second_pick;

  assign second_pick = drain_now    ? second_oldest
                     : double_ahead ? dependent_close
                     :                oldest;

  // Records read the entries before this edge's update
  close_record_t first_record;
  close_record_t second_record;

  always_comb begin
    first_record  = '0;
    second_record = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (first_close[e]) begin
        first_record = first_record | entry_record[e];
      end
      if (second_pick[e]) begin
        second_record = second_record | entry_record[e];
      end
    end

    // A merge that reaches 4,096 closes with the merged count
    if (join_close) begin
      if (join_on_index) begin
        first_record.index_count = FULL_COUNT;
        first_record.kind        = KIND_INDEX;
      end else begin
        first_record.instance_count = FULL_COUNT;
        first_record.kind           = KIND_INSTANCE;
      end
    end
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_match <= '0;
    end else begin
      entry_valid <= entry_open | (entry_valid & ~first_close & ~second_close & ~resource_close);
      if (new_state_valid) begin
        entry_match <= state_match;
      end else begin
        entry_match <= entry_match | entry_open;
      end
    end
  end

  // AGE ORDER
  logic age_clk;

  dbc_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (opening | rst),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i) begin
          if (rst) begin
            age_order[pair_index(i, j)] <= 1'b0;
          end else if (entry_open[j]) begin
            age_order[pair_index(i, j)] <= 1'b1;
          end else if (entry_open[i]) begin
            age_order[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // CLOSE RECORDS
  logic record_clk;
  logic record_load;

  assign record_load = in_valid | drain_now | resource_due;

  dbc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      close_record[0] <= '0;
      close_record[1] <= '0;
    end else begin
      close_record[0] <= first_record;
      close_record[1] <= second_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 2'b00;
    end else begin
      close_valid <= {second_valid, first_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resource_valid <= 1'b0;
    end else begin
      resource_valid <= lane_resource_close;
    end
  end

  // DRAW WRITES TO RETIRE
  logic       draw_write_clk;
  logic [7:0] join_batch;

  always_comb begin
    join_batch = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (join_select[e]) begin
        join_batch = join_batch | entry_batch[e];
      end
    end
  end

  dbc_clock_gate u_draw_write_gate (
    .clk         (clk),
    .enable      ((in_valid & in_draw) | rst),
    .test_enable (scan_en),
    .gated_clk   (draw_write_clk)
  );

  always_ff @(posedge draw_write_clk) begin
    if (rst) begin
      draw_write_id    <= '0;
      draw_write_batch <= '0;
    end else begin
      draw_write_id    <= draw_id;
      draw_write_batch <= join_found ? join_batch : batch_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_write_valid <= 1'b0;
    end else begin
      draw_write_valid <= draw_taken;
    end
  end

  // OPEN COUNT
  logic [7:0] valid_total;

  always_comb begin
    valid_total = '0;
    for (int e = 0; e < DEPTH; e++) begin
      valid_total = valid_total + {7'd0, entry_valid[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end else begin
      open_count <= valid_total;
    end
  end

  // HOLD AND TAKES
  // Every draw waits while any resource it might need is out, because which
  // draws open a batch is only known late in the cycle. Once the idle timeout
  // is due no more beats come, so a draw then goes ahead of the drain as soon
  // as the close queue has room for both of its records.
  logic close_queue_hold;
  logic close_queue_backlog;

  // Once the close queue has filled past the hold level, draws wait until it
  // is empty. Otherwise, after back-pressure, each new record would keep
  // finding the old backlog ahead of it and miss the bound for good.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_queue_backlog <= 1'b0;
    end else if (close_queue_level > CLOSE_QUEUE_HOLD) begin
      close_queue_backlog <= 1'b1;
    end else if (close_queue_level == '0) begin
      close_queue_backlog <= 1'b0;
    end
  end

  assign close_queue_hold = ((close_queue_level > CLOSE_QUEUE_HOLD) | close_queue_backlog)
                          & ~(timeout_pending & (close_room >= 5'd2));

  assign draw_stall = ~batch_offer_valid
                    | ~payload_offer_valid
                    | payload_empty
                    | sequence_full
                    | close_queue_hold;

  // The ingress sees the drain through the hold, so it stays high for the
  // whole drain even with I1 empty; otherwise cmd_ready rises mid-drain.
  assign in_hold = draining | timeout_start | (in_valid & ((in_draw & draw_stall) | (in_state_low & state_slot_empty)));

  assign batch_take      = opening;
  assign payload_take    = opening;
  assign state_reference = opening;

  // INVARIANTS
  for (genvar e = 0; e < DEPTH; e++) begin : g_ahead_check
    assert property (@(posedge clk) disable iff (rst) !(in_valid && in_draw) ||
      abut_index[e] == ((g_entry[e].kind != KIND_INSTANCE)
                        & (draw_first_index == g_entry[e].index_end)
                        & (draw_instance_count == g_entry[e].instance_count)
                        & (in_instance_end == g_entry[e].instance_end)));
    assert property (@(posedge clk) disable iff (rst) !(in_valid && in_draw) ||
      abut_instance[e] == ((g_entry[e].kind != KIND_INDEX)
                           & (draw_first_instance == g_entry[e].instance_end)
                           & (draw_index_count == g_entry[e].index_count)
                           & (in_index_end == g_entry[e].index_end)));
    assert property (@(posedge clk) disable iff (rst) !(in_valid && in_draw && abut_index[e]) ||
      (g_entry[e].index_room_fit == (g_entry[e].index_sum <= FULL_TOTAL)
       && g_entry[e].index_exact == (g_entry[e].index_sum == FULL_TOTAL)));
    assert property (@(posedge clk) disable iff (rst) !(in_valid && in_draw && abut_instance[e]) ||
      (g_entry[e].instance_room_fit == (g_entry[e].instance_sum <= FULL_TOTAL)
       && g_entry[e].instance_exact == (g_entry[e].instance_sum == FULL_TOTAL)));
  end

  assert property (@(posedge clk) disable iff (rst) !close_valid[1] || close_valid[0]);
  assert property (@(posedge clk) disable iff (rst) !(close_valid[1] && resource_valid));
  assert property (@(posedge clk) disable iff (rst) (join_select & (join_select - DEPTH'(1))) == '0);
  assert property (@(posedge clk) disable iff (rst) (first_close & second_close) == '0);
  assert property (@(posedge clk) disable iff (rst) ((first_close | second_close) & resource_close) == '0);
  assert property (@(posedge clk) disable iff (rst) first_valid == |first_close);
  assert property (@(posedge clk) disable iff (rst) (entry_write & ~join_ok) == entry_open);
  assert property (@(posedge clk) disable iff (rst) second_valid == |second_close);
  assert property (@(posedge clk) disable iff (rst) !second_valid || second_close == second_pick);
  assert property (@(posedge clk) disable iff (rst) (entry_valid & ~entry_order_independent & ~youngest) == '0);
  assert property (@(posedge clk) disable iff (rst) !opening || |open_slot);
  assert property (@(posedge clk) disable iff (rst) ((entry_valid & entry_match) & ~state_current) == '0);

endmodule
