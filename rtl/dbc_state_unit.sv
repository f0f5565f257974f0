// State hash, state slots with reference counts, and the state table behind its write buffer.
module dbc_state_unit
  import dbc_pkg::*;
(
  input  logic         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rst_early,  // no ready or valid port flop in this unit
  // verilator lint_on UNUSEDSIGNAL
  input  logic         rst,
  input  logic         scan_en,

  // INGRESS REGISTER
  input  logic         in_valid,
  input  logic         in_state_low,
  input  logic         in_state_high,
  input  logic         in_order_independent,
  input  logic [127:0] in_data,
  input  logic [47:0]  in_crc,
  input  logic         in_hold,

  // NEW AND CURRENT STATE
  output logic         new_state_valid,
  output logic [47:0]  new_state_hash,
  output logic         new_state_order_independent,
  output logic [6:0]   current_state_slot,
  output logic [47:0]  current_state_hash,
  output logic         current_state_order_independent,

  // SLOT REFERENCES
  input  logic         state_reference,
  input  logic [1:0]   state_release,        // one per issue lane
  input  logic [6:0]   state_release_slot [2],
  output logic         state_slot_low,
  output logic         state_slot_empty,

  // STATE TABLE READS
  input  logic         state_read,
  input  logic [6:0]   state_read_slot,
  output logic [255:0] state_read_data,
  input  logic         state_write_allowed,  // neither lane can read in this cycle
  output logic         state_read_block,
  output logic         state_write_waiting
);

  localparam int GROUP_COUNT = STATE_SLOTS / 8;

  // Lowest set bit by a balanced tree, so the depth stays at seven muxes.
  function automatic logic [7:0] lowest_set(logic [STATE_SLOTS-1:0] bits);
    logic [STATE_SLOTS-1:0] found;
    logic [6:0]             index [STATE_SLOTS];
    found = bits;
    for (int i = 0; i < STATE_SLOTS; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (STATE_SLOTS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 7'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // One-hot slot decode through two predecoded halves.
  function automatic logic [STATE_SLOTS-1:0] slot_decode(logic enable, logic [6:0] slot);
    logic [7:0]             high;
    logic [15:0]            low;
    logic [STATE_SLOTS-1:0] lines;
    for (int h = 0; h < 8; h++) begin
      high[h] = enable & (slot[6:4] == 3'(h));
    end
    for (int l = 0; l < 16; l++) begin
      low[l] = slot[3:0] == 4'(l);
    end
    for (int i = 0; i < STATE_SLOTS; i++) begin
      lines[i] = high[i / 16] & low[i % 16];
    end
    return lines;
  endfunction

  function automatic logic [3:0] ones_in_byte(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // FIRST HALF
  logic         low_taken;
  logic         high_taken;
  logic [127:0] low_data_q;
  logic [47:0]  low_crc_q;
  logic         low_order_independent_q;
  logic         low_clk;

  assign low_taken  = in_valid & in_state_low & !in_hold;
  assign high_taken = in_valid & in_state_high & !in_hold;

  dbc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst) begin
      low_data_q              <= '0;
      low_crc_q               <= '0;
      low_order_independent_q <= 1'b0;
    end else begin
      low_data_q              <= in_data;
      low_crc_q               <= in_crc;
      low_order_independent_q <= in_order_independent;
    end
  end

  // NEW STATE
  // The CRC is linear, so the two beat contributions combine by XOR.
  assign new_state_valid             = high_taken;
  assign new_state_hash              = low_crc_q ^ in_crc;
  assign new_state_order_independent = low_order_independent_q;

  // SLOT OFFER
  logic                   offer_valid_q;
  logic [6:0]             offer_slot_q;
  logic [STATE_SLOTS-1:0] slot_free;
  logic [STATE_SLOTS-1:0] offer_mask;
  logic                   other_valid;
  logic [6:0]             other_slot;
  logic                   offer_valid_next;

  assign offer_mask = slot_decode(offer_valid_q, offer_slot_q);

  // A second free slot is kept ready so that a take only selects it.
  assign {other_valid, other_slot} = lowest_set(slot_free & ~offer_mask);
  assign offer_valid_next = (high_taken | !offer_valid_q) ? other_valid : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid_q    <= 1'b0;
      offer_slot_q     <= '0;
      state_slot_empty <= 1'b1;
    end else begin
      offer_valid_q    <= offer_valid_next;
      state_slot_empty <= !offer_valid_next;
      if (high_taken | !offer_valid_q) begin
        offer_slot_q <= other_slot;
      end
    end
  end

  // CURRENT STATE
  logic current_valid_q;
  logic current_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
    end else if (high_taken) begin
      current_valid_q <= 1'b1;
    end
  end

  dbc_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (high_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (rst) begin
      current_state_slot              <= '0;
      current_state_hash              <= '0;
      current_state_order_independent <= 1'b0;
    end else begin
      current_state_slot              <= offer_slot_q;
      current_state_hash              <= new_state_hash;
      current_state_order_independent <= low_order_independent_q;
    end
  end

  // REFERENCE COUNTS
  // References and releases are registered first. Both only delay a count,
  // and a reference always lands while its slot is still current, because a
  // new state needs two more beats in I1 after the opening draw.
  logic                   reference_q;
  logic [6:0]             reference_slot_q;
  logic [1:0]             release_q;
  logic [6:0]             release_slot_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_q      <= 1'b0;
      reference_slot_q <= '0;
      release_q        <= '0;
      release_slot_q   <= '{default: '0};
    end else begin
      reference_q      <= state_reference;
      reference_slot_q <= current_state_slot;
      release_q        <= state_release;
      release_slot_q   <= state_release_slot;
    end
  end

  logic [STATE_SLOTS-1:0] up_lines;
  logic [STATE_SLOTS-1:0] draw_down_lines;
  logic [STATE_SLOTS-1:0] resource_down_lines;
  logic [STATE_SLOTS-1:0] current_lines;

  assign up_lines            = slot_decode(reference_q, reference_slot_q);
  assign draw_down_lines     = slot_decode(release_q[0], release_slot_q[0]);
  assign resource_down_lines = slot_decode(release_q[1], release_slot_q[1]);
  assign current_lines       = slot_decode(current_valid_q, current_state_slot);

  // Both lanes may release one slot in the same cycle
  for (genvar slot = 0; slot < STATE_SLOTS; slot++) begin : g_slot
    logic       up;
    logic       draw_down;
    logic       resource_down;
    logic [1:0] step;                  // -2 to +1
    logic [6:0] count_q;

    assign up            = up_lines[slot];
    assign draw_down     = draw_down_lines[slot];
    assign resource_down = resource_down_lines[slot];
    assign step          = 2'(up) - 2'(draw_down) - 2'(resource_down);

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + {{5{step[1]}}, step};
      end
    end

    assign slot_free[slot] = (count_q == '0) & !current_lines[slot];

    no_release_below_zero: assert property (@(posedge clk) disable iff (rst)
      8'(count_q) + 8'(up) >= 8'(draw_down) + 8'(resource_down));
  end

  // FREE SLOT COUNT
  // Counted over three registered stages. The low flag only starts resource
  // closes, so arriving a few cycles late is covered by its threshold.
  logic [3:0] group_free_q [GROUP_COUNT];
  logic [5:0] quarter_free_q [4];
  logic [7:0] free_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        group_free_q[group] <= 4'd8;
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_free_q[quarter] <= 6'd32;
      end
      state_slot_low <= 1'b0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        group_free_q[group] <= ones_in_byte(slot_free[8*group +: 8]);
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_free_q[quarter] <= ({2'd0, group_free_q[4*quarter]} + {2'd0, group_free_q[4*quarter+1]})
                                 + ({2'd0, group_free_q[4*quarter+2]} + {2'd0, group_free_q[4*quarter+3]});
      end
      state_slot_low <= free_total < 8'(STATE_LOW);
    end
  end

  assign free_total = ({2'd0, quarter_free_q[0]} + {2'd0, quarter_free_q[1]})
                    + ({2'd0, quarter_free_q[2]} + {2'd0, quarter_free_q[3]});

  // WRITE BUFFER
  // Two blocks wait here for a cycle in which the distributor does not read.
  // A read is refused only while both are full and a third block is in I1,
  // which is the one cycle that must write.
  logic         buffer_valid [2];
  logic [6:0]   buffer_slot [2];
  logic [255:0] buffer_block [2];
  logic         push_pointer;
  logic         pop_pointer;
  logic         buffer_pop;
  logic [1:0]   buffer_used;
  logic [1:0]   buffer_used_next;

  // A block is written in a cycle that the distributor marks free from its
  // early port-choice terms, or when a third block forces it. The macros'
  // address and write select then never wait for the late read decision,
  // whose path crosses the block.
  assign buffer_pop       = (state_write_allowed | state_read_block) & (buffer_valid[0] | buffer_valid[1]);
  assign buffer_used      = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]};
  assign buffer_used_next = buffer_used + {1'b0, high_taken} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= 1'b0;
      pop_pointer  <= 1'b0;
    end else begin
      push_pointer <= push_pointer ^ high_taken;
      pop_pointer  <= pop_pointer ^ buffer_pop;
    end
  end

  assign state_read_block    = buffer_valid[0] & buffer_valid[1] & in_valid & in_state_high;
  assign state_write_waiting = buffer_valid[0] | buffer_valid[1];

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic push_here;
    logic pop_here;
    logic entry_clk;

    assign push_here = high_taken & (push_pointer == 1'(entry));
    assign pop_here  = buffer_pop & (pop_pointer == 1'(entry));

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[entry] <= 1'b0;
      end else if (push_here) begin
        buffer_valid[entry] <= 1'b1;
      end else if (pop_here) begin
        buffer_valid[entry] <= 1'b0;
      end
    end

    dbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_here | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [6:0]   slot_q;
    logic [255:0] block_q;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        slot_q  <= '0;
        block_q <= '0;
      end else begin
        slot_q  <= offer_slot_q;
        block_q <= {in_data, low_data_q};
      end
    end

    assign buffer_slot[entry]  = slot_q;
    assign buffer_block[entry] = block_q;
  end

  // STATE TABLE
  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  assign ram_enable     = state_read | buffer_pop;
  assign ram_write      = buffer_pop;
  assign ram_address    = buffer_pop ? buffer_slot[pop_pointer] : state_read_slot;
  assign ram_write_data = buffer_block[pop_pointer];

  dbc_sram_1rw_128x64 u_state_ram_0 (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_write_data[63:0]),
    .rdata  (ram_read_data[63:0])
  );

  dbc_sram_1rw_128x64 u_state_ram_1 (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_write_data[127:64]),
    .rdata  (ram_read_data[127:64])
  );

  dbc_sram_1rw_128x64 u_state_ram_2 (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_write_data[191:128]),
    .rdata  (ram_read_data[191:128])
  );

  dbc_sram_1rw_128x64 u_state_ram_3 (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_write_data[255:192]),
    .rdata  (ram_read_data[255:192])
  );

  // BUFFER BYPASS
  // A read of a slot still in the buffer takes the youngest matching block.
  // That entry cannot change before the data is used, because a read edge
  // never pops and a push only fills a free entry.
  logic hit_any;
  logic hit_entry;
  logic hit_q;
  logic hit_entry_q;
  logic hit_0;
  logic hit_1;

  assign hit_0     = buffer_valid[0] & (buffer_slot[0] == state_read_slot);
  assign hit_1     = buffer_valid[1] & (buffer_slot[1] == state_read_slot);
  assign hit_any   = hit_0 | hit_1;
  assign hit_entry = (hit_0 & hit_1) ? !push_pointer : hit_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q       <= 1'b0;
      hit_entry_q <= 1'b0;
    end else begin
      hit_q       <= state_read & hit_any;
      hit_entry_q <= hit_entry;
    end
  end

  assign state_read_data = hit_q ? buffer_block[hit_entry_q] : ram_read_data;

  // CHECKS
  take_needs_offer: assert property (@(posedge clk) disable iff (rst) !high_taken || offer_valid_q);
  no_read_when_blocked: assert property (@(posedge clk) disable iff (rst) !state_read_block || !state_read);
  no_read_beside_write: assert property (@(posedge clk) disable iff (rst) !(buffer_pop && state_read));
  no_buffer_overflow: assert property (@(posedge clk) disable iff (rst) !high_taken || buffer_used_next != 2'd3);
  reference_on_current: assert property (@(posedge clk) disable iff (rst)
    !reference_q || reference_slot_q == current_state_slot);
  reference_needs_state: assert property (@(posedge clk) disable iff (rst) !state_reference || current_valid_q);

endmodule
