// Payload store holding the first index and instance of each batch, with its free-slot list.
module dbc_payload
  import dbc_pkg::*;
(
  input  logic         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rst_early,  // no ready or valid port flop in this unit
  // verilator lint_on UNUSEDSIGNAL
  input  logic         rst,
  input  logic         scan_en,

  // OPEN SIDE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_data,     // counts and draw_id travel in the close record
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   payload_offer,
  output logic         payload_offer_valid,
  input  logic         payload_take,
  output logic         payload_low,
  output logic         payload_empty,

  // ISSUE SIDE, ONE READ PER LANE
  input  logic [1:0]   payload_read,
  input  logic [6:0]   payload_read_slot [2],
  output logic [63:0]  payload_read_data [2]
);

  // Lowest set bit by a balanced tree, so the depth stays at seven muxes.
  function automatic logic [7:0] lowest_set(logic [PAYLOAD_SLOTS-1:0] bits);
    logic [PAYLOAD_SLOTS-1:0] found;
    logic [6:0]               index [PAYLOAD_SLOTS];
    found = bits;
    for (int i = 0; i < PAYLOAD_SLOTS; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (PAYLOAD_SLOTS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 7'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // FREE LIST
  // A taken slot leaves the list one edge later, from the write register, so
  // the late take from the window reaches only a few flops. Until then the
  // pending write masks it out of the search.
  logic [PAYLOAD_SLOTS-1:0] slot_free_q;
  logic [PAYLOAD_SLOTS-1:0] offer_mask;
  logic [PAYLOAD_SLOTS-1:0] written_mask;
  logic [PAYLOAD_SLOTS-1:0] read_mask;
  logic                     write_valid_q;
  logic [6:0]               write_slot_q;

  always_comb begin
    offer_mask = '0;
    offer_mask[payload_offer] = payload_offer_valid;
    written_mask = '0;
    written_mask[write_slot_q] = write_valid_q;
    read_mask = '0;
    read_mask[payload_read_slot[0]] = payload_read[0];
    if (payload_read[1]) begin
      read_mask[payload_read_slot[1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_q <= '1;
    end else begin
      slot_free_q <= (slot_free_q & ~written_mask) | read_mask;
    end
  end

  // SLOT OFFER
  // A second free slot is kept ready so that a take only selects it.
  logic       other_valid;
  logic [6:0] other_slot;
  logic       offer_valid_next;

  assign {other_valid, other_slot} = lowest_set(slot_free_q & ~offer_mask & ~written_mask);
  assign offer_valid_next = (payload_take | !payload_offer_valid) ? other_valid : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_offer_valid <= 1'b0;
      payload_offer       <= '0;
      payload_empty       <= 1'b1;
    end else begin
      payload_offer_valid <= offer_valid_next;
      payload_empty       <= !offer_valid_next;
      if (payload_take | !payload_offer_valid) begin
        payload_offer <= other_slot;
      end
    end
  end

  // FREE COUNT
  // Both outcomes of a take are prepared, so the take only selects one.
  logic [7:0] free_count_q;
  logic [7:0] freed;
  logic [7:0] count_if_kept;
  logic [7:0] count_if_taken;

  assign freed          = {7'd0, payload_read[0]} + {7'd0, payload_read[1]};
  assign count_if_kept  = free_count_q + freed;
  assign count_if_taken = free_count_q + freed - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= 8'(PAYLOAD_SLOTS);
      payload_low  <= 1'b0;
    end else if (payload_take) begin
      free_count_q <= count_if_taken;
      payload_low  <= count_if_taken < 8'(PAYLOAD_LOW);
    end else begin
      free_count_q <= count_if_kept;
      payload_low  <= count_if_kept < 8'(PAYLOAD_LOW);
    end
  end

  // WRITE REGISTER
  // The beat is written one edge after the take, so the take arrives at a
  // flop near the window instead of at the macro pins across the block.
  // The earliest read of a new slot comes one edge after that write.
  logic [63:0]  write_data_q;
  logic         write_clk;

  dbc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (payload_take | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= payload_take;
    end
  end

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_slot_q <= '0;
      write_data_q <= '0;
    end else begin
      write_slot_q <= payload_offer;
      write_data_q <= {in_data[79:48], in_data[31:0]};
    end
  end

  // PAYLOAD STORE
  // Both macros hold the same 64 bits, so each issue lane has its own read
  // port. The descriptor takes only the first index and first instance from
  // here.
  dbc_sram_1r1w_128x64 u_payload_ram_draw (
    .clk   (clk),
    .read  (payload_read[0]),
    .raddr (payload_read_slot[0]),
    .rdata (payload_read_data[0]),
    .write (write_valid_q),
    .waddr (write_slot_q),
    .wdata (write_data_q)
  );

  dbc_sram_1r1w_128x64 u_payload_ram_resource (
    .clk   (clk),
    .read  (payload_read[1]),
    .raddr (payload_read_slot[1]),
    .rdata (payload_read_data[1]),
    .write (write_valid_q),
    .waddr (write_slot_q),
    .wdata (write_data_q)
  );

  // CHECKS
  for (genvar lane = 0; lane < 2; lane++) begin : g_read_check
    read_of_used_slot: assert property (@(posedge clk) disable iff (rst)
      !payload_read[lane] || !slot_free_q[payload_read_slot[lane]]);
    read_after_write: assert property (@(posedge clk) disable iff (rst)
      !(payload_read[lane] & write_valid_q) || payload_read_slot[lane] != write_slot_q);
  end

  take_needs_offer: assert property (@(posedge clk) disable iff (rst) !payload_take || payload_offer_valid);
  two_reads_differ: assert property (@(posedge clk) disable iff (rst)
    !(payload_read[0] & payload_read[1]) || payload_read_slot[0] != payload_read_slot[1]);

endmodule
