// Beat queue, bypass and output register of one batch port.
module dbc_port_queue
  import dbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  // DISTRIBUTOR SIDE
  input  logic         beat_write,
  input  logic [127:0] beat_data,
  output logic [6:0]   queue_free,
  output logic         queue_empty,

  // BATCH PORT
  output logic         bat_valid,
  output logic [127:0] bat_data,
  output logic [15:0]  bat_tag,
  input  logic         bat_ready
);

  localparam int STAGE_DEPTH = 2;

  // QUEUE RAM
  logic [5:0]   ram_write_pointer;
  logic [5:0]   ram_read_pointer;
  logic [6:0]   ram_count;            // beats in the RAM, not yet read
  logic         ram_data_valid;       // read data held at the macro outputs
  logic         ram_write;
  logic         ram_read;
  logic [127:0] ram_read_data;

  dbc_sram_1r1w_64x64 u_queue_ram_lo (
    .clk   (clk),
    .read  (ram_read),
    .raddr (ram_read_pointer),
    .rdata (ram_read_data[63:0]),
    .write (ram_write),
    .waddr (ram_write_pointer),
    .wdata (beat_data[63:0])
  );

  dbc_sram_1r1w_64x64 u_queue_ram_hi (
    .clk   (clk),
    .read  (ram_read),
    .raddr (ram_read_pointer),
    .rdata (ram_read_data[127:64]),
    .write (ram_write),
    .waddr (ram_write_pointer),
    .wdata (beat_data[127:64])
  );

  // BYPASS AND PREFETCH STAGE
  logic [127:0] stage_data [STAGE_DEPTH];
  logic         stage_head;
  logic [1:0]   stage_count;
  logic         stage_room;
  logic         stage_direct;
  logic         stage_from_ram;
  logic         stage_pop;
  logic         stage_tail;
  logic         output_load;

  assign stage_room = stage_count < 2'(STAGE_DEPTH);

  // Every beat is written into the RAM. A beat that finds nothing older in
  // the RAM also goes straight to the stage, behind a beat that moves there
  // from the macro outputs in the same edge, and the read pointer steps over
  // its RAM copy. This bypass may use the place freed by the output register
  // in the same edge, so it depends on bat_ready, which reaches only flops
  // here and never the macro pins.
  logic [1:0] stage_count_after;

  assign stage_from_ram    = ram_data_valid && stage_room;
  assign stage_count_after = stage_count + 2'(stage_from_ram) - 2'(stage_pop);
  assign stage_direct      = beat_write
                             && ram_count == '0
                             && (!ram_data_valid || stage_from_ram)
                             && stage_count_after < 2'(STAGE_DEPTH);
  assign stage_tail        = stage_head ^ stage_count[0];

  assign ram_write = beat_write;

  // The macro holds its read data until the next read, so a beat may wait
  // there while the stage is full. The next read is issued only when that
  // beat moves on at the same edge.
  assign ram_read = ram_count != '0 && (!ram_data_valid || stage_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_write_pointer <= '0;
      ram_read_pointer  <= '0;
      ram_count         <= '0;
      ram_data_valid    <= 1'b0;
    end else begin
      if (ram_write) begin
        ram_write_pointer <= ram_write_pointer + 6'd1;
      end
      if (ram_read || stage_direct) begin
        ram_read_pointer <= ram_read_pointer + 6'd1;
      end
      ram_count      <= ram_count + 7'(ram_write && !stage_direct) - 7'(ram_read);
      ram_data_valid <= ram_read || (ram_data_valid && !stage_from_ram);
    end
  end

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic [127:0] entry;
    logic         entry_clk;
    logic         load_from_ram;
    logic         load_direct;

    assign load_from_ram = stage_from_ram && stage_tail == 1'(i);
    assign load_direct   = stage_direct && (stage_tail ^ stage_from_ram) == 1'(i);

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_from_ram || load_direct || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else if (load_from_ram) begin
        entry <= ram_read_data;
      end else begin
        entry <= beat_data;
      end
    end

    assign stage_data[i] = entry;
  end

  // OUTPUT REGISTER
  // bat_ready drives the load enable directly, because a registered ready
  // would let a beat move only every other cycle.
  assign output_load = bat_ready || !bat_valid;
  assign stage_pop   = output_load && stage_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_head  <= 1'b0;
      stage_count <= '0;
    end else begin
      if (stage_pop) begin
        stage_head <= !stage_head;
      end
      stage_count <= stage_count_after + 2'(stage_direct);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      bat_valid <= 1'b0;
    end else if (output_load) begin
      bat_valid <= stage_count != '0;
    end
  end

  // TAG HOLD
  // The tag and the state flag come from each descriptor, and the tag stays
  // on bat_tag for the two state beats that follow it.
  logic         output_clk;
  logic [1:0]   state_beats_left;
  logic [127:0] head_beat;
  logic         head_is_descriptor;

  assign head_beat          = stage_data[stage_head];
  assign head_is_descriptor = state_beats_left == '0;

  dbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_pop || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      bat_data <= '0;
      bat_tag  <= '0;
    end else begin
      bat_data <= head_beat;
      if (head_is_descriptor) begin
        bat_tag <= head_beat[DESC_TAG_LSB +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_beats_left <= '0;
    end else if (stage_pop) begin
      if (head_is_descriptor) begin
        state_beats_left <= head_beat[DESC_STATE_BIT] ? 2'd2 : 2'd0;
      end else begin
        state_beats_left <= state_beats_left - 2'd1;
      end
    end
  end

  // QUEUE LEVEL
  // A transfer is counted one edge late, which keeps queue_free and
  // queue_empty on the safe side and keeps bat_ready out of the counter.
  logic       transfer_seen;
  logic [6:0] free_next;

  assign free_next = queue_free - 7'(beat_write) + 7'(transfer_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_seen <= 1'b0;
      queue_free    <= 7'(PORT_QUEUE_BEATS);
      queue_empty   <= 1'b1;
    end else begin
      transfer_seen <= bat_valid && bat_ready;
      queue_free    <= free_next;
      queue_empty   <= free_next == 7'(PORT_QUEUE_BEATS);
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_write && queue_free == '0));
      assert (ram_count <= 7'(PORT_QUEUE_BEATS));
    end
  end

endmodule
