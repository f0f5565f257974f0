// Batch numbers, completion scoreboard, sequence table and in-order retire.
module dbc_retire
  import dbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,
  input  logic        scan_en,

  // BATCH NUMBERS
  output logic [7:0]  batch_offer,
  output logic [5:0]  batch_offer_generation,
  output logic        batch_offer_valid,
  input  logic        batch_take,
  output logic        batch_low,

  // ACCEPTED DRAWS
  input  logic        draw_write_valid,
  input  logic [23:0] draw_write_id,
  input  logic [7:0]  draw_write_batch,
  output logic        sequence_low,
  output logic        sequence_full,

  // ISSUE AND COMPLETIONS
  input  logic [1:0]  issue_valid,        // one per issue lane
  input  logic [7:0]  issue_batch [2],
  input  logic [1:0]  issue_port [2],
  input  logic [3:0]  cpl_valid,
  input  logic [15:0] cpl_tag [PORT_COUNT],
  output logic [3:0]  credit_return,
  output logic [3:0]  event_stray,

  // RETIRE REPORTS
  output logic        ret_valid,
  output logic [23:0] ret_data,
  input  logic        ret_ready
);

  localparam int         GROUPS         = 16;
  localparam int         GROUP_SIZE     = BATCH_NUMBERS / GROUPS;
  localparam int         HEAD_DEPTH     = 4;
  localparam int         REPORT_DEPTH   = 2;

  // A batch takes no draw more than AGE_DRAWS after its first, so all its
  // draws lie within AGE_DRAWS + 1 sequence numbers of the head, and these
  // low bits tell its last draw from any other.
  localparam int         LAST_BITS      = $clog2(AGE_DRAWS) + 1;

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    for (int i = 0; i < 16; i++) begin
      lowest_one[i] = bits[i] && (bits & ((16'd1 << i) - 16'd1)) == '0;
    end
  endfunction

  function automatic logic [3:0] one_hot_index(input logic [15:0] one_hot);
    one_hot_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        one_hot_index = one_hot_index | 4'(i);
      end
    end
  endfunction

  function automatic logic [BATCH_NUMBERS-1:0] decode(input logic [7:0] number);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = number[7:4] == 4'(i);
      low[i]  = number[3:0] == 4'(i);
    end
    for (int n = 0; n < BATCH_NUMBERS; n++) begin
      decode[n] = high[n / 16] && low[n % 16];
    end
  endfunction

  // SCOREBOARD
  // A number is free while in the free map or held by the offer, open once
  // taken, issued while awaiting a completion on its port, then complete.
  // The stored generation is the one that the next take will get.
  logic [3:0]               awaiting [BATCH_NUMBERS];        // issued on port K, not complete
  logic [BATCH_NUMBERS-1:0] complete;
  logic [5:0]               next_generation [BATCH_NUMBERS];
  logic [LAST_BITS-1:0]     batch_last [BATCH_NUMBERS];      // sequence number of the last draw, low bits
  logic [BATCH_NUMBERS-1:0] free_map;                        // free and not held by the offer

  logic [BATCH_NUMBERS-1:0] open_select;
  logic [BATCH_NUMBERS-1:0] draw_issue_select;
  logic [BATCH_NUMBERS-1:0] resource_issue_select;
  logic [BATCH_NUMBERS-1:0] issue_select;
  logic [BATCH_NUMBERS-1:0] complete_select;
  logic [BATCH_NUMBERS-1:0] free_select;
  logic [BATCH_NUMBERS-1:0] draw_select;
  logic [BATCH_NUMBERS-1:0] candidate_select;
  logic                     search_reserve;
  logic                     freed_valid;
  logic [7:0]               freed_number;

  // COMPLETIONS
  // Taken into flops first and checked in the next cycle, so a report can
  // never follow its completion closer than the second edge.
  logic [3:0]  completion_valid;
  logic [15:0] completion_tag [PORT_COUNT];
  logic [3:0]  completion_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= '0;
      for (int k = 0; k < PORT_COUNT; k++) begin
        completion_tag[k] <= '0;
      end
    end else begin
      completion_valid <= cpl_valid;
      for (int k = 0; k < PORT_COUNT; k++) begin
        completion_tag[k] <= cpl_tag[k];
      end
    end
  end

  // Each completion port reads the scoreboard by its tag, and its one-hot
  // select picks the entry to mark complete. The read is indexed rather than
  // an OR over the select, so it maps to a mux tree of eight levels.
  logic [BATCH_NUMBERS-1:0] completion_select [PORT_COUNT];
  logic [BATCH_NUMBERS-1:0] port_complete_select [PORT_COUNT];
  logic [3:0]               found_awaiting;
  logic [5:0]               found_generation [PORT_COUNT];

  always_comb begin
    complete_select = '0;
    for (int k = 0; k < PORT_COUNT; k++) begin
      completion_select[k] = decode(completion_tag[k][7:0]);
      found_awaiting[k]    = awaiting[completion_tag[k][7:0]][k];
      found_generation[k]  = next_generation[completion_tag[k][7:0]];
      completion_good[k] = completion_valid[k]
                           && completion_tag[k][9:8] == 2'(k)
                           && found_awaiting[k]
                           && found_generation[k] == completion_tag[k][15:10] + 6'd1;
      port_complete_select[k] = completion_good[k] ? completion_select[k] : '0;
      complete_select         = complete_select | port_complete_select[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      event_stray   <= '0;
    end else begin
      credit_return <= completion_good;
      event_stray   <= completion_valid & ~completion_good;
    end
  end

  assign draw_issue_select     = issue_valid[0] ? decode(issue_batch[0]) : '0;
  assign resource_issue_select = issue_valid[1] ? decode(issue_batch[1]) : '0;
  assign issue_select          = draw_issue_select | resource_issue_select;

  // FREE NUMBER SEARCH
  // Lowest free number, found as the lowest group with a free number and the
  // lowest free number in it.
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [GROUP_SIZE-1:0] group_bits;
  logic [GROUP_SIZE-1:0] member_first;
  logic [5:0]            group_generation [GROUP_SIZE];
  logic                  candidate_valid;
  logic [7:0]            candidate_number;
  logic [5:0]            candidate_generation;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = free_map[g*GROUP_SIZE +: GROUP_SIZE] != '0;
    end
    group_first = lowest_one(group_any);

    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_bits = group_bits | free_map[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end
    member_first = lowest_one(group_bits);

    for (int m = 0; m < GROUP_SIZE; m++) begin
      group_generation[m] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[g]) begin
          group_generation[m] = group_generation[m] | next_generation[g*GROUP_SIZE + m];
        end
      end
    end

    candidate_generation = '0;
    for (int m = 0; m < GROUP_SIZE; m++) begin
      if (member_first[m]) begin
        candidate_generation = candidate_generation | group_generation[m];
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < GROUP_SIZE; m++) begin
        candidate_select[g*GROUP_SIZE + m] = group_first[g] && member_first[m];
      end
    end
  end

  assign candidate_valid  = group_any != '0;
  assign candidate_number = {one_hot_index(group_first), one_hot_index(member_first)};

  // OFFER
  // Three numbers are held out of the free map: the offer, a standby and a
  // spare from the last search. Only the offer register depends on
  // batch_take, and a different number is offered in the cycle after every
  // take.
  logic       standby_valid;
  logic [7:0] standby_number;
  logic [5:0] standby_generation;
  logic       spare_valid;
  logic [7:0] spare_number;
  logic [5:0] spare_generation;
  logic       spare_moves;
  logic       search_load;
  logic       offer_take;

  assign offer_take  = batch_take && batch_offer_valid;
  assign spare_moves = spare_valid && !standby_valid;
  assign search_load = !spare_valid || spare_moves;
  assign search_reserve  = search_load && candidate_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid      <= 1'b0;
      spare_number     <= '0;
      spare_generation <= '0;
    end else if (search_load) begin
      spare_valid      <= candidate_valid;
      spare_number     <= candidate_number;
      spare_generation <= candidate_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_offer_valid      <= 1'b0;
      batch_offer            <= '0;
      batch_offer_generation <= '0;
      standby_valid          <= 1'b0;
      standby_number         <= '0;
      standby_generation     <= '0;
    end else if (offer_take && standby_valid) begin
      batch_offer            <= standby_number;
      batch_offer_generation <= standby_generation;
      standby_valid          <= 1'b0;
    end else if (offer_take || !batch_offer_valid) begin
      batch_offer            <= spare_number;
      batch_offer_generation <= spare_generation;
      batch_offer_valid      <= spare_valid;
    end else if (!standby_valid) begin
      standby_number     <= spare_number;
      standby_generation <= spare_generation;
      standby_valid      <= spare_valid;
    end
  end

  // The scoreboard records a take one cycle late, to keep batch_take off the
  // 256 entry enables. The number is out of the free map meanwhile.
  logic       taken_valid;
  logic [7:0] taken_number;
  logic [5:0] taken_generation_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid           <= 1'b0;
      taken_number          <= '0;
      taken_generation_next <= '0;
    end else begin
      taken_valid           <= offer_take;
      taken_number          <= batch_offer;
      taken_generation_next <= batch_offer_generation + 6'd1;
    end
  end

  assign open_select = taken_valid ? decode(taken_number) : '0;

  // FREE COUNT
  logic [8:0] free_count;
  logic [8:0] free_count_next;
  logic       retire_free;

  assign free_count_next = free_count + 9'(freed_valid) - 9'(taken_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 9'(BATCH_NUMBERS);
      batch_low  <= 1'b0;
    end else begin
      free_count <= free_count_next;
      batch_low  <= free_count_next < 9'(BATCH_LOW);
    end
  end

  // SEQUENCE TABLE
  // Even and odd sequence numbers sit in separate macros. Cycles alternate
  // between writing and reading, and each macro writes its own pending draw,
  // so a pair goes in together and a lone draw goes in by itself.
  logic [9:0]  write_sequence;      // next draw to be numbered
  logic [9:0]  written_sequence;    // draws below it are in the macros
  logic [9:0]  read_sequence;       // next draw to read from the macros
  logic [9:0]  retire_sequence;     // next draw to retire
  logic        write_phase;
  logic [1:0]  pending_valid;
  logic [31:0] pending_word [2];
  logic [7:0]  pending_address [2];
  logic [1:0]  sequence_enable;
  logic [7:0]  sequence_address [2];
  logic [31:0] sequence_read_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_pending
    logic [31:0] word;
    logic [7:0]  address;
    logic        pending_clk;
    logic        capture;

    assign capture = draw_write_valid && write_sequence[0] == 1'(i);

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture || rst),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (rst) begin
        word    <= '0;
        address <= '0;
      end else begin
        word    <= {draw_write_batch, draw_write_id};
        address <= write_sequence[8:1];
      end
    end

    assign pending_word[i]    = word;
    assign pending_address[i] = address;

    // A pending draw is written at the next write cycle, at the latest two
    // edges after it arrived, before the next draw of its parity can come.
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid[i] <= 1'b0;
      end else begin
        pending_valid[i] <= capture || (pending_valid[i] && !write_phase);
      end
    end
  end

  assign draw_select = draw_write_valid ? decode(draw_write_batch) : '0;

  // Reads take only draws below written_sequence, so a draw is never read
  // in the cycle of its write, and a read in the next cycle sees the new word.
  logic [2:0] head_count;
  logic [9:0] written_ahead;
  logic       read_fire;
  logic       read_two;
  logic       return_valid;
  logic       return_two;
  logic       return_odd_first;

  assign written_ahead = written_sequence - read_sequence;
  assign read_fire     = !write_phase && written_ahead != '0 && head_count <= 3'(HEAD_DEPTH - 2);
  assign read_two      = written_ahead > 10'd1;

  assign sequence_enable[0]  = write_phase ? pending_valid[0] : read_fire && (read_two || !read_sequence[0]);
  assign sequence_enable[1]  = write_phase ? pending_valid[1] : read_fire && (read_two || read_sequence[0]);
  assign sequence_address[0] = write_phase ? pending_address[0] : read_sequence[8:1] + 8'(read_sequence[0]);
  assign sequence_address[1] = write_phase ? pending_address[1] : read_sequence[8:1];

  dbc_sram_1rw_256x32 u_sequence_ram_even (
    .clk    (clk),
    .enable (sequence_enable[0]),
    .write  (write_phase),
    .addr   (sequence_address[0]),
    .wdata  (pending_word[0]),
    .rdata  (sequence_read_data[0])
  );

  dbc_sram_1rw_256x32 u_sequence_ram_odd (
    .clk    (clk),
    .enable (sequence_enable[1]),
    .write  (write_phase),
    .addr   (sequence_address[1]),
    .wdata  (pending_word[1]),
    .rdata  (sequence_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase      <= 1'b0;
      write_sequence   <= '0;
      written_sequence <= '0;
      read_sequence    <= '0;
      return_valid     <= 1'b0;
      return_two       <= 1'b0;
      return_odd_first <= 1'b0;
    end else begin
      write_phase    <= !write_phase;
      write_sequence <= write_sequence + 10'(draw_write_valid);
      if (write_phase) begin
        written_sequence <= write_sequence;
      end
      if (read_fire) begin
        read_sequence <= read_sequence + (read_two ? 10'd2 : 10'd1);
      end
      return_valid     <= read_fire;
      return_two       <= read_two;
      return_odd_first <= read_sequence[0];
    end
  end

  // HEAD BUFFER
  logic [31:0] head_entry [HEAD_DEPTH];
  logic [1:0]  head_first;
  logic [1:0]  head_tail;
  logic [31:0] return_first_word;
  logic [31:0] return_second_word;
  logic [2:0]  return_count;
  logic        retire;

  assign return_first_word  = return_odd_first ? sequence_read_data[1] : sequence_read_data[0];
  assign return_second_word = return_odd_first ? sequence_read_data[0] : sequence_read_data[1];
  assign return_count       = return_valid ? (return_two ? 3'd2 : 3'd1) : 3'd0;

  for (genvar j = 0; j < HEAD_DEPTH; j++) begin : g_head
    logic [31:0] entry;
    logic        head_clk;
    logic        load_first;
    logic        load_second;

    assign load_first  = return_valid && head_tail == 2'(j);
    assign load_second = return_valid && return_two && head_tail + 2'd1 == 2'(j);

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first || load_second || rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        entry <= '0;
      end else if (load_first) begin
        entry <= return_first_word;
      end else begin
        entry <= return_second_word;
      end
    end

    assign head_entry[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_first <= '0;
      head_tail  <= '0;
      head_count <= '0;
    end else begin
      if (retire) begin
        head_first <= head_first + 2'd1;
      end
      head_tail  <= head_tail + return_count[1:0];
      head_count <= head_count + return_count - 3'(retire);
    end
  end

  // RETIRE CHECK
  // The head draw leaves when its batch is complete. Once complete, the
  // batch can gain no draw, so its last sequence number is final.
  logic [31:0] head_word;
  logic [7:0]  head_batch;
  logic        head_complete;
  logic        head_last;
  logic [1:0]  report_count;

  logic [BATCH_NUMBERS-1:0] head_select;
  logic [LAST_BITS-1:0]     head_batch_last;

  assign head_word   = head_entry[head_first];
  assign head_batch  = head_word[31:24];
  assign head_select = decode(head_batch);

  always_comb begin
    head_complete   = 1'b0;
    head_batch_last = '0;
    for (int n = 0; n < BATCH_NUMBERS; n++) begin
      if (head_select[n]) begin
        head_complete   = head_complete | complete[n];
        head_batch_last = head_batch_last | batch_last[n];
      end
    end
  end

  assign head_last   = head_batch_last == retire_sequence[LAST_BITS-1:0];
  assign retire      = head_count != '0 && head_complete && report_count < 2'(REPORT_DEPTH);
  assign retire_free = retire && head_last;

  // The freed number goes back to the free map one cycle later, which keeps
  // the retire decision off the free map and the free count.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid  <= 1'b0;
      freed_number <= '0;
    end else begin
      freed_valid  <= retire_free;
      freed_number <= head_batch;
    end
  end

  assign free_select = freed_valid ? decode(freed_number) : '0;

  // SEQUENCE SPACE
  // A draw retired at this edge is counted one cycle late, which is on the
  // safe side and keeps the retire decision off these flags.
  logic [9:0] places_used_next;

  assign places_used_next = write_sequence + 10'(draw_write_valid) - retire_sequence;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_sequence <= '0;
      sequence_low    <= 1'b0;
      sequence_full   <= 1'b0;
    end else begin
      retire_sequence <= retire_sequence + 10'(retire);
      sequence_low    <= places_used_next > 10'(SEQUENCE_PLACES - SEQUENCE_LOW);
      sequence_full   <= places_used_next > 10'(SEQUENCE_PLACES - 4);
    end
  end

  // SCOREBOARD ENTRIES
  for (genvar n = 0; n < BATCH_NUMBERS; n++) begin : g_batch
    for (genvar k = 0; k < PORT_COUNT; k++) begin : g_port
      always_ff @(posedge clk) begin
        if (rst) begin
          awaiting[n][k] <= 1'b0;
        end else if ((draw_issue_select[n] && issue_port[0] == 2'(k))
                     || (resource_issue_select[n] && issue_port[1] == 2'(k))) begin
          awaiting[n][k] <= 1'b1;
        end else if (port_complete_select[k][n]) begin
          awaiting[n][k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        complete[n]        <= 1'b0;
        next_generation[n] <= '0;
        batch_last[n]      <= '0;
        free_map[n]        <= 1'b1;
      end else begin
        if (open_select[n]) begin
          complete[n]        <= 1'b0;
          next_generation[n] <= taken_generation_next;
        end else if (complete_select[n]) begin
          complete[n] <= 1'b1;
        end
        if (draw_select[n]) begin
          batch_last[n] <= write_sequence[LAST_BITS-1:0];
        end
        free_map[n] <= (free_map[n] && !(search_reserve && candidate_select[n])) || free_select[n];
      end
    end
  end

  logic [BATCH_NUMBERS-1:0] busy_map;

  always_comb begin
    for (int n = 0; n < BATCH_NUMBERS; n++) begin
      busy_map[n] = awaiting[n] != '0 || complete[n] || free_map[n];
    end
  end

  // REPORT BUFFER AND OUTPUT REGISTER
  // ret_ready drives the output load enable directly. The retire decision
  // looks only at the buffer level, so ret_ready stays out of the scoreboard.
  logic [23:0] report_entry [REPORT_DEPTH];
  logic        report_first;
  logic        report_tail;
  logic        output_load;
  logic        report_pop;
  logic        output_clk;

  assign report_tail = report_first ^ report_count[0];
  assign output_load = ret_ready || !ret_valid;
  assign report_pop  = output_load && report_count != '0;

  for (genvar j = 0; j < REPORT_DEPTH; j++) begin : g_report
    logic [23:0] entry;
    logic        report_clk;
    logic        load;

    assign load = retire && report_tail == 1'(j);

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || rst),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= head_word[23:0];
      end
    end

    assign report_entry[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_first <= 1'b0;
      report_count <= '0;
    end else begin
      if (report_pop) begin
        report_first <= !report_first;
      end
      report_count <= report_count + 2'(retire) - 2'(report_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      ret_valid <= 1'b0;
    end else if (output_load) begin
      ret_valid <= report_count != '0;
    end
  end

  dbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (report_pop || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      ret_data <= '0;
    end else begin
      ret_data <= report_entry[report_first];
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(batch_take && !batch_offer_valid));
      assert ((issue_select & busy_map) == '0);
      assert ((draw_select & busy_map & ~open_select) == '0);
      assert (write_sequence - retire_sequence <= 10'(SEQUENCE_PLACES));
      assert (head_count <= 3'(HEAD_DEPTH));
    end
  end

endmodule
