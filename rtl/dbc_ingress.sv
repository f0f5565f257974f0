// Command port skid buffer and ingress register with beat decode, range ends and partial CRC.
module dbc_ingress
  import dbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  // COMMAND PORT
  input  logic         cmd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   cmd_type,   // bits 7:5 are reserved
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  // INGRESS REGISTER
  output logic         in_valid,
  output logic         in_draw,
  output logic         in_state_low,
  output logic         in_state_high,
  output logic         in_flush,
  output logic         in_order_independent,
  output logic [127:0] in_data,
  output logic [31:0]  in_index_end,
  output logic [31:0]  in_instance_end,
  output logic [47:0]  in_crc,
  input  logic         in_hold,

  // IDLE TIMEOUT
  input  logic [15:0]  idle_timeout,
  input  logic         window_open,
  input  logic         window_draining,
  output logic         timeout_pending,
  output logic         timeout_start,

  // BEAT IN I0, FOR THE WINDOW'S EARLY COMPARE
  output logic         ahead_load,
  output logic [95:0]  ahead_data,
  output logic [31:0]  ahead_index_end,
  output logic [31:0]  ahead_instance_end,

  // EVENTS
  output logic         event_unknown,
  output logic         event_state_split,
  output logic         event_no_state,
  output logic         event_draw
);

  // CRC MATRICES
  localparam logic [47:0] CRC_POLY = 48'h0000_0000_0B7B;  // x^48 implied

  function automatic logic [47:0] crc_times_x(logic [47:0] value);
    return {value[46:0], 1'b0} ^ (value[47] ? CRC_POLY : 48'd0);
  endfunction

  // Row j holds the beat bits that feed CRC bit j. Beat bit i stands at block
  // bit (128 * half + i), whose term in the CRC is x^(303 - 128 * half - i).
  function automatic logic [47:0][127:0] crc_matrix(int top_power);
    logic [47:0]        column;
    logic [47:0][127:0] matrix;
    column = 48'd1;
    for (int step = 0; step < top_power - 127; step++) begin
      column = crc_times_x(column);
    end
    for (int i = 127; i >= 0; i--) begin
      for (int j = 0; j < 48; j++) begin
        matrix[j][i] = column[j];
      end
      column = crc_times_x(column);
    end
    return matrix;
  endfunction

  localparam logic [47:0][127:0] CRC_LOW_MATRIX  = crc_matrix(303);
  localparam logic [47:0][127:0] CRC_HIGH_MATRIX = crc_matrix(175);

  typedef struct packed {
    logic draw;
    logic state_low;
    logic state_high;
    logic flush;
    logic unknown;
    logic no_state;
    logic order_independent;
    logic state_split;
  } beat_kind_t;

  // PORT DECODE
  // The STATE pairing and the no-state check are resolved in acceptance
  // order, so a FLUSH is known at the port and cmd_ready can drop at once.
  logic       second_half_q;
  logic       state_seen_q;
  logic       flush_pending_q;
  logic       accept;
  logic [3:0] code;
  beat_kind_t arriving;

  assign accept = cmd_valid & cmd_ready;
  assign code   = cmd_type[3:0];

  always_comb begin
    arriving                   = '0;
    arriving.state_high        = second_half_q;
    arriving.state_split       = second_half_q & (code != CODE_STATE);
    arriving.state_low         = !second_half_q & (code == CODE_STATE);
    arriving.order_independent = !second_half_q & cmd_type[4];
    arriving.draw              = !second_half_q & (code == CODE_DRAW) & state_seen_q;
    arriving.no_state          = !second_half_q & (code == CODE_DRAW) & !state_seen_q;
    arriving.flush             = !second_half_q & (code == CODE_FLUSH);
    arriving.unknown           = !second_half_q & (code != CODE_STATE) & (code != CODE_DRAW) & (code != CODE_FLUSH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half_q <= 1'b0;
      state_seen_q  <= 1'b0;
    end else if (accept) begin
      second_half_q <= arriving.state_low;
      state_seen_q  <= state_seen_q | second_half_q;
    end
  end

  // SKID BUFFER
  logic         i0_valid;
  beat_kind_t   i0_kind;
  logic [127:0] i0_data;
  logic         skid_valid;
  beat_kind_t   skid_kind;
  logic [127:0] skid_data;

  logic i0_drop;
  logic i0_pass;
  logic i1_free;
  logic i1_load;
  logic i0_free;
  logic i0_load;
  logic skid_load;
  logic skid_valid_next;

  assign i0_drop   = i0_valid & (i0_kind.unknown | i0_kind.no_state);
  assign i0_pass   = i0_valid & !(i0_kind.unknown | i0_kind.no_state);
  assign i1_free   = !in_valid | !in_hold;
  assign i1_load   = i0_pass & i1_free;
  assign i0_free   = !i0_valid | i0_drop | i1_load;
  assign i0_load   = i0_free & (skid_valid | accept);
  assign skid_load = accept & !i0_free;

  // cmd_ready high implies an empty skid entry, so a beat is never refused
  // once accepted and never overwrites another.
  assign skid_valid_next = !i0_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      i0_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      i0_valid   <= !i0_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  logic i0_clk;
  logic skid_clk;

  dbc_clock_gate u_i0_gate (
    .clk         (clk),
    .enable      (i0_load | rst),
    .test_enable (scan_en),
    .gated_clk   (i0_clk)
  );

  dbc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge i0_clk) begin
    if (rst) begin
      i0_kind <= '0;
      i0_data <= '0;
    end else if (skid_valid) begin
      i0_kind <= skid_kind;
      i0_data <= skid_data;
    end else begin
      i0_kind <= arriving;
      i0_data <= cmd_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_kind <= '0;
      skid_data <= '0;
    end else begin
      skid_kind <= arriving;
      skid_data <= cmd_data;
    end
  end

  // IDLE TIMER
  // The timer counts edges without an accepted beat at the port, so a beat
  // held in I0 or I1 by a stall does not restart it. cmd_ready falls at the
  // edge that reaches the timeout, and the window starts the drain once the
  // beats accepted before that edge have all left I1.
  logic        timer_restart;
  logic        batch_pending;
  logic        timeout_accept;
  logic        timeout_pending_q;
  logic [15:0] idle_count_q;
  logic [15:0] idle_count_next;

  assign timer_restart   = accept & !arriving.unknown & !arriving.no_state;
  assign idle_count_next = (idle_count_q == 16'hFFFF) ? idle_count_q : idle_count_q + 16'd1;
  assign batch_pending   = window_open | (i0_valid & i0_kind.draw) | (skid_valid & skid_kind.draw) | in_draw;

  assign timeout_accept = (idle_timeout != 16'd0)
                        & !timer_restart
                        & (idle_count_next >= idle_timeout)
                        & batch_pending
                        & !window_draining
                        & !flush_pending_q
                        & !timeout_pending_q;

  assign timeout_pending = timeout_pending_q;
  assign timeout_start   = timeout_pending_q & !skid_valid & !i0_valid & !in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count_q      <= '0;
      timeout_pending_q <= 1'b0;
    end else begin
      idle_count_q      <= timer_restart ? 16'd0 : idle_count_next;
      timeout_pending_q <= timeout_accept | (timeout_pending_q & !timeout_start);
    end
  end

  // COMMAND READY
  // cmd_ready stays low from the FLUSH until the window holds the port for
  // its drain, and one edge past the FLUSH leaving I1 covers the hand-over.
  // The timeout is held the same way until its drain starts.
  logic flush_accept;
  logic flush_taken;

  assign flush_accept = accept & arriving.flush;
  assign flush_taken  = in_valid & in_flush & !in_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending_q <= 1'b0;
    end else begin
      flush_pending_q <= flush_accept | (flush_pending_q & !flush_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !skid_valid_next & !in_hold & !flush_pending_q & !flush_accept
                 & !timeout_pending_q & !timeout_accept;
    end
  end

  // I0 DECODE
  logic [47:0] crc_low;
  logic [47:0] crc_high;
  logic [31:0] index_end;
  logic [31:0] instance_end;

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      crc_low[j]  = ^(i0_data & CRC_LOW_MATRIX[j]);
      crc_high[j] = ^(i0_data & CRC_HIGH_MATRIX[j]);
    end
  end

  assign index_end    = i0_data[31:0] + {16'd0, i0_data[47:32]};
  assign instance_end = i0_data[79:48] + {16'd0, i0_data[95:80]};

  assign ahead_load         = i1_load;
  assign ahead_data         = i0_data[95:0];
  assign ahead_index_end    = index_end;
  assign ahead_instance_end = instance_end;

  // INGRESS REGISTER
  // The kind flags are cleared when I1 empties, so each of them implies in_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid             <= 1'b0;
      in_draw              <= 1'b0;
      in_state_low         <= 1'b0;
      in_state_high        <= 1'b0;
      in_flush             <= 1'b0;
      in_order_independent <= 1'b0;
    end else if (i1_load) begin
      in_valid             <= 1'b1;
      in_draw              <= i0_kind.draw;
      in_state_low         <= i0_kind.state_low;
      in_state_high        <= i0_kind.state_high;
      in_flush             <= i0_kind.flush;
      in_order_independent <= i0_kind.order_independent;
    end else if (i1_free) begin
      in_valid             <= 1'b0;
      in_draw              <= 1'b0;
      in_state_low         <= 1'b0;
      in_state_high        <= 1'b0;
      in_flush             <= 1'b0;
      in_order_independent <= 1'b0;
    end
  end

  logic i1_clk;

  dbc_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (i1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    if (rst) begin
      in_data         <= '0;
      in_index_end    <= '0;
      in_instance_end <= '0;
      in_crc          <= '0;
    end else begin
      in_data         <= i0_data;
      in_index_end    <= index_end;
      in_instance_end <= instance_end;
      in_crc          <= i0_kind.state_high ? crc_high : crc_low;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_unknown     <= 1'b0;
      event_no_state    <= 1'b0;
      event_draw        <= 1'b0;
      event_state_split <= 1'b0;
    end else begin
      event_unknown     <= i0_drop & i0_kind.unknown;
      event_no_state    <= i0_drop & i0_kind.no_state;
      event_draw        <= i1_load & i0_kind.draw;
      event_state_split <= i1_load & i0_kind.state_split;
    end
  end

  // CHECKS
  skid_never_overrun: assert property (@(posedge clk) disable iff (rst) !accept || !skid_valid);
  kinds_imply_valid: assert property (@(posedge clk) disable iff (rst)
    in_valid || !(in_draw | in_state_low | in_state_high | in_flush));

endmodule
