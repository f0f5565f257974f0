module maracal_dbc_tb;
  import dbc_ref_model_pkg::*;

  // REGISTER MAP
  localparam bit [7:0]  REG_ID       = 8'h00;
  localparam bit [7:0]  REG_PARAM    = 8'h01;
  localparam bit [7:0]  REG_CONFIG   = 8'h02;
  localparam bit [7:0]  REG_CREDIT   = 8'h03;
  localparam bit [7:0]  REG_STATUS   = 8'h04;
  localparam bit [7:0]  REG_UNKNOWN  = 8'h05;
  localparam bit [7:0]  REG_STRAY    = 8'h06;
  localparam bit [7:0]  REG_NOSTATE  = 8'h07;
  localparam bit [7:0]  REG_DRAWS    = 8'h08;
  localparam bit [7:0]  REG_BATCHES  = 8'h09;
  localparam bit [7:0]  REG_OPEN     = 8'h0A;
  localparam bit [31:0] ID_VALUE     = 32'h4D44_4243;
  localparam bit [31:0] CONFIG_RESET = 32'h0000_0040;
  localparam bit [31:0] CREDIT_RESET = 32'h4040_4040;

  // BENCH LIMITS
  localparam int LATENCY_BOUND    = 9;
  localparam int LOW_MARGIN       = 8;     // edges around a low count in which the block may act on it
  localparam int CORE_RESET_EDGES = 32;
  localparam int CFG_RESET_EDGES  = 8;
  localparam int SEQUENCE_PLACES  = 512;
  localparam int PAYLOAD_SLOTS    = 128;
  localparam int STATE_SLOTS      = 128;
  localparam int CLOSE_RECORDS    = 8;     // close queue
  localparam int RESOURCE_RECORDS = 4;     // resource queue
  localparam int QUEUE_BEATS      = 64;    // port queue, with its bypass and output registers
  localparam int RETIRE_SLACK     = 4;     // reports that may sit between the table and ret_data
  localparam int RETIRE_LIMIT     = 8;     // edges from the earliest retire to the report, twice the planned 4
  localparam int PROGRESS_LIMIT   = 4000;
  localparam int REG_LIMIT        = 200;
  localparam int RECOVERY_EDGES   = 100;   // settling time of the bound after back-pressure
  localparam int RECOVERY_DRAWS   = 650;

  // READY PATTERNS
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // CLOCKS AND RESETS
  real  core_period = 1.176;
  real  cfg_period = 5.0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  // COMMAND INPUT
  logic         cmd_valid = 0;
  logic [7:0]   cmd_type = 0;
  logic [127:0] cmd_data = 0;
  logic         cmd_ready;

  // BATCH PORTS
  logic         bat0_valid, bat1_valid, bat2_valid, bat3_valid;
  logic [127:0] bat0_data, bat1_data, bat2_data, bat3_data;
  logic [15:0]  bat0_tag, bat1_tag, bat2_tag, bat3_tag;
  logic         bat0_ready, bat1_ready, bat2_ready, bat3_ready;
  logic         cpl0_valid, cpl1_valid, cpl2_valid, cpl3_valid;
  logic [15:0]  cpl0_tag, cpl1_tag, cpl2_tag, cpl3_tag;

  // RETIRE OUTPUT
  logic         ret_valid;
  logic [23:0]  ret_data;
  logic         ret_ready = 0;

  // REGISTER PORT
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // TEST PINS
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  maracal_dbc dut (.*);

  // PORT ARRAYS
  logic [3:0]   bat_valid;
  logic [127:0] bat_data [4];
  logic [15:0]  bat_tag [4];
  logic [3:0]   bat_ready = 0;
  logic [3:0]   cpl_valid = 0;
  logic [15:0]  cpl_tag [4] = '{default: 16'h0000};

  assign bat_valid = {bat3_valid, bat2_valid, bat1_valid, bat0_valid};
  assign bat_data[0] = bat0_data;
  assign bat_data[1] = bat1_data;
  assign bat_data[2] = bat2_data;
  assign bat_data[3] = bat3_data;
  assign bat_tag[0] = bat0_tag;
  assign bat_tag[1] = bat1_tag;
  assign bat_tag[2] = bat2_tag;
  assign bat_tag[3] = bat3_tag;
  assign bat0_ready = bat_ready[0];
  assign bat1_ready = bat_ready[1];
  assign bat2_ready = bat_ready[2];
  assign bat3_ready = bat_ready[3];
  assign cpl0_valid = cpl_valid[0];
  assign cpl1_valid = cpl_valid[1];
  assign cpl2_valid = cpl_valid[2];
  assign cpl3_valid = cpl_valid[3];
  assign cpl0_tag = cpl_tag[0];
  assign cpl1_tag = cpl_tag[1];
  assign cpl2_tag = cpl_tag[2];
  assign cpl3_tag = cpl_tag[3];

  // BENCH STATE

  typedef struct {
    bit [7:0]   beat_type;
    bit [127:0] data;
    int         gap;
  } command_t;

  typedef struct {
    longint     due;
    bit [15:0]  tag;
    bit         injected;
    bit         expect_valid;
  } completion_t;

  string         test_name = "workload";
  longint unsigned seed = 1;
  int            expected_depth = 16;     // the release value, +window_depth for other builds
  int            window_depth = 32;
  dbc_random     prng;
  dbc_ref_model  model;
  dbc_ref_model  planner;
  bit            bench_running = 0;
  bit            trace = 0;
  int            max_errors = 1;
  int            error_count = 0;
  string         first_error;
  bit            finished = 0;

  // edge counts, taken at rising edges
  longint        core_edges = 0;
  int            core_low_edges = 0;
  int            core_high_edges = 0;
  bit            core_reset_seen = 0;
  longint        cfg_edges = 0;
  int            cfg_low_edges = 0;
  int            cfg_high_edges = 0;
  bit            cfg_reset_seen = 0;
  bit            core_checks_on = 0;

  // command driver
  command_t      cmd_queue[$];
  command_t      cmd_current;
  bit            cmd_presented = 0;
  longint        last_accept_edge = 0;
  longint        last_timer_edge = 0;      // last beat that restarts the idle timeout
  longint        beats_accepted = 0;
  bit            flush_drain = 0;
  bit            timeout_drain = 0;
  bit            junk_in_reset = 0;
  bit            cmd_ready_seen = 0;
  logic          cmd_ready_last = 0;
  int            stall_run = 0;
  int            stall_run_max = 0;
  bit            stall_check = 0;
  bit            last_beat_flush = 0;
  bit            flush_drained = 0;
  bit            flush_had_work = 0;

  // batch ports
  int            ready_mode [4] = '{default: READY_HIGH};
  int            ready_percent [4] = '{default: 100};
  bit            port_holding [4] = '{default: 0};
  bit [127:0]    hold_data [4];
  bit [15:0]     hold_tag [4];
  longint        beat_seen_edge [4] = '{default: 0};
  int            parse_stage [4] = '{default: 0};
  bit [127:0]    parse_descriptor [4];
  bit [127:0]    parse_low [4];
  bit [127:0]    parse_high [4];
  bit [15:0]     parse_tag [4];
  int            outstanding [4] = '{default: 0};
  int            credit_check [4] = '{default: 64};
  int            last_close_serial [4] = '{default: -1};
  int            max_open_position [4] = '{default: -1};
  longint        batches_seen [4] = '{default: 0};

  // completions
  completion_t   cpl_queue [4][$];
  bit            cpl_hold [4] = '{default: 0};
  int            cpl_delay_min = 8;
  int            cpl_delay_max = 40;
  bit            stray_flood = 0;

  // retire
  int            ret_mode = READY_HIGH;
  int            ret_percent = 100;
  bit            ret_holding = 0;
  bit [23:0]     ret_hold_data;
  longint        reports = 0;
  longint        last_report_edge = 0;
  longint        ret_high_since = 0;

  // latency and figures
  bit            bound_check = 1;
  longint        bound_from = -1;          // closing draws before this edge are not held to the bound
  int            resource_closes_seen = 0;   // closes of young batches with a resource low
  int            aged_closes_seen = 0;
  int            aged_rank_max = 0;         // older batches still open in the model at a resource close
  longint        low_until = -1000;         // last edge at which the block may act on a low resource
  dbc_batch      oldest_recent[$];          // the model's oldest open batch at the last few edges
  int            exposed_count = 0;
  int            last_lane_position [4] = '{default: -1};
  int            unknown_lane = 0;          // batches that either lane may have issued
  bit            resource_watch = 0;        // a resource low fails the counted test
  int            peak_numbers = 0;
  int            peak_places = 0;
  string         first_low = "";

  // Misses of the bound and of the input rate are counted rather than
  // failed at once where a test reports them together.
  bit            count_misses = 0;
  int            bound_misses = 0;
  string         first_bound_miss = "";
  int            stall_misses = 0;
  string         first_stall_miss = "";
  bit            timeout_maybe = 0;         // a timeout that the model cannot decide may be under way
  int            timeouts_predicted = 0;
  longint        timeout_edge = -1;         // edge of the last timeout that the model made
  int            timeout_backlog = 0;       // closed batches not yet issued at that edge
  int            timeout_open = 0;          // batches open at that edge
  longint        last_draw_edge = -1000;
  int            latency_max = 0;
  longint        latency_batches = 0;
  bit            measuring = 0;
  longint        measure_first_edge = -1;
  longint        measure_last_edge = 0;
  longint        measure_beats = 0;
  longint        last_progress_edge = 0;

  // directed timing cases
  bit            present_on_ready = 0;    // the source offers a beat only while cmd_ready is 1
  bit            ready_log = 0;
  bit            ready_after [longint];   // cmd_ready after each edge, by edge
  bit            stream_on = 0;
  int            stream_stall_cycles = 0;
  int            stream_stalls = 0;
  int            stream_run = 0;
  int            stream_run_longest = 0;
  int            stream_run_shortest = 0;
  longint        stream_first_stall = -1;
  longint        stream_first_edge = 0;
  longint        stream_first_beats = 0;

  // configuration as written and as applied in the core
  bit [31:0]     config_value = CONFIG_RESET;
  bit [31:0]     credit_value = CREDIT_RESET;
  int            applied_timeout = 64;
  bit            config_uncertain = 0;

  // register master
  longint        reg_low_seen_at = -10;
  bit            reg_busy = 0;
  bit            reg_hold_through_reset = 0;
  int            reg_accesses = 0;

  // generator
  typedef enum int {GEN_OFF, GEN_RUN} gen_mode_t;
  gen_mode_t     gen_mode = GEN_OFF;
  longint        gen_remaining = 0;
  int            gen_state_percent = 25;
  int            gen_oi_percent = 20;
  int            gen_abut_percent = 50;
  int            gen_nofit_percent = 5;
  int            gen_fill_percent = 5;
  int            gen_zero_percent = 0;
  int            gen_big_percent = 5;
  int            gen_wrap_percent = 2;
  int            gen_revisit_percent = 10;
  int            gen_pool_size = 0;
  int            gen_flush_permille = 0;
  int            gen_unknown_percent = 0;
  int            gen_gap_percent = 0;
  int            gen_gap_max = 0;
  int            gen_split_percent = 0;    // STATE packets with idle cycles between their beats
  int            gen_age_limit = 0;
  bit [255:0]    pool_block[$];
  bit            pool_flag[$];
  dbc_batch      aged_recent[$];
  longint        planner_beats = 0;
  bit [23:0]     next_draw_id = 0;

  // REPORTING

  // +max_errors lets a diagnostic run go on past the first error
  function automatic void fail(string message);
    if (finished) return;
    $display("ERROR at %0t ns, core edge %0d: %s", $realtime, core_edges, message);
    if (error_count == 0) first_error = message;
    error_count++;
    if (error_count < max_errors) return;
    finished = 1;
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  endfunction

  // watchdogs end the run whatever +max_errors says
  function automatic void fatal(string message);
    max_errors = 1;
    error_count = 0;
    fail(message);
  endfunction

  function automatic void note(string message);
    if (!finished) $display("NOTE %s", message);
  endfunction

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // cfg_clk starts at a phase that is no multiple of the core period
  initial begin
    #0.913;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      cfg_reset_seen = 1;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
  end

  // STIMULUS HELPERS

  function automatic bit [255:0] new_block();
    return {prng.wide(), prng.wide()};
  endfunction

  function automatic bit [2:0] spare_bits();
    return 3'(prng.range(0, 7));
  endfunction

  function automatic void push(bit [7:0] beat_type, bit [127:0] data, int gap);
    command_t command;
    command.beat_type = beat_type;
    command.data = data;
    command.gap = gap;
    cmd_queue.push_back(command);
    void'(planner.beat(beat_type, data, planner_beats++));
    foreach (planner.closed[i]) begin
      if (planner.closed[i].aged && planner.closed[i].cause == CLOSE_RESOURCE) aged_recent.push_back(planner.closed[i]);
    end
    while (aged_recent.size() > 4) void'(aged_recent.pop_front());
    planner.closed.delete();
  endfunction

  function automatic void queue_state(bit [255:0] block, bit order_independent, int gap = 0);
    push({spare_bits(), order_independent, CODE_STATE}, block[127:0], gap);
    push({spare_bits(), 1'(prng.range(0, 1)), CODE_STATE}, block[255:128], 0);
  endfunction

  function automatic void queue_state_id(int state);
    queue_state(planner.state_block[state], planner.state_order_independent[state]);
  endfunction

  function automatic bit [23:0] queue_draw(bit [31:0] first_index, bit [15:0] index_count,
                                           bit [31:0] first_instance, bit [15:0] instance_count,
                                           int gap = 0);
    bit [23:0] id;
    id = next_draw_id++;
    push({spare_bits(), 1'(prng.range(0, 1)), CODE_DRAW},
         {8'(prng.range(0, 255)), id, instance_count, first_instance, index_count, first_index},
         gap);
    return id;
  endfunction

  function automatic void queue_flush(int gap = 0);
    push({spare_bits(), 1'(prng.range(0, 1)), CODE_FLUSH}, prng.wide(), gap);
  endfunction

  function automatic void queue_unknown(int gap = 0);
    bit [3:0] code;
    do code = 4'(prng.range(0, 15)); while (code == CODE_STATE || code == CODE_DRAW || code == CODE_FLUSH);
    push({spare_bits(), 1'(prng.range(0, 1)), code}, prng.wide(), gap);
  endfunction

  // GENERATOR

  function automatic int pick_count(int low, int high);
    return prng.range(low, high);
  endfunction

  function automatic void generate_state();
    int       choice;
    bit [255:0] block;
    bit       flag;

    if (gen_pool_size > 0) begin
      if (pool_block.size() < gen_pool_size && (pool_block.size() == 0 || prng.chance(1, 3))) begin
        block = new_block();
        flag = prng.chance(gen_oi_percent, 100);
        pool_block.push_back(block);
        pool_flag.push_back(flag);
        // the same block under the other flag is a second state
        if (pool_block.size() < gen_pool_size && prng.chance(1, 4)) begin
          pool_block.push_back(block);
          pool_flag.push_back(!flag);
        end
      end
      choice = prng.range(0, pool_block.size() - 1);
      queue_state(pool_block[choice], pool_flag[choice]);
      return;
    end

    if (planner.window.size() > 0 && prng.chance(gen_revisit_percent, 100)) begin
      choice = prng.range(0, planner.window.size() - 1);
      queue_state_id(planner.window[choice].state);
      return;
    end

    queue_state(new_block(), prng.chance(gen_oi_percent, 100));
  endfunction

  // a draw that abuts the entry and cannot fit, so rule 2a closes it
  function automatic void queue_no_fit(dbc_batch entry);
    int count;
    if (entry.kind == KIND_INSTANCE) begin
      count = entry.instance_count > MAX_MERGED_COUNT ? pick_count(1, 200)
                                                      : MAX_MERGED_COUNT - entry.instance_count + pick_count(1, 200);
      void'(queue_draw(entry.first_index, 16'(entry.index_count), entry.instance_end, 16'(count)));
    end else begin
      count = entry.index_count > MAX_MERGED_COUNT ? pick_count(1, 200)
                                                   : MAX_MERGED_COUNT - entry.index_count + pick_count(1, 200);
      void'(queue_draw(entry.index_end, 16'(count), entry.first_instance, 16'(entry.instance_count)));
    end
  endfunction

  function automatic void generate_draw();
    dbc_batch candidates[$];
    dbc_batch entry;
    int       youngest;
    int       room;
    int       count;
    int       axis_count;
    bit       by_index;
    bit [31:0] first_index;
    bit [31:0] first_instance;
    int       index_count;
    int       instance_count;

    // a draw that abuts an aged batch opens a new one
    if (aged_recent.size() > 0 && prng.chance(gen_nofit_percent, 100)) begin
      entry = aged_recent[prng.range(0, aged_recent.size() - 1)];
      if (entry.state == planner.current_state) begin
        if (entry.kind == KIND_INSTANCE)
          void'(queue_draw(entry.first_index, 16'(entry.index_count), entry.instance_end, 16'(pick_count(1, 20))));
        else
          void'(queue_draw(entry.index_end, 16'(pick_count(1, 20)), entry.first_instance, 16'(entry.instance_count)));
        return;
      end
    end

    youngest = planner.window.size() - 1;
    for (int i = youngest; i >= 0; i--) begin
      entry = planner.window[i];
      if (entry.aged) continue;
      if (entry.state != planner.current_state) continue;
      if (!planner.state_order_independent[entry.state] && i != youngest) continue;
      candidates.push_back(entry);
    end

    // abutting draw
    if (candidates.size() > 0 && prng.chance(gen_abut_percent, 100)) begin
      entry = candidates[prng.range(0, candidates.size() - 1)];
      if (entry.kind == KIND_INDEX) by_index = 1;
      else if (entry.kind == KIND_INSTANCE) by_index = 0;
      else by_index = prng.chance(3, 4);
      axis_count = by_index ? entry.index_count : entry.instance_count;
      room = MAX_MERGED_COUNT - axis_count;
      if (prng.chance(gen_nofit_percent, 100) || (room <= 0 && gen_zero_percent == 0)) begin
        queue_no_fit(entry);
        return;
      end
      if (room <= 0) count = 0;
      else if (prng.chance(gen_fill_percent, 100)) count = room;
      else if (gen_zero_percent > 0 && prng.chance(gen_zero_percent, 100)) count = 0;
      else count = pick_count(1, room < 600 ? room : (prng.chance(gen_big_percent, 100) ? room : 600));
      if (by_index)
        void'(queue_draw(entry.index_end, 16'(count), entry.first_instance, 16'(entry.instance_count)));
      else
        void'(queue_draw(entry.first_index, 16'(entry.index_count), entry.instance_end, 16'(count)));
      return;
    end

    // fresh draw
    first_index = prng.word();
    if (prng.chance(gen_wrap_percent, 100)) first_index = 32'hFFFF_FFFF - 32'(prng.range(0, 1500));
    first_instance = prng.word();
    if (prng.chance(gen_wrap_percent, 100)) first_instance = 32'hFFFF_FFFF - 32'(prng.range(0, 40));
    if (prng.chance(gen_big_percent, 100)) begin
      case (prng.range(0, 2))
        0: index_count = MAX_MERGED_COUNT;
        1: index_count = pick_count(3000, MAX_MERGED_COUNT);
        default: index_count = pick_count(MAX_MERGED_COUNT + 1, 65535);
      endcase
    end else begin
      index_count = pick_count(1, 1500);
    end
    instance_count = pick_count(1, 64);
    if (gen_zero_percent > 0 && prng.chance(gen_zero_percent, 100)) index_count = 0;
    if (gen_zero_percent > 0 && prng.chance(gen_zero_percent, 100)) instance_count = 0;
    void'(queue_draw(first_index, 16'(index_count), first_instance, 16'(instance_count)));
  endfunction

  function automatic void generate_packet();
    dbc_batch aged;
    int       gap;

    gap = 0;
    if (gen_gap_percent > 0 && prng.chance(gen_gap_percent, 100)) gap = prng.range(1, gen_gap_max);

    // keep every open batch young enough that no resource close can happen
    if (gen_age_limit > 0 && planner.window.size() > 0) begin
      aged = planner.window[0];
      if (planner_beats - aged.draws[0].accept_cycle > gen_age_limit) begin
        if (planner.current_state != aged.state) queue_state_id(aged.state);
        else queue_no_fit(aged);
        return;
      end
    end

    if (gen_flush_permille > 0 && prng.range(0, 999) < gen_flush_permille) begin
      queue_flush(gap);
      return;
    end
    if (gen_unknown_percent > 0 && prng.chance(gen_unknown_percent, 100)) begin
      queue_unknown(gap);
      return;
    end
    if (planner.current_state < 0 || prng.chance(gen_state_percent, 100)) begin
      generate_state();
      if (gap > 0) cmd_queue[cmd_queue.size() - 2].gap = gap;
      if (gen_split_percent > 0 && prng.chance(gen_split_percent, 100))
        cmd_queue[cmd_queue.size() - 1].gap = prng.range(1, 3);
      return;
    end
    generate_draw();
    if (gap > 0) cmd_queue[cmd_queue.size() - 1].gap = gap;
  endfunction

  // COMMAND DRIVER

  function automatic bit can_present(longint now);
    if (!core_rst_n) return 0;
    if (cmd_queue.size() == 0 && gen_mode == GEN_RUN && gen_remaining > 0) begin
      generate_packet();
      gen_remaining--;
    end
    if (cmd_queue.size() == 0) return 0;
    if (now - last_accept_edge < cmd_queue[0].gap) return 0;
    if (present_on_ready && cmd_ready !== 1'b1) return 0;
    return 1;
  endfunction

  function automatic void present_junk();
    cmd_current.beat_type = 8'(prng.range(0, 255));
    cmd_current.beat_type[3:0] = 4'(prng.range(0, 3));
    cmd_current.data = prng.wide();
    cmd_current.gap = 0;
    cmd_presented = 1;
  endfunction

  function automatic void accept_beat(longint at_edge);
    beat_kind_t kind;
    string      drain_cause;

    // FLUSH and timeout drains end only when every closed batch has left
    if (flush_drain || timeout_drain) begin
      if (flush_drain) drain_cause = "FLUSH";
      else drain_cause = "timeout";
      if (bat_valid != 0 || parse_stage[0] != 0 || parse_stage[1] != 0 ||
          parse_stage[2] != 0 || parse_stage[3] != 0)
        fail({"beat accepted while a batch port still holds beats after a ", drain_cause});
      if (model.exact && model.closed.size() > 0)
        fail($sformatf("beat accepted before %0d closed batches were issued after a %s: %s",
                       model.closed.size(), drain_cause, model.closed[0].describe()));
    end
    flush_drain = 0;
    timeout_drain = 0;
    timeout_maybe = 0;

    kind = model.beat(cmd_current.beat_type, cmd_current.data, at_edge);
    if (trace && !finished) $display("TRACE %0d accept %s type %02h data %032h open %0d", at_edge, kind.name(),
                        cmd_current.beat_type, cmd_current.data, model.open_count());
    beats_accepted++;
    last_accept_edge = at_edge;
    // unknown beats and dropped draws have no effect beyond their counters
    if (kind != BEAT_UNKNOWN && kind != BEAT_DRAW_DROPPED) last_timer_edge = at_edge;
    if (kind == BEAT_DRAW) last_draw_edge = at_edge;
    last_progress_edge = at_edge;
    last_beat_flush = kind == BEAT_FLUSH;
    flush_had_work = kind == BEAT_FLUSH && (model.exact && model.closed.size() > 0 || !ports_idle());
    flush_drained = 0;
    if (kind == BEAT_FLUSH) flush_drain = 1;
    if (measuring) begin
      if (measure_first_edge < 0) measure_first_edge = at_edge;
      measure_last_edge = at_edge;
      measure_beats++;
    end
    if (model.unretired_count() > SEQUENCE_PLACES + RETIRE_SLACK)
      fail($sformatf("%0d draws accepted and not retired, above the %0d sequence-table places",
                     model.unretired_count(), SEQUENCE_PLACES));
  endfunction

  function automatic void drive_command(longint now);
    bit taken;

    if (!core_rst_n) begin
      // a command source in reset: junk for the first edges, then idle
      if (junk_in_reset && core_low_edges < 5) begin
        if (!cmd_presented) present_junk();
      end else begin
        cmd_presented = 0;
      end
    end else if (!cmd_presented && can_present(now)) begin
      cmd_current = cmd_queue.pop_front();
      cmd_presented = 1;
    end

    if (cmd_presented) begin
      cmd_valid = 1;
      cmd_type = cmd_current.beat_type;
      cmd_data = cmd_current.data;
    end else begin
      cmd_valid = 0;
      cmd_type = 8'(prng.range(0, 255));
      cmd_data = prng.wide();
    end

    taken = cmd_presented && cmd_ready === 1'b1;
    if (taken) begin
      cmd_presented = 0;
      if (core_rst_n && core_checks_on) accept_beat(now + 1);
    end
  endfunction

  // BATCH PORTS

  function automatic void finish_batch(int port, longint last_seen, longint at_edge);
    bit [127:0] descriptor;
    bit [15:0]  tag;
    dbc_batch   seen;
    dbc_batch   batch;
    bit         follows;
    int         state;
    string      problem;
    int         latency;
    bit         resource_lane;
    bit         draw_lane;

    descriptor = parse_descriptor[port];
    tag = parse_tag[port];
    follows = descriptor[112];

    // state of the batch from the beats or from the port's last state
    if (follows) begin
      state = model.find_state({parse_high[port], parse_low[port]}, descriptor[113]);
      if (state < 0)
        fail($sformatf("port %0d sent state beats of a state never received (flag %0d)", port, descriptor[113]));
      if (!model.state_beats_expected(port, state))
        fail($sformatf("port %0d resent state beats of its last state", port));
    end else begin
      state = model.port_state[port];
      if (state < 0)
        fail($sformatf("port %0d sent a batch without state beats before any state", port));
      else if (model.state_order_independent[state] != descriptor[113])
        fail($sformatf("port %0d left out state beats although the flag changed", port));
    end
    model.note_port_state(port, state);

    seen = new();
    seen.state = state;
    seen.order_independent = descriptor[113];
    seen.kind = descriptor[115:114];
    seen.first_index = descriptor[31:0];
    seen.index_count = int'(descriptor[47:32]);
    seen.index_end = descriptor[31:0] + 32'(descriptor[47:32]);
    seen.first_instance = descriptor[79:48];
    seen.instance_count = int'(descriptor[95:80]);
    seen.instance_end = descriptor[79:48] + 32'(descriptor[95:80]);

    batch = model.take_closed(seen);
    if (batch == null && model.exact) begin
      fail($sformatf("port %0d issued a batch the model has not closed: %s; %s", port,
                     seen.describe(), pending_text()));
      return;
    end
    if (batch == null) begin
      batch = model.decompose(seen);
      if (batch == null) begin
        fail($sformatf("port %0d issued a batch that no sequence of accepted draws makes: %s",
                       port, seen.describe()));
        return;
      end
    end
    batch.last_beat_cycle = last_seen;
    batch.state_beats = follows;
    if (batch.aged) aged_closes_seen++;

    // The resource lane takes the order-independent batches closed for
    // resources, and the draw lane everything else. An aged or exposed
    // order-independent batch that the model closed by another rule may
    // have gone by either lane, and so may every order-independent batch
    // once the model has given up exact prediction.
    resource_lane = batch.seen_closed && batch.order_independent;
    draw_lane = !batch.order_independent ||
                model.exact && !(batch.seen_closed || batch.aged || batch.exposed);
    if (!resource_lane && !draw_lane) unknown_lane++;

    // close order on one port, within the draw lane
    if (draw_lane && batch.close_serial >= 0) begin
      if (batch.close_serial < last_close_serial[port])
        fail($sformatf("port %0d issued close %0d after close %0d of the draw lane: %s", port, batch.close_serial,
                       last_close_serial[port], batch.describe()));
      last_close_serial[port] = batch.close_serial;
    end

    // the resource lane issues oldest first
    if (resource_lane) begin
      if (batch.draws[0].position < last_lane_position[port])
        fail($sformatf("port %0d issued a resource close opened by draw #%0d after one opened by draw #%0d: %s", port,
                       batch.draws[0].position, last_lane_position[port], batch.describe()));
      last_lane_position[port] = batch.draws[0].position;
    end

    // An order-dependent batch closes before any batch opened after it. A
    // batch of the resource lane may pass it.
    if (!batch.order_independent && batch.draws[0].position < max_open_position[port])
      fail($sformatf("port %0d issued order-dependent %s after a batch opened later", port,
                     batch.describe()));
    if (draw_lane && batch.draws[0].position > max_open_position[port])
      max_open_position[port] = batch.draws[0].position;

    problem = model.issue(batch, tag, port);
    if (problem != "") fail($sformatf("port %0d: %s", port, problem));

    // latency bound of batches closed by a draw
    if (draw_lane && batch.closer != null && bound_check && model.exact && batch.closer.accept_cycle >= bound_from) begin
      latency = int'(last_seen - batch.closer.accept_cycle);
      latency_batches++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_BOUND)
        miss_bound($sformatf("port %0d: last beat valid after edge %0d, %0d edges after the closing draw %06h at edge %0d (bound %0d): %s",
                             port, last_seen, latency, batch.closer.draw_id, batch.closer.accept_cycle,
                             LATENCY_BOUND, batch.describe()));
    end

    batches_seen[port]++;
    cpl_queue[port].push_back('{at_edge + longint'(prng.range(cpl_delay_min, cpl_delay_max)), tag, 0, 1});
  endfunction

  function automatic void miss_bound(string message);
    if (!count_misses) begin
      fail(message);
      return;
    end
    if (bound_misses == 0) first_bound_miss = message;
    bound_misses++;
  endfunction

  function automatic void miss_stall(string message);
    if (!count_misses) begin
      fail(message);
      return;
    end
    if (stall_misses == 0) first_stall_miss = message;
    stall_misses++;
  endfunction

  function automatic string pending_text();
    string text;
    text = $sformatf("%0d closed batches pending", model.closed.size());
    for (int i = 0; i < model.closed.size() && i < 4; i++)
      text = {text, "; ", model.closed[i].describe()};
    text = {text, $sformatf("; %0d open", model.open_count())};
    for (int i = 0; i < model.window.size() && i < 4; i++)
      text = {text, "; ", model.window[i].describe()};
    return text;
  endfunction

  // RESOURCES

  // The bench counts what the block may hold at most, because a resource
  // close is legal whenever the block may see a resource low. The model takes
  // a draw two edges ahead of the window, and it still counts what the block
  // frees for reports read ahead of ret_data. The block reads its counts
  // registered, so a batch is exposed when it was the model's oldest open
  // batch within LOW_MARGIN edges of a low count.
  function automatic void watch_resources(longint now);
    int numbers;
    int places;
    int payloads;
    int states;
    bit low;
    bit seen_state [int];

    if (model.window.size() > 0) oldest_recent.push_back(model.window[0]);
    while (oldest_recent.size() > LOW_MARGIN) void'(oldest_recent.pop_front());

    numbers = model.open_count() + model.closed.size();
    for (int n = 0; n < BATCH_NUMBERS; n++)
      if (model.number_used[n] && model.number_state[n] != NUMBER_FREE) numbers++;
    places = model.unretired_count();
    payloads = model.open_count() + model.closed.size();
    foreach (model.window[i]) seen_state[model.window[i].state] = 1;
    foreach (model.closed[i]) seen_state[model.closed[i].state] = 1;
    if (model.current_state >= 0) seen_state[model.current_state] = 1;
    states = seen_state.num();

    low = BATCH_NUMBERS - numbers < 64 || SEQUENCE_PLACES - places < 64 || PAYLOAD_SLOTS - payloads < 16 ||
          STATE_SLOTS - states < 16;

    if (resource_watch) begin
      if (numbers > peak_numbers) peak_numbers = numbers;
      if (places > peak_places) peak_places = places;
      if (low && first_low == "")
        first_low = $sformatf("after edge %0d, %0d batch numbers, %0d sequence places, %0d payload slots and %0d state slots in use",
                              now, numbers, places, payloads, states);
    end

    if (low) begin
      if (now > low_until) foreach (oldest_recent[i]) expose(oldest_recent[i]);
      low_until = now + LOW_MARGIN;
    end
    if (now <= low_until && model.window.size() > 0) expose(model.window[0]);
  endfunction

  function automatic void expose(dbc_batch batch);
    if (batch.exposed) return;
    batch.exposed = 1;
    exposed_count++;
  endfunction

  // A batch that the model holds open may leave by a resource close when it
  // is aged, or when it was exposed to a low resource. Resource closes take
  // the oldest open batch, so any older batch still open in the model was
  // closed ahead of it and waits in the resource lane or a port queue.
  function automatic void resource_descriptor(int port, bit [127:0] data);
    dbc_batch seen;
    dbc_batch entry;
    dbc_batch older;
    int       rank;
    seen = new();
    seen.order_independent = data[113];
    seen.kind = data[115:114];
    seen.first_index = data[31:0];
    seen.index_count = int'(data[47:32]);
    seen.first_instance = data[79:48];
    seen.instance_count = int'(data[95:80]);
    rank = model.find_resource_close(seen);
    if (rank < 0) rank = model.rewind_to_close(seen);
    if (rank < 0) return;
    entry = model.window[rank];
    if (!entry.aged && !entry.exposed) begin
      fail($sformatf("port %0d issued open batch %s, which is not aged and was not the oldest open batch while a resource was below its threshold",
                     port, entry.describe()));
      return;
    end
    for (int i = 0; i < rank; i++) begin
      older = model.window[i];
      if (!older.order_independent || !(older.aged || older.exposed)) begin
        fail($sformatf("port %0d: a resource close took %s with %0d older batches open, among them %s", port,
                       entry.describe(), rank, older.describe()));
        return;
      end
    end
    if (rank > aged_rank_max) aged_rank_max = rank;
    for (int i = 0; i <= rank; i++) if (!model.window[i].aged) resource_closes_seen++;
    void'(model.take_resource_close(rank));
    if (model.replay_problem != "")
      fail($sformatf("port %0d: resource close of %s found late, but %s", port, entry.describe(), model.replay_problem));
  endfunction

  function automatic void port_beat(int port, bit [127:0] data, bit [15:0] tag,
                                    longint seen, longint at_edge);
    if (trace && !finished) $display("TRACE %0d port %0d beat %032h tag %04h valid since %0d", at_edge, port, data, tag, seen);
    case (parse_stage[port])
      0: begin
        if (data[127:116] != 0)
          fail($sformatf("port %0d descriptor has bits [127:116] = %03h", port, data[127:116]));
        if (data[111:96] != tag)
          fail($sformatf("port %0d descriptor tag %04h differs from bat_tag %04h", port, data[111:96], tag));
        if (int'(tag[9:8]) != port)
          fail($sformatf("port %0d tag %04h names port %0d", port, tag, tag[9:8]));
        if (data[115:114] == 2'd3)
          fail($sformatf("port %0d descriptor has merge kind 3", port));
        if (data[115:114] == KIND_INDEX && (data[47:32] > MAX_MERGED_COUNT))
          fail($sformatf("port %0d index merge of %0d above 4,096", port, data[47:32]));
        if (data[115:114] == KIND_INSTANCE && (data[95:80] > MAX_MERGED_COUNT))
          fail($sformatf("port %0d instance merge of %0d above 4,096", port, data[95:80]));
        if (model.exact) resource_descriptor(port, data);
        parse_descriptor[port] = data;
        parse_tag[port] = tag;
        outstanding[port]++;
        if (outstanding[port] > credit_check[port])
          fail($sformatf("port %0d has %0d batches outstanding, credit limit %0d", port,
                         outstanding[port], credit_check[port]));
        if (data[112]) parse_stage[port] = 1;
        else finish_batch(port, seen, at_edge);
      end
      1: begin
        if (tag != parse_tag[port])
          fail($sformatf("port %0d tag changed from %04h to %04h within a batch", port, parse_tag[port], tag));
        parse_low[port] = data;
        parse_stage[port] = 2;
      end
      default: begin
        if (tag != parse_tag[port])
          fail($sformatf("port %0d tag changed from %04h to %04h within a batch", port, parse_tag[port], tag));
        parse_high[port] = data;
        parse_stage[port] = 0;
        finish_batch(port, seen, at_edge);
      end
    endcase
  endfunction

  function automatic bit pattern(int mode, int percent);
    case (mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      default: return prng.chance(percent, 100);
    endcase
  endfunction

  function automatic void watch_ports(longint now, bit active);
    bit transfer;
    for (int port = 0; port < 4; port++) begin
      if (active && bat_valid[port] === 1'b1) begin
        if ($isunknown(bat_data[port]) || $isunknown(bat_tag[port]))
          fail($sformatf("port %0d beat has unknown bits", port));
        if (port_holding[port]) begin
          if (bat_data[port] != hold_data[port] || bat_tag[port] != hold_tag[port])
            fail($sformatf("port %0d beat changed while bat%0d_ready was 0", port, port));
        end else begin
          beat_seen_edge[port] = now;
        end
      end else if (active && port_holding[port]) begin
        fail($sformatf("port %0d valid fell without a transfer", port));
      end
      bat_ready[port] = pattern(ready_mode[port], ready_percent[port]);
      transfer = active && bat_valid[port] === 1'b1 && bat_ready[port];
      port_holding[port] = active && bat_valid[port] === 1'b1 && !bat_ready[port];
      hold_data[port] = bat_data[port];
      hold_tag[port] = bat_tag[port];
      if (transfer) begin
        last_progress_edge = now;
        port_beat(port, bat_data[port], bat_tag[port], beat_seen_edge[port], now + 1);
      end
    end
  endfunction

  // COMPLETIONS

  function automatic void drive_completions(longint now, bit active);
    int       chosen;
    dbc_batch batch;
    for (int port = 0; port < 4; port++) begin
      cpl_valid[port] = 0;
      cpl_tag[port] = 16'(prng.range(0, 65535));
      if (!active) continue;
      chosen = -1;
      foreach (cpl_queue[port][i]) begin
        if (cpl_hold[port] && !cpl_queue[port][i].injected) continue;
        if (cpl_queue[port][i].due <= now + 1 &&
            (chosen < 0 || cpl_queue[port][i].due < cpl_queue[port][chosen].due)) chosen = i;
      end
      if (chosen < 0 && stray_flood) begin
        cpl_valid[port] = 1;
        if (model.completion(port, cpl_tag[port], now + 1) != null)
          fail($sformatf("bench: flood completion %04h matched a batch", cpl_tag[port]));
        continue;
      end
      if (chosen < 0) continue;
      cpl_valid[port] = 1;
      if (trace && !finished) $display("TRACE %0d completion port %0d tag %04h", now + 1, port, cpl_queue[port][chosen].tag);
      cpl_tag[port] = cpl_queue[port][chosen].tag;
      batch = model.completion(port, cpl_queue[port][chosen].tag, now + 1);
      if ((batch != null) != cpl_queue[port][chosen].expect_valid)
        fail($sformatf("bench: completion %04h on port %0d expected %s", cpl_tag[port], port,
                       cpl_queue[port][chosen].expect_valid ? "valid" : "stray"));
      if (batch != null) outstanding[port]--;
      cpl_queue[port].delete(chosen);
      last_progress_edge = now;
    end
  endfunction

  function automatic void inject_completion(int port, bit [15:0] tag, bit expect_valid);
    cpl_queue[port].push_front('{0, tag, 1, expect_valid});
  endfunction

  // RETIRE

  function automatic void watch_retire(longint now, bit active);
    dbc_draw draw;
    longint  due;
    if (active && ret_valid === 1'b1) begin
      if ($isunknown(ret_data)) fail("ret_data has unknown bits");
      if (ret_holding) begin
        if (ret_data != ret_hold_data) fail("ret_data changed while ret_ready was 0");
      end else begin
        draw = model.next_retire();
        if (draw == null)
          fail($sformatf("retire report %06h with no draw left to retire", ret_data));
        else if (ret_data != draw.draw_id)
          fail($sformatf("retire report %06h, expected %06h (%s)", ret_data, draw.draw_id, draw.describe()));
        else if (draw.batch == null)
          fail($sformatf("retire report %06h before its batch was issued", ret_data));
        else if (!draw.batch.completed)
          fail($sformatf("retire report %06h before its batch completed", ret_data));
        else if (now < draw.batch.complete_cycle + 2)
          fail($sformatf("retire report %06h valid %0d edges after its completion", ret_data,
                         now - draw.batch.complete_cycle));
      end
    end else if (active && ret_holding) begin
      fail("ret_valid fell without a transfer");
    end
    // a completed head draw is reported within RETIRE_LIMIT edges while ret_ready stays 1
    if (active && ret_valid !== 1'b1) begin
      draw = model.next_retire();
      if (draw != null) begin
        if (draw.batch != null) begin
          if (draw.batch.completed) begin
            due = draw.batch.complete_cycle + 2;
            if (last_report_edge + 1 > due) due = last_report_edge + 1;
            if (ret_high_since > due) due = ret_high_since;
            if (now > due + RETIRE_LIMIT)
              fail($sformatf("no retire report %0d edges after draw %06h could retire", now - due,
                             draw.draw_id));
          end
        end
      end
    end

    ret_ready = pattern(ret_mode, ret_percent);
    if (!ret_ready || !active) ret_high_since = now + 1;
    ret_holding = active && ret_valid === 1'b1 && !ret_ready;
    ret_hold_data = ret_data;
    if (active && ret_valid === 1'b1 && ret_ready) begin
      if (trace && !finished) $display("TRACE %0d retire %06h", now + 1, ret_data);
      last_report_edge = now + 1;
      if (model.next_retire() != null) model.retire(model.next_retire());
      reports++;
      last_progress_edge = now;
    end
  endfunction

  // CORE CYCLE

  // Every decision is taken at the falling edge for the next rising edge, so
  // nothing the bench drives can race the design's flops.
  always @(negedge core_clk) begin
    if (bench_running && !finished) core_cycle(core_edges);
  end

  function automatic bit core_quiet_required();
    if (!core_rst_n) return core_low_edges >= 3;
    return core_reset_seen && core_high_edges <= 2;
  endfunction

  function automatic void core_cycle(longint now);
    bit active;

    // outputs in reset
    if (core_quiet_required() && (cmd_ready !== 1'b0 || bat_valid !== 4'b0000 || ret_valid !== 1'b0))
      fail($sformatf("output valid during core reset (cmd_ready %b, bat_valid %b, ret_valid %b)",
                     cmd_ready, bat_valid, ret_valid));
    if (!core_checks_on && core_rst_n && core_reset_seen && core_high_edges > 3) core_checks_on = 1;

    active = core_checks_on && core_rst_n && core_high_edges > 2;
    if (active && ($isunknown(cmd_ready) || $isunknown(bat_valid) || $isunknown(ret_valid) ||
                   $isunknown(reg_ack)))
      fail("control output unknown after reset");

    if (trace && !finished && cmd_ready !== cmd_ready_last)
      $display("TRACE %0d cmd_ready %b after edge %0d", now + 1, cmd_ready, now);
    cmd_ready_last = cmd_ready;
    if (core_checks_on && core_rst_n) idle_timeout(now);
    drive_command(now);
    watch_ports(now, active);
    watch_retire(now, active);
    drive_completions(now, active);

    if (!active) begin
      cmd_ready_seen = 0;
      stall_run = 0;
      return;
    end

    if (ready_log) ready_after[now] = cmd_ready === 1'b1;

    // stall cycles of a measured stream, a beat offered and refused
    if (stream_on && cmd_valid && cmd_ready !== 1'b1 && !flush_drain && !timeout_drain) begin
      if (stream_run == 0) begin
        stream_stalls++;
        if (stream_first_stall < 0) stream_first_stall = now;
      end
      stream_run++;
      stream_stall_cycles++;
    end else if (stream_run > 0) begin
      if (stream_run > stream_run_longest) stream_run_longest = stream_run;
      if (stream_run_shortest == 0 || stream_run < stream_run_shortest) stream_run_shortest = stream_run;
      stream_run = 0;
    end

    watch_resources(now);

    // cmd_ready stays 0 from the edge that takes a FLUSH with work behind it
    if (last_beat_flush && flush_had_work && last_accept_edge == now && cmd_ready === 1'b1)
      fail("cmd_ready still 1 after a FLUSH was accepted with batches to drain");

    // stalls outside FLUSH and timeout drains
    if (cmd_ready === 1'b1) begin
      cmd_ready_seen = 1;
      stall_run = 0;
      if (last_beat_flush && now >= last_accept_edge) flush_drained = 1;
    end else if (cmd_ready_seen) begin
      stall_run++;
      if (stall_run > stall_run_max) stall_run_max = stall_run;
      if (stall_check && !flush_drain && !timeout_drain && !timeout_maybe &&
          !(!model.exact && applied_timeout != 0 && now - last_timer_edge >= applied_timeout))
        miss_stall($sformatf("cmd_ready 0 after edge %0d, outside a FLUSH or timeout drain with every port ready (%0d open, %0d closed and waiting in the model)",
                             now, model.open_count(), model.closed.size()));
    end

    if (now - last_progress_edge > PROGRESS_LIMIT && work_pending())
      fatal($sformatf("no progress for %0d edges; %s", PROGRESS_LIMIT, pending_text()));
  endfunction

  // IDLE TIMEOUT

  // With the last beat that restarts the timer taken at edge e, the timeout
  // is due at edge e+T. It is certain while a young batch is open. Aged
  // batches may have left already, and a draw that closed its own batch may
  // still be in the block, so with only those the timeout is left open.
  function automatic void idle_timeout(longint now);
    if (!model.exact || applied_timeout == 0 || config_uncertain) return;
    if (flush_drain || timeout_drain || now - last_timer_edge != applied_timeout) return;
    if (model.young_count() > 0) begin
      if (cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready %b after edge %0d, %0d edges after the last beat with %0d batches open and CONFIG.idle_timeout %0d",
                       cmd_ready, now, applied_timeout, model.open_count(), applied_timeout));
      timeout_edge = now;
      timeout_backlog = model.closed.size();
      timeout_open = model.open_count();
      model.close_all(CLOSE_TIMEOUT);
      timeout_drain = 1;
      timeouts_predicted++;
    end else if (model.open_count() > 0 || now - last_draw_edge <= 2 || stall_run > 0) begin
      timeout_maybe = 1;
    end
  endfunction

  function automatic bit completions_pending();
    for (int port = 0; port < 4; port++) if (cpl_queue[port].size() > 0) return 1;
    return 0;
  endfunction

  function automatic bit ports_idle();
    for (int port = 0; port < 4; port++) if (parse_stage[port] != 0 || bat_valid[port] === 1'b1) return 0;
    return 1;
  endfunction

  function automatic bit work_pending();
    if (cmd_queue.size() > 0 || cmd_presented || model.closed.size() > 0 || completions_pending()) return 1;
    if (model.next_retire() == null) return 0;
    return model.next_retire().batch != null;
  endfunction

  // CORE AND CFG RESETS

  // Front ends, the command source and the model are reset with the core.
  function automatic void core_reset_bench();
    model.reset();
    model.retire_slack = RETIRE_SLACK;
    planner.reset();
    planner_beats = 0;
    cmd_queue.delete();
    cmd_presented = 0;
    for (int port = 0; port < 4; port++) begin
      cpl_queue[port].delete();
      outstanding[port] = 0;
      credit_check[port] = 64;
      parse_stage[port] = 0;
      port_holding[port] = 0;
      last_close_serial[port] = -1;
      max_open_position[port] = -1;
    end
    ret_holding = 0;
    applied_timeout = 64;
    flush_drain = 0;
    timeout_drain = 0;
    timeout_maybe = 0;
    last_lane_position = '{default: -1};
    oldest_recent.delete();
    aged_recent.delete();
    last_beat_flush = 0;
    flush_drained = 0;
    last_accept_edge = core_edges;
    last_timer_edge = core_edges;
    last_progress_edge = core_edges;
  endfunction

  // The command source queues its first beats after the reset before release.
  task automatic core_reset(real low_ns);
    core_rst_n = 0;
    core_reset_bench();
    gen_mode = GEN_OFF;
    gen_remaining = 0;
    queue_after_reset();
    #(low_ns);
    core_rst_n = 1;
  endtask

  task automatic cfg_reset(int low_edges);
    cfg_rst_n = 0;
    config_value = CONFIG_RESET;
    credit_value = CREDIT_RESET;
    #(low_edges * cfg_period);
    cfg_rst_n = 1;
  endtask

  // REGISTER MASTER

  // reg_ack outside a request and during the register reset
  always @(negedge cfg_clk) begin
    if (bench_running && !finished && cfg_reset_seen) begin
      if (((!cfg_rst_n && cfg_low_edges >= 3) || (cfg_rst_n && cfg_high_edges <= 2)) && reg_ack !== 1'b0)
        fail("reg_ack high during the register reset");
      if (cfg_rst_n && cfg_high_edges > 2 && !reg_busy && reg_ack !== 1'b0)
        fail("reg_ack high with no request");
    end
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    int waited;

    done = 0;
    rdata = 0;

    // start in the cycle after reg_ack was seen at 0
    forever begin
      @(negedge cfg_clk);
      if (cfg_rst_n && reg_ack === 1'b0 && reg_low_seen_at == cfg_edges - 1) break;
      if (reg_ack === 1'b0) reg_low_seen_at = cfg_edges;
    end

    reg_busy = 1;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_accesses++;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n && !reg_hold_through_reset) begin
        reg_req = 0;
        reg_we = 1'(prng.range(0, 1));
        while (!cfg_rst_n) @(negedge cfg_clk);
        reg_busy = 0;
        return;
      end
      if (cfg_rst_n && reg_ack === 1'b1) break;
      if (waited > REG_LIMIT) fatal($sformatf("register access to %02h not acknowledged", address));
    end
    rdata = reg_rdata;
    if ($isunknown(reg_rdata) && !write) fail($sformatf("read of %02h returned unknown bits", address));

    reg_req = 0;
    reg_we = 1'(prng.range(0, 1));
    reg_addr = 8'(prng.range(0, 255));
    reg_wdata = prng.word();
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (reg_ack === 1'b0) break;
      if (waited > REG_LIMIT) fatal($sformatf("reg_ack of %02h never fell", address));
    end
    reg_low_seen_at = cfg_edges;
    reg_busy = 0;
    done = 1;
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    bit done;
    reg_access(0, address, 0, value, done);
    if (!done) fail($sformatf("read of %02h abandoned", address));
  endtask

  // Lowering a credit limit is checked exactly only when nothing is in flight.
  task automatic reg_write(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit        done;
    int        limit;
    bit        lowered;
    bit        config_write;

    config_write = address == REG_CONFIG || address == REG_CREDIT;
    lowered = 0;
    if (address == REG_CREDIT) begin
      for (int port = 0; port < 4; port++) begin
        limit = int'(value[8 * port +: 7]);
        if (limit > 64) limit = 64;
        if (limit < credit_check[port]) lowered = 1;
        else credit_check[port] = limit;
      end
      if (lowered && !pipeline_empty())
        fail("bench: credit lowered with batches in flight");
    end
    if (address == REG_CONFIG) begin
      if (model.exact && model.open_count() > 0)
        fail("bench: CONFIG written with batches open");
      config_uncertain = 1;
    end

    reg_access(1, address, value, ignored, done);
    if (!done) fail($sformatf("write of %02h abandoned", address));

    if (address == REG_CONFIG) begin
      config_value = {16'h0000, value[15:0]};
      applied_timeout = int'(value[15:0]);
      config_uncertain = 0;
    end
    if (address == REG_CREDIT) begin
      credit_value = value & 32'h7F7F_7F7F;
      for (int port = 0; port < 4; port++) begin
        limit = int'(value[8 * port +: 7]);
        credit_check[port] = limit > 64 ? 64 : limit;
      end
    end
    if (address == REG_STATUS) model.clear_status(value[3:0]);
  endtask

  // A credit limit lowered in mid-traffic never recalls a batch, and batches
  // issued before the write took effect may still leave after it, so the
  // check keeps the old limit of every lowered port.
  task automatic credit_write_live(input bit [31:0] value);
    bit [31:0] ignored;
    bit        done;
    int        limit;

    reg_access(1, REG_CREDIT, value, ignored, done);
    if (!done) fail("write of CREDIT abandoned");
    credit_value = value & 32'h7F7F_7F7F;
    for (int port = 0; port < 4; port++) begin
      limit = int'(value[8 * port +: 7]);
      if (limit > 64) limit = 64;
      if (limit > credit_check[port]) credit_check[port] = limit;
    end
  endtask

  task automatic expect_reg(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // WAITS

  task automatic edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (cmd_queue.size() > 0 || cmd_presented || (gen_mode == GEN_RUN && gen_remaining > 0)) begin
      @(negedge core_clk);
      if (++waited > limit) fatal($sformatf("commands not accepted within %0d edges", limit));
    end
    edges(2);
  endtask

  function automatic bit retire_caught_up();
    dbc_draw draw;
    draw = model.next_retire();
    if (draw == null) return 1;
    if (draw.batch == null) return 1;
    return draw.batch.port < 0;
  endfunction

  // every closed batch issued, completed and retired
  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    wait_sent();
    forever begin
      @(negedge core_clk);
      if ((!model.exact || model.closed.size() == 0 && model.aged_count() == 0) && ports_idle() && !completions_pending() &&
          retire_caught_up() && ret_valid !== 1'b1 && (!last_beat_flush || flush_drained)) break;
      if (++waited > limit) fatal($sformatf("no quiet point within %0d edges; %s", limit, pending_text()));
    end
  endtask

  // FLUSH, then every draw retired
  task automatic drain(int limit = 20000);
    int waited;
    gen_mode = GEN_OFF;
    gen_remaining = 0;
    wait_sent();
    queue_flush();
    wait_sent();
    waited = 0;
    while (!(flush_drained && ports_idle() && !completions_pending() && model.unretired_count() == 0 &&
             model.closed.size() == 0 && model.unassigned.size() == 0 && ret_valid !== 1'b1)) begin
      @(negedge core_clk);
      if (++waited > limit)
        fatal($sformatf("drain incomplete after %0d edges: %0d draws not retired; %s", limit,
                       model.unretired_count(), pending_text()));
    end
    edges(4);
  endtask

  // all counters and STATUS against the model, at a quiet point only
  task automatic check_counters(string what);
    expect_reg(REG_STATUS, {28'h0, model.status}, what);
    expect_reg(REG_UNKNOWN, model.unknown_count, what);
    expect_reg(REG_STRAY, model.stray_count, what);
    expect_reg(REG_NOSTATE, model.nostate_count, what);
    expect_reg(REG_DRAWS, model.draw_count, what);
    expect_reg(REG_BATCHES, model.batch_count, what);
    if (model.exact) expect_reg(REG_OPEN, model.open_count(), what);
  endtask

  task automatic all_ready();
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = READY_HIGH;
      cpl_hold[port] = 0;
    end
    ret_mode = READY_HIGH;
  endtask

  task automatic set_generator(int state_percent, int oi_percent, int abut_percent);
    gen_state_percent = state_percent;
    gen_oi_percent = oi_percent;
    gen_abut_percent = abut_percent;
  endtask

  task automatic run_generator(longint packets);
    gen_remaining = packets;
    gen_mode = GEN_RUN;
    wait_sent(int'(packets) * 40 + 20000);
    gen_mode = GEN_OFF;
  endtask

  // START

  task automatic start_run();
    bit [31:0] value;
    core_rst_n = 0;
    cfg_rst_n = 0;
    bench_running = 1;
    #(40 * core_period);
    cfg_rst_n = 1;
    #(3.7 * core_period);
    core_rst_n = 1;
    edges(6);
    reg_read(REG_PARAM, value);
    window_depth = int'(value[7:0]);
    if (value != expected_depth)
      fail($sformatf("PARAM reads %08h, expected window depth %0d", value, expected_depth));
    model.window_depth = window_depth;
    planner.window_depth = window_depth;
    note($sformatf("test %s, seed %0d, window depth %0d, core period %0.3f ns", test_name, seed,
                   window_depth, core_period));
  endtask

  task automatic finish_run();
    all_ready();
    drain();
    check_counters("end of run");
    edges(20);
    if (bat_valid !== 4'b0000 || ret_valid !== 1'b0) fail("output valid after the final drain");
    note($sformatf("%0d beats, %0d draws, %0d batches (ports %0d %0d %0d %0d), %0d retire reports, %0d register accesses",
                   beats_accepted, model.draw_count, model.batch_count, batches_seen[0], batches_seen[1],
                   batches_seen[2], batches_seen[3], reports, reg_accesses));
    note($sformatf("largest latency %0d over %0d batches closed by draws, longest stall %0d edges",
                   latency_max, latency_batches, stall_run_max));
    note($sformatf("%0d aged batches issued, %0d resource closes of young batches with a resource low, %0d batches exposed to a low resource, %0d issued by a lane the bench cannot tell, at most %0d older batches taken with a resource close, %0d idle timeouts predicted",
                   aged_closes_seen, resource_closes_seen, exposed_count, unknown_lane, aged_rank_max, timeouts_predicted));
    if (finished) return;
    finished = 1;
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors, the first: %s", test_name, error_count, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask


  // TEST HELPERS

  function automatic bit [31:0] base();
    return prng.word() & 32'h7FFF_FFFF;
  endfunction

  function automatic bit pipeline_empty();
    return ports_idle() && !cmd_presented && cmd_queue.size() == 0 &&
           (flush_drained || model.draws.size() == 0 && model.closed.size() == 0);
  endfunction

  // FLUSH and wait until every port has drained
  task automatic quiesce();
    int waited;
    gen_mode = GEN_OFF;
    gen_remaining = 0;
    wait_sent();
    queue_flush();
    wait_sent();
    waited = 0;
    while (!(flush_drained && ports_idle())) begin
      @(negedge core_clk);
      if (++waited > 20000) fatal($sformatf("FLUSH drain incomplete; %s", pending_text()));
    end
  endtask

  task automatic wait_retired(int limit, string what);
    int waited;
    waited = 0;
    while (model.unretired_count() > 0) begin
      @(negedge core_clk);
      if (++waited > limit)
        fatal($sformatf("%s: %0d draws not retired after %0d edges; %s", what, model.unretired_count(),
                       limit, pending_text()));
    end
  endtask

  task automatic workload_mix();
    set_generator(25, 20, 50);
    gen_nofit_percent = 4;
    gen_fill_percent = 4;
    gen_zero_percent = 0;
    gen_big_percent = 4;
    gen_wrap_percent = 2;
    gen_revisit_percent = 10;
    gen_pool_size = 0;
    gen_flush_permille = 0;
    gen_unknown_percent = 0;
    gen_gap_percent = 0;
    gen_age_limit = 150;
  endtask

  // Beats that a core reset must leave no trace of come first: a draw that
  // must be dropped for lack of a state, then ordinary traffic.
  function automatic void queue_after_reset();
    void'(queue_draw(base(), 16'(prng.range(1, 100)), base(), 1));
    queue_state(new_block(), prng.chance(1, 3));
    repeat (4) generate_draw();
  endfunction

  // SUSTAINED WORKLOAD

  task automatic test_workload();
    longint rate;
    all_ready();
    bound_check = 1;
    stall_check = 1;
    cpl_delay_min = 8;
    cpl_delay_max = 40;
    workload_mix();

    gen_remaining = 5000;
    gen_mode = GEN_RUN;
    edges(300);
    measuring = 1;
    wait_sent(400000);
    measuring = 0;
    gen_mode = GEN_OFF;

    rate = measure_beats * 1000 / (measure_last_edge - measure_first_edge + 1);
    if (!finished) begin
      $display("FIGURE cmd_beats_per_kcycle %0d", rate);
      $display("FIGURE issue_latency_max %0d", latency_max);
    end
    note($sformatf("measured %0d beats over edges %0d to %0d", measure_beats, measure_first_edge,
                   measure_last_edge));
  endtask

  // MERGES

  task automatic test_merges();
    bit [31:0] a, b, c, d, e, f, g, h;
    bit [255:0] oi_block;
    bit [15:0] wide_counts[4] = '{16'd8192, 16'd8200, 16'd16390, 16'd65535};

    all_ready();
    bound_check = 1;
    stall_check = 1;
    reg_write(REG_CONFIG, 0);

    // index merges to exactly 4,096
    queue_state(new_block(), 0);
    a = base();
    b = base();
    void'(queue_draw(a, 1000, b, 3));
    void'(queue_draw(a + 1000, 1000, b, 3));
    void'(queue_draw(a + 2000, 1000, b, 3));
    void'(queue_draw(a + 3000, 1095, b, 3));
    void'(queue_draw(a + 4095, 1, b, 3));

    // instance merges to exactly 4,096
    a = base();
    b = base();
    void'(queue_draw(a, 7, b, 2048));
    void'(queue_draw(a, 7, b + 2048, 2047));
    void'(queue_draw(a, 7, b + 4095, 1));

    // cannot fit
    a = base();
    b = base();
    void'(queue_draw(a, 4000, b, 1));
    void'(queue_draw(a + 4000, 97, b, 1));
    void'(queue_draw(a + 4097, 1, b, 1));

    // opening draws of 4,096 and more stay open
    oi_block = new_block();
    queue_state(oi_block, 1);
    a = base();
    b = base();
    c = base();
    d = base();
    e = base();
    f = base();
    g = base();
    h = base();
    void'(queue_draw(a, 4096, b, 1));
    void'(queue_draw(c, 4096, d, 1));
    void'(queue_draw(e, 5000, f, 9));
    void'(queue_draw(g, 1, h, 4096));
    queue_state(new_block(), 0);
    repeat (20) void'(queue_draw(base(), 16'(prng.range(1, 50)), base(), 1));
    wait_sent();
    edges(40);
    expect_reg(REG_OPEN, model.open_count(), "large opening draws stay open");
    queue_state(oi_block, 1);
    void'(queue_draw(a + 4096, 0, b, 1));
    void'(queue_draw(c + 4096, 1, d, 1));
    void'(queue_draw(e + 5000, 0, f, 9));
    void'(queue_draw(g, 1, h + 4096, 0));

    // merge-kind lock, both ways
    queue_state(new_block(), 0);
    a = base();
    b = base();
    void'(queue_draw(a, 10, b, 1));
    void'(queue_draw(a + 10, 10, b, 1));
    void'(queue_draw(a, 20, b + 1, 1));
    c = base();
    d = base();
    void'(queue_draw(c, 5, d, 10));
    void'(queue_draw(c, 5, d + 10, 10));
    void'(queue_draw(c + 5, 5, d, 20));

    // zero counts
    a = base();
    b = base();
    void'(queue_draw(a, 0, b, 5));
    void'(queue_draw(a, 0, b, 5));
    void'(queue_draw(a, 7, b, 5));
    c = base();
    d = base();
    repeat (3) void'(queue_draw(c, 0, d, 0));
    e = base();
    f = base();
    void'(queue_draw(e, 5, f, 0));
    void'(queue_draw(e, 5, f, 0));
    void'(queue_draw(e, 5, f, 3));

    // ends wrap modulo 2^32
    b = base();
    void'(queue_draw(32'hFFFF_FFF0, 32, b, 1));
    void'(queue_draw(32'h0000_0010, 16, b, 1));
    a = base();
    void'(queue_draw(a, 3, 32'hFFFF_FFFE, 4));
    void'(queue_draw(a, 3, 32'h0000_0002, 4));
    void'(queue_draw(32'hFFFF_FFFF, 16'hFFFF, 32'hFFFF_FFFF, 16'hFFFF));
    void'(queue_draw(32'hFFFF_FFFE, 16'hFFFF, 32'hFFFF_FFFF, 16'hFFFF));

    queue_flush();
    wait_quiet();
    check_counters("after directed merges");

    // opening counts above 4,096 in the first entry of an empty window, then
    // an abutting draw that cannot fit on that axis
    queue_state(new_block(), 1);
    a = base();
    b = base();
    void'(queue_draw(a, 7, b, 5000));
    void'(queue_draw(a, 7, b + 5000, 10));
    queue_flush();
    c = base();
    d = base();
    void'(queue_draw(c, 5000, d, 3));
    void'(queue_draw(c + 5000, 10, d, 3));
    queue_flush();

    // Opening counts of 8,192 and more go in both state kinds, first into the
    // empty window and then behind a small batch. The abutting draw must not
    // join, also where the count modulo 8,192 is small.
    foreach (wide_counts[i]) begin
      queue_state(new_block(), i % 2);
      a = base();
      b = base();
      void'(queue_draw(a, 7, b, wide_counts[i]));
      void'(queue_draw(a, 7, b + wide_counts[i], 10));
      queue_flush();
      c = base();
      d = base();
      void'(queue_draw(c, wide_counts[i], d, 3));
      void'(queue_draw(c + wide_counts[i], 10, d, 3));
      queue_flush();

      e = base();
      f = base();
      void'(queue_draw(e, 1, f, 1));
      void'(queue_draw(a, 7, b, wide_counts[i]));
      void'(queue_draw(a, 7, b + wide_counts[i], 1));
      void'(queue_draw(c, wide_counts[i], d, 3));
      void'(queue_draw(c + wide_counts[i], 1, d, 3));
      queue_flush();
    end
    wait_quiet();

    // merge-heavy random traffic on the default timeout
    reg_write(REG_CONFIG, 64);
    set_generator(15, 30, 80);
    gen_nofit_percent = 15;
    gen_fill_percent = 20;
    gen_zero_percent = 5;
    gen_big_percent = 20;
    gen_wrap_percent = 10;
    gen_pool_size = 6;
    gen_revisit_percent = 0;
    gen_age_limit = 150;
    run_generator(2500);
  endtask

  // ORDER

  task automatic test_order();
    bit [31:0] p0, p1, p2, q, r0, r1, s, x, y, t, u;
    bit [255:0] block_a, block_b, block;
    int count;

    all_ready();
    bound_check = 1;
    stall_check = 1;
    reg_write(REG_CONFIG, 0);

    // order-independent draws join older entries
    block_a = new_block();
    queue_state(block_a, 1);
    p0 = base();
    p1 = base();
    p2 = base();
    q = base();
    void'(queue_draw(p0, 10, q, 1));
    void'(queue_draw(p1, 10, q, 1));
    void'(queue_draw(p2, 10, q, 1));
    void'(queue_draw(p0 + 10, 10, q, 1));
    void'(queue_draw(p1 + 10, 10, q, 1));
    void'(queue_draw(p2 + 10, 10, q, 1));

    // order-dependent draws join the youngest only
    block_b = new_block();
    queue_state(block_b, 0);
    r0 = base();
    r1 = base();
    s = base();
    void'(queue_draw(r0, 10, s, 1));
    void'(queue_draw(r1, 10, s, 1));
    void'(queue_draw(r0 + 10, 10, s, 1));
    void'(queue_draw(r0 + 20, 10, s, 1));

    // a join to an older entry opens nothing, so the youngest stays open
    queue_state(block_a, 1);
    void'(queue_draw(p0 + 20, 10, q, 1));
    queue_state(block_b, 0);
    void'(queue_draw(r0 + 30, 10, s, 1));
    queue_flush();

    // review R1: one draw closes a batch it cannot fit and the order-dependent youngest
    for (int i = 0; i < 8; i++) begin
      block_a = new_block();
      queue_state(block_a, 1);
      p0 = base();
      q = base();
      count = prng.range(3000, 4096);
      void'(queue_draw(p0, 16'(count), q, 1));
      queue_state(new_block(), 0);
      void'(queue_draw(base(), 16'(prng.range(1, 50)), base(), 1));
      queue_state(block_a, 1);
      void'(queue_draw(p0 + count, 16'(4096 - count + prng.range(1, 500)), q, 1));
    end

    // rule 2a closes the youngest abutted candidate, rule 1 joins the youngest that fits
    queue_state(new_block(), 1);
    x = base() + 1000;
    y = base();
    void'(queue_draw(x - 100, 100, y, 1));
    void'(queue_draw(x - 50, 50, y, 1));
    void'(queue_draw(x, 10, y, 1));
    void'(queue_draw(x + 10, 4090, y, 1));
    void'(queue_draw(x, 4000, y, 1));
    queue_flush();

    // a full window closes its oldest entry
    block_a = new_block();
    block_b = new_block();
    for (int i = 0; i < window_depth + 8; i++) begin
      if (i % 3 == 0) queue_state(i % 2 == 0 ? block_a : block_b, 1);
      void'(queue_draw(base(), 16'(prng.range(1, 200)), base(), 16'(prng.range(1, 8))));
    end
    queue_state(new_block(), 0);
    void'(queue_draw(base(), 5, base(), 1));
    queue_flush();

    // the same block with both flags is two states
    block = new_block();
    t = base();
    u = base();
    queue_state(block, 1);
    void'(queue_draw(t, 10, u, 1));
    queue_state(block, 0);
    void'(queue_draw(t + 10, 10, u, 1));
    queue_state(block, 1);
    void'(queue_draw(t + 10, 10, u, 1));
    queue_state(block, 0);
    void'(queue_draw(t + 20, 10, u, 1));
    queue_state(block, 0);
    void'(queue_draw(t + 30, 10, u, 1));
    queue_flush();
    wait_quiet();
    check_counters("after directed order cases");

    // random traffic from a small pool of states
    reg_write(REG_CONFIG, 64);
    set_generator(30, 40, 70);
    gen_nofit_percent = 10;
    gen_fill_percent = 5;
    gen_zero_percent = 2;
    gen_big_percent = 10;
    gen_wrap_percent = 3;
    gen_pool_size = 5;
    gen_age_limit = 150;
    run_generator(2500);
  endtask

  // FLUSH AND IDLE TIMEOUT

  task automatic lone_draw(int limit, string what);
    queue_state(new_block(), prng.chance(1, 2));
    void'(queue_draw(base(), 16'(prng.range(1, 4096)), base(), 16'(prng.range(1, 16))));
    wait_sent();
    wait_retired(limit, what);
  endtask

  task automatic test_flush();
    bit [31:0] a, b;

    all_ready();
    bound_check = 1;
    stall_check = 1;

    // review R7: a full window flushed, then draws A and B where B closes A
    for (int round = 0; round < 3; round++) begin
      queue_state(new_block(), 1);
      repeat (window_depth) void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 3));
      queue_flush();
      queue_state(new_block(), 0);
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 1));
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 1));
      if (round == 1) queue_flush();
    end
    queue_flush();

    // FLUSH in the cycle after a closing draw
    queue_state(new_block(), 0);
    void'(queue_draw(base(), 40, base(), 2));
    void'(queue_draw(base(), 40, base(), 2));
    queue_flush();

    // FLUSH of an empty window, twice in a row
    queue_flush();
    queue_flush();
    wait_quiet();

    // review R4: state reads after a FLUSH of new states, then two state packets at once
    repeat (12) begin
      queue_state(new_block(), 1);
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 2));
    end
    queue_flush();
    queue_state(new_block(), 0);
    queue_state(new_block(), 1);
    repeat (3) void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 2));
    queue_flush();
    wait_quiet();

    // review R3: STATE, one draw, silence until its report (default timeout)
    lone_draw(600, "lone draw on the default timeout");

    // timeouts set by CONFIG
    reg_write(REG_CONFIG, 20);
    lone_draw(400, "lone draw on a 20-at_edge timeout");
    reg_write(REG_CONFIG, 1);
    queue_state(new_block(), 0);
    a = base();
    b = base();
    void'(queue_draw(a, 10, b, 1));
    void'(queue_draw(a + 10, 10, b, 1));
    void'(queue_draw(a + 20, 10, b, 1));
    void'(queue_draw(base(), 10, base(), 1));
    wait_sent();
    wait_retired(400, "draws on a one-at_edge timeout");

    // timeout disabled and at its largest
    reg_write(REG_CONFIG, 0);
    queue_state(new_block(), 1);
    void'(queue_draw(base(), 100, base(), 1));
    wait_sent();
    edges(400);
    expect_reg(REG_OPEN, 1, "timeout disabled");
    queue_flush();
    wait_quiet();
    reg_write(REG_CONFIG, 32'h0000_FFFF);
    queue_state(new_block(), 0);
    void'(queue_draw(base(), 100, base(), 1));
    wait_sent();
    edges(300);
    expect_reg(REG_OPEN, 1, "largest timeout");
    queue_flush();
    wait_quiet();

    // random traffic with FLUSH beats and idle gaps on both sides of the timeout
    reg_write(REG_CONFIG, 64);
    set_generator(25, 30, 50);
    gen_flush_permille = 40;
    gen_gap_percent = 8;
    gen_gap_max = 160;
    gen_zero_percent = 2;
    gen_pool_size = 0;
    gen_age_limit = 150;
    run_generator(1500);
  endtask

  // BACK-PRESSURE AND CREDITS

  task automatic random_ready(int ret);
    ready_percent = '{30, 60, 85, 97};
    for (int port = 0; port < 4; port++) ready_mode[port] = READY_RANDOM;
    ret_mode = READY_RANDOM;
    ret_percent = ret;
  endtask

  task automatic test_backpressure();
    int waited;

    model.drop_to_invariants();
    bound_check = 0;
    stall_check = 0;
    cpl_delay_min = 8;
    cpl_delay_max = 80;
    set_generator(25, 25, 50);
    gen_nofit_percent = 5;
    gen_fill_percent = 5;
    gen_zero_percent = 0;
    gen_big_percent = 5;
    gen_wrap_percent = 3;
    gen_revisit_percent = 15;
    gen_age_limit = 0;

    // random ready on every port and on retire, one port stopped for a while
    random_ready(50);
    fork
      run_generator(1200);
      begin
        edges(400);
        ready_mode[1] = READY_LOW;
        edges(300);
        ready_mode[1] = READY_RANDOM;
      end
    join

    // lowered limits and a port with no credit, raised again in mid-traffic
    quiesce();
    reg_write(REG_CREDIT, 32'h0200_0301);
    expect_reg(REG_CREDIT, 32'h0200_0301, "lowered credit");
    run_generator(800);
    gen_remaining = 600;
    gen_mode = GEN_RUN;
    edges(150);
    reg_write(REG_CREDIT, 32'h0304_0502);
    edges(150);
    reg_write(REG_CREDIT, CREDIT_RESET);
    wait_sent();

    // credit exhaustion: completions held back
    for (int port = 0; port < 4; port++) cpl_hold[port] = 1;
    fork
      run_generator(500);
      begin
        edges(400);
        for (int port = 0; port < 4; port++) cpl_hold[port] = 0;
      end
    join

    // a limit above 64 acts as 64
    quiesce();
    all_ready();
    reg_write(REG_CREDIT, 32'h0000_007F);
    cpl_hold[0] = 1;
    queue_state(new_block(), 0);
    repeat (90) void'(queue_draw(base(), 16'(prng.range(1, 100)), base(), 1));
    queue_flush();
    waited = 0;
    while (outstanding[0] < 64) begin
      @(negedge core_clk);
      if (++waited > 5000) fatal($sformatf("credit 0x7F let only %0d batches out on port 0", outstanding[0]));
    end
    edges(200);
    cpl_hold[0] = 0;
    quiesce();
    reg_write(REG_CREDIT, CREDIT_RESET);

    // every port alone, its queue filled by a stopped front end
    for (int port = 0; port < 4; port++) begin
      quiesce();
      all_ready();
      reg_write(REG_CREDIT, 32'h40 << (8 * port));
      ready_mode[port] = READY_LOW;
      fork
        run_generator(300);
        begin
          // the port offers its first beat without waiting for ready
          edges(150);
          if (bat_valid[port] !== 1'b1)
            fail($sformatf("port %0d offered no beat in 150 edges of traffic with bat%0d_ready at 0", port, port));
          ready_mode[port] = READY_RANDOM;
          ready_percent[port] = 50;
          edges(100);
          ready_mode[port] = READY_LOW;
          edges(80);
          ready_mode[port] = READY_HIGH;
        end
      join
    end
    quiesce();
    reg_write(REG_CREDIT, CREDIT_RESET);

    // FLUSH beats under back-pressure
    random_ready(70);
    gen_flush_permille = 25;
    run_generator(800);
  endtask

  // COMPLETIONS AND ERRORS

  function automatic int live_number(int port);
    for (int n = 0; n < BATCH_NUMBERS; n++)
      if (model.number_used[n] && model.number_state[n] == NUMBER_ISSUED && model.number_batch[n].port == port)
        return n;
    return -1;
  endfunction

  function automatic bit unsent_completion(int port, bit [15:0] tag);
    foreach (cpl_queue[port][i]) begin
      if (cpl_queue[port][i].tag == tag && !cpl_queue[port][i].injected) begin
        cpl_queue[port].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // One completion of every batch number on every port, each with the
  // generation of the last issue of its number (63 for a number never taken),
  // while no batch is issued. Every one of them is stray.
  task automatic stray_sweep();
    bit [5:0] generation;
    for (int n = 0; n < BATCH_NUMBERS; n++) begin
      generation = model.number_used[n] ? model.number_generation[n] : 6'd63;
      for (int port = 0; port < 4; port++) cpl_queue[port].push_back('{0, {generation, 2'(port), 8'(n)}, 1, 0});
    end
    while (completions_pending()) @(negedge core_clk);
    edges(4);
  endtask

  task automatic test_errors();
    bit [255:0] block;
    bit [15:0]  tag;
    int         number;
    int         other;
    int         port;
    int         strays;

    all_ready();
    bound_check = 1;
    stall_check = 1;
    reg_write(REG_CONFIG, 0);

    // draws before any state, unknown codes
    repeat (3) void'(queue_draw(base(), 10, base(), 1));
    repeat (5) queue_unknown();
    wait_quiet();
    check_counters("before any state");

    // a STATE beat followed by beats of other codes
    block = new_block();
    push({3'b000, 1'b1, CODE_STATE}, block[127:0], 0);
    push({3'b000, 1'b0, CODE_DRAW}, block[255:128], 0);
    void'(queue_draw(base(), 10, base(), 1));
    push({3'b000, 1'b0, CODE_STATE}, block[255:128], 0);
    push({3'b000, 1'b0, CODE_FLUSH}, block[127:0], 0);
    void'(queue_draw(base(), 10, base(), 1));
    push({3'b000, 1'b1, CODE_STATE}, prng.wide(), 0);
    push({3'b010, 1'b1, 4'h9}, prng.wide(), 0);
    void'(queue_draw(base(), 10, base(), 1));
    queue_flush();
    wait_quiet();
    check_counters("after split packets");

    // STATUS bits clear on a written 1, counters stay
    reg_write(REG_STATUS, 32'h0000_0001);
    check_counters("after clearing unknown_type");
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_write(REG_STATUS, 32'hFFFF_FFF0);
    check_counters("after writes of zeros");
    reg_write(REG_STATUS, 32'h0000_000F);
    check_counters("after clearing every bit");

    // stray completions on every port in one cycle, nothing issued
    for (port = 0; port < 4; port++) inject_completion(port, 16'(prng.range(0, 65535)), 0);
    edges(8);
    check_counters("after four strays at once");

    // every batch number on every port with the generation that its first
    // issue will follow, before any batch was issued
    stray_sweep();
    check_counters("after a completion of every number before any issue");

    // duplicate, wrong-port and old-generation completions against live batches
    cpl_delay_min = 400;
    cpl_delay_max = 450;
    queue_state(new_block(), 0);
    repeat (24) void'(queue_draw(base(), 16'(prng.range(1, 100)), base(), 1));
    queue_flush();
    wait_sent();
    while (!(flush_drained && ports_idle())) @(negedge core_clk);
    strays = model.stray_count;
    for (port = 0; port < 4; port++) begin
      number = live_number(port);
      if (number < 0) continue;
      tag = model.number_batch[number].tag;
      other = (port + 1 + prng.range(0, 2)) % 4;
      inject_completion(other, tag, 0);
      inject_completion(other, {tag[15:10], 2'(other), tag[7:0]}, 0);
      inject_completion(port, {tag[15:10], 2'(other), tag[7:0]}, 0);
      inject_completion(port, {tag[15:10] - 6'd1, tag[9:0]}, 0);
      edges(2);
      // the valid one and a copy on another port in the same cycle
      if (!unsent_completion(port, tag)) fail("bench: completion of a live batch not found");
      inject_completion(port, tag, 1);
      inject_completion(other, tag, 0);
      edges(3);
      inject_completion(port, tag, 0);
      edges(3);
    end
    for (int n = 0; n < BATCH_NUMBERS; n++) begin
      if (!model.number_used[n]) begin
        inject_completion(1, {6'd0, 2'd1, 8'(n)}, 0);
        break;
      end
    end
    edges(4);
    note($sformatf("%0d stray completions injected against live batches", model.stray_count - strays));
    cpl_delay_min = 8;
    cpl_delay_max = 40;
    for (port = 0; port < 4; port++)
      foreach (cpl_queue[port][i]) cpl_queue[port][i].due = core_edges + 10;
    wait_quiet();
    check_counters("after stray completions");

    // a stray completion returns no credit
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CREDIT, 32'h0000_0001);
    cpl_hold[0] = 1;
    queue_state(new_block(), 0);
    void'(queue_draw(base(), 10, base(), 1));
    void'(queue_draw(base(), 10, base(), 1));
    queue_flush();
    wait_sent();
    while (live_number(0) < 0) @(negedge core_clk);
    number = live_number(0);
    tag = model.number_batch[number].tag;
    inject_completion(0, {tag[15:10] + 6'd1, tag[9:0]}, 0);
    inject_completion(1, tag, 0);
    edges(80);
    cpl_hold[0] = 0;
    wait_quiet();
    reg_write(REG_CREDIT, CREDIT_RESET);
    bound_check = 1;
    stall_check = 1;
    check_counters("after the credit case");

    // STRAY_COUNT saturates, four strays a cycle with nothing issued
    stray_flood = 1;
    edges((65535 - model.stray_count) / 4 + 20);
    stray_flood = 0;
    edges(4);
    if (model.stray_count != 65535) fail("bench: stray flood did not reach saturation");
    check_counters("after STRAY_COUNT saturated");

    // unknown beats mixed into random traffic
    reg_write(REG_CONFIG, 64);
    set_generator(25, 25, 50);
    gen_unknown_percent = 5;
    gen_age_limit = 150;
    run_generator(1200);
  endtask

  // RESOURCES

  task automatic od_stream(longint draws);
    queue_state(new_block(), 0);
    set_generator(0, 0, 0);
    gen_nofit_percent = 0;
    gen_fill_percent = 0;
    gen_big_percent = 0;
    gen_wrap_percent = 0;
    gen_zero_percent = 0;
    gen_unknown_percent = 0;
    gen_flush_permille = 0;
    gen_gap_percent = 0;
    gen_age_limit = 0;
    gen_pool_size = 0;
    run_generator(draws);
  endtask

  // Window model, first finding: a resource close beside a filling draw
  // would leave two records ahead of the double close that follows, so Y
  // would miss the bound. Batch numbers run low before Y opens, and a
  // resource close may then take the oldest batch in any cycle but those of
  // the filling draw and the double close. Eight older batches stand ahead of
  // X, A and E, so the closes that the block may make first cannot reach them.
  task automatic resource_double_close();
    bit [255:0] block_s;
    bit [31:0]  older_index [8];
    bit [31:0]  older_instance;
    bit [31:0]  a_index;
    bit [31:0]  e_index;
    bit [31:0]  first_instance;
    int         first_serial;
    int         rewinds_before;
    int         free_numbers;
    int         latency;
    int         e_position;
    int         y_position;
    int         fill_position;
    int         abut_position;
    int         position [3];
    close_cause_t cause [3];
    string      name [3];
    string      closing [3];
    string      latencies;
    dbc_batch   batch;

    all_ready();
    bound_check = 1;
    stall_check = 0;
    reg_write(REG_CONFIG, 0);
    resource_closes_seen = 0;
    first_serial = model.open_serial;
    rewinds_before = model.rewinds;
    if (model.unretired_count() != 0 || model.open_count() != 0)
      fail("bench: batch numbers in use before the double-close case");

    // Order-dependent batches that cannot retire. A opens as batch 196. The
    // block, which frees the numbers of up to four reports read ahead of
    // ret_data, counts 193 in use from between older_index[5] and E on, and
    // the bench's count is never below the block's.
    ret_mode = READY_LOW;
    queue_state(new_block(), 0);
    repeat (BATCH_NUMBERS - 60 - $size(older_index) - 2) void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 1));

    // older batches, X, A and E, all of S
    block_s = new_block();
    queue_state(block_s, 1);
    older_instance = base();
    foreach (older_index[i]) begin
      older_index[i] = base();
      void'(queue_draw(older_index[i], 10, older_instance, 2));
    end
    void'(queue_draw(base(), 100, base(), 2));
    a_index = base();
    e_index = base();
    first_instance = base();
    void'(queue_draw(a_index, 1000, first_instance, 3));
    void'(queue_draw(e_index, 3000, first_instance, 3));
    e_position = planner.draws.size() - 1;

    // Y of T, a state that no port has sent
    queue_state(new_block(), 0);
    void'(queue_draw(base(), 50, base(), 1));
    y_position = planner.draws.size() - 1;

    // A filled to 4,096, then a draw that abuts E and does not fit
    queue_state(block_s, 1);
    void'(queue_draw(a_index + 1000, 3096, first_instance, 3));
    fill_position = planner.draws.size() - 1;
    void'(queue_draw(e_index + 3000, 2000, first_instance, 3));
    abut_position = planner.draws.size() - 1;

    // Draws that abut the older batches. Each joins its batch or, where a
    // resource close took the batch first, opens one of its own.
    foreach (older_index[i]) void'(queue_draw(older_index[i] + 10, 5, older_instance, 2));
    wait_sent();
    edges(40);

    batch = model.draws[y_position].batch;
    free_numbers = BATCH_NUMBERS;
    if (batch != null) free_numbers = BATCH_NUMBERS - (batch.serial - first_serial + 1);
    if (free_numbers >= 64)
      fail($sformatf("bench: %0d batch numbers free at the filling draw, not below 64", free_numbers));
    if (resource_closes_seen == 0)
      fail($sformatf("no resource close with %0d batch numbers free", free_numbers));

    // A by its filling draw, then E and Y by the draw that abuts E
    name = '{"A", "E", "Y"};
    position = '{fill_position, e_position, y_position};
    cause = '{CLOSE_FULL, CLOSE_NO_FIT, CLOSE_ORDER};
    closing = '{"its filling draw", "the draw that abuts E", "the draw that abuts E"};
    latencies = "";
    for (int i = 0; i < 3; i++) begin
      batch = model.draws[position[i]].batch;
      if (batch == null || batch.port < 0) begin
        fail($sformatf("batch %s was not issued", name[i]));
        continue;
      end
      if (batch.cause != cause[i] || batch.closer == null ||
          batch.closer.position != (i == 0 ? fill_position : abut_position)) begin
        fail($sformatf("batch %s was not closed by %s: %s", name[i], closing[i], batch.describe()));
        continue;
      end
      latency = int'(batch.last_beat_cycle - batch.closer.accept_cycle);
      latencies = {latencies, $sformatf(" %s %0d", name[i], latency)};
      if (latency > LATENCY_BOUND)
        fail($sformatf("batch %s: last beat valid %0d edges after its closing draw (bound %0d) with %0d batch numbers free",
                       name[i], latency, LATENCY_BOUND, free_numbers));
    end
    batch = model.draws[y_position].batch;
    if (batch != null && !batch.state_beats) fail("batch Y left without state beats");
    note($sformatf("double close after a filling draw with %0d batch numbers free, %0d resource closes, %0d late resource closes followed by the model; edges from the closing draw to the last beat:%s",
                   free_numbers, resource_closes_seen, model.rewinds - rewinds_before, latencies));

    all_ready();
    drain();
    reg_write(REG_CONFIG, 64);
  endtask

  // Window model, second finding: with no credit on any port the close queue
  // fills, and resource closes of the batches still open must not overflow it.
  task automatic resource_queue_full();
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] first_instance;
    bit [31:0] first [7];
    int        held;

    all_ready();
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CREDIT, 0);

    // one batch of 460 draws leaves fewer than 64 sequence places
    queue_state(new_block(), 0);
    a = base();
    b = base();
    for (int i = 0; i < 460; i++) void'(queue_draw(a + i, 1, b, 1));

    // seven open batches, five of them closed by draws that cannot fit
    queue_state(new_block(), 1);
    first_instance = base();
    foreach (first[i]) begin
      first[i] = base();
      void'(queue_draw(first[i], 100, first_instance, 1));
    end
    for (int i = 0; i < 5; i++) void'(queue_draw(first[i] + 100, 4000, first_instance, 1));

    hold_until_stall("close queue filled with every credit at 0", held);
    if (held != 0 || bat_valid != 4'b0000) fail("a batch left a port with every credit at 0");
    note($sformatf("close queue held with every credit at 0: %0d draws held, %0d beats left to send",
                   model.unretired_count(), cmd_queue.size() + cmd_presented));
    reg_write(REG_CREDIT, CREDIT_RESET);
    drain();
  endtask

  // Wait for a stall of the command input with every completion held, and
  // count the batches that the ports have out.
  task automatic hold_until_stall(string what, output int held);
    int waited;
    waited = 0;
    while (stall_run < 200) begin
      @(negedge core_clk);
      if (++waited > 8000) fatal($sformatf("%s: the command input never stalled", what));
    end
    held = outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
  endtask

  // Every batch number in use at once, twice. Between the two, the batches
  // complete one at a time in issue order, so each number is seen complete
  // and retired on its own, and a number that is not freed shows in the
  // second count.
  task automatic number_sweep();
    int       held;
    int       order;
    dbc_batch batch;

    all_ready();
    bound_check = 0;
    stall_check = 0;
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 4; port++) cpl_hold[port] = 1;
      queue_state(new_block(), 0);
      repeat (300) void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 1));
      hold_until_stall("all batch numbers held", held);
      if (held != BATCH_NUMBERS)
        fail($sformatf("command input stalled with %0d batches out and every completion held, not %0d",
                       held, BATCH_NUMBERS));

      // completions in issue order, six edges apart
      if (round == 0) begin
        order = 0;
        for (int i = model.retire_next; i < model.draws.size(); i++) begin
          batch = model.draws[i].batch;
          if (batch == null) continue;
          if (batch.port < 0 || batch.draws[0] != model.draws[i]) continue;
          foreach (cpl_queue[batch.port][j]) begin
            if (cpl_queue[batch.port][j].tag == batch.tag && !cpl_queue[batch.port][j].injected) begin
              cpl_queue[batch.port][j].due = core_edges + 6 * order;
              order++;
              break;
            end
          end
        end
      end else begin
        for (int port = 0; port < 4; port++)
          foreach (cpl_queue[port][i]) cpl_queue[port][i].due = core_edges + prng.range(1, 40);
      end
      for (int port = 0; port < 4; port++) cpl_hold[port] = 0;
      drain();
    end
  endtask

  // Every window entry with its own state and payload while no port has
  // credit, so both slot searches run with most of the low slots taken.
  task automatic slot_occupancy();
    int held;
    all_ready();
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CREDIT, 0);
    for (int i = 0; i < window_depth + 8; i++) begin
      queue_state(new_block(), prng.chance(3, 4));
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 16'(prng.range(1, 8))));
    end
    hold_until_stall("window and close queue full", held);
    reg_write(REG_CREDIT, CREDIT_RESET);
    drain();
  endtask

  // Order-independent batches stay open while the order-dependent ones
  // around them issue, so new states and payloads land in freed slots that
  // lie between taken ones. The idle timeout is off, because it would close
  // the old entries during the stall.
  task automatic slot_reuse();
    int held;
    int states;

    all_ready();
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CONFIG, 0);
    reg_write(REG_CREDIT, 0);

    // window full of order-independent batches, then order-dependent ones
    for (int i = 0; i < window_depth; i++) begin
      queue_state(new_block(), 1);
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 16'(prng.range(1, 8))));
    end
    for (int i = 0; i < 12; i++) begin
      queue_state(new_block(), 0);
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 16'(prng.range(1, 8))));
    end
    hold_until_stall("window and close queue full of own states", held);
    states = window_depth + 12 - (cmd_queue.size() + int'(cmd_presented)) / 2;

    // new states in freed slots while older entries still hold theirs
    reg_write(REG_CREDIT, CREDIT_RESET);
    for (int i = 0; i < 4 * window_depth; i++) begin
      queue_state(new_block(), prng.chance(1, 2));
      void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 16'(prng.range(1, 8))));
    end
    drain();
    note($sformatf("slot reuse: %0d states accepted before the stall, then %0d more", states,
                   4 * window_depth));
    reg_write(REG_CONFIG, CONFIG_RESET);
  endtask

  task automatic test_resources();
    int     old_position;
    int     waited;
    bit [31:0] a, b;
    longint first_edge;
    longint first_beats;

    resource_double_close();
    model.drop_to_invariants();
    resource_queue_full();
    slot_occupancy();
    slot_reuse();
    number_sweep();
    stray_sweep();
    check_counters("after a completion of every number on every port");
    all_ready();
    bound_check = 0;
    stall_check = 0;

    // review R8: an old order-independent batch while numbers and places run low
    queue_state(new_block(), 1);
    old_position = model.draws.size();
    void'(queue_draw(base(), 20, base(), 2));
    ret_mode = READY_LOW;
    fork
      od_stream(700);
      begin
        edges(300);
        ret_mode = READY_HIGH;
      end
    join
    edges(200);
    if (model.draws.size() <= old_position || model.draws[old_position].batch == null)
      fail("the old order-independent batch was never closed by a resource close");
    else
      note($sformatf("old order-independent batch issued on port %0d", model.draws[old_position].batch.port));
    drain();

    // a full sequence table stalls every draw and loses no report
    for (int port = 0; port < 4; port++) cpl_hold[port] = 1;
    queue_state(new_block(), 0);
    a = base();
    b = base();
    for (int i = 0; i < 600; i++) void'(queue_draw(a + i, 1, b, 1));
    waited = 0;
    while (stall_run < 200) begin
      @(negedge core_clk);
      if (++waited > 6000) fatal("a full sequence table did not stall the command input");
    end
    if (model.unretired_count() < SEQUENCE_PLACES - 16)
      fail($sformatf("command input stalled with only %0d draws in the sequence table", model.unretired_count()));
    note($sformatf("sequence table stall with %0d draws held", model.unretired_count()));
    for (int port = 0; port < 4; port++) cpl_hold[port] = 0;
    ret_mode = READY_RANDOM;
    ret_percent = 40;
    wait_sent();
    wait_retired(20000, "sequence table release");
    ret_mode = READY_HIGH;
    drain();

    // long completions out of order keep many batch numbers in use
    all_ready();
    cpl_delay_min = 30;
    cpl_delay_max = 300;
    set_generator(20, 30, 40);
    gen_nofit_percent = 5;
    gen_fill_percent = 5;
    gen_big_percent = 5;
    gen_wrap_percent = 2;
    gen_zero_percent = 0;
    gen_revisit_percent = 10;
    gen_age_limit = 0;
    run_generator(1500);
    drain();
    cpl_delay_min = 8;
    cpl_delay_max = 40;

    // order-dependent draws every cycle beside one old order-independent entry
    queue_state(new_block(), 1);
    void'(queue_draw(base(), 20, base(), 2));
    wait_sent();
    stall_check = 1;
    stall_run_max = 0;
    first_edge = core_edges;
    first_beats = beats_accepted;
    od_stream(1500);
    note($sformatf("steady stream: %0d beats in %0d edges, longest stall %0d edges",
                   beats_accepted - first_beats, core_edges - first_edge, stall_run_max));
    stall_check = 0;
  endtask

  // REGISTERS

  task automatic test_registers();
    bit [7:0]  unlisted [7] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
    bit [7:0]  address;
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit        write;

    all_ready();
    bound_check = 1;
    stall_check = 1;

    // reset values
    expect_reg(REG_ID, ID_VALUE, "reset value");
    expect_reg(REG_PARAM, expected_depth, "reset value");
    expect_reg(REG_CONFIG, CONFIG_RESET, "reset value");
    expect_reg(REG_CREDIT, CREDIT_RESET, "reset value");
    check_counters("reset values");
    foreach (unlisted[i]) expect_reg(unlisted[i], 0, "unlisted address");

    // read-only and unlisted registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_PARAM, 32'h0000_0000);
    reg_write(REG_UNKNOWN, 32'h0000_FFFF);
    reg_write(REG_STRAY, 32'h0000_FFFF);
    reg_write(REG_NOSTATE, 32'h0000_FFFF);
    reg_write(REG_DRAWS, 32'hFFFF_FFFF);
    reg_write(REG_BATCHES, 32'hFFFF_FFFF);
    reg_write(REG_OPEN, 32'h0000_00FF);
    reg_write(8'h0B, 32'hA5A5_A5A5);
    reg_write(8'hFF, 32'h5A5A_5A5A);
    expect_reg(REG_ID, ID_VALUE, "after writes");
    expect_reg(REG_PARAM, expected_depth, "after writes");
    expect_reg(8'h0B, 0, "unlisted after a write");
    expect_reg(8'hFF, 0, "unlisted after a write");
    check_counters("after writes to read-only registers");

    // field widths
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    expect_reg(REG_CONFIG, 32'h0000_FFFF, "CONFIG field");
    reg_write(REG_CONFIG, 32'h1234_5678);
    expect_reg(REG_CONFIG, 32'h0000_5678, "CONFIG field");
    reg_write(REG_CREDIT, 32'hFFFF_FFFF);
    expect_reg(REG_CREDIT, 32'h7F7F_7F7F, "CREDIT fields");
    reg_write(REG_CREDIT, 32'h0102_0304);
    expect_reg(REG_CREDIT, 32'h0102_0304, "CREDIT fields");
    reg_write(REG_CREDIT, 32'h8080_8080);
    expect_reg(REG_CREDIT, 32'h0000_0000, "CREDIT fields");
    reg_write(REG_CREDIT, CREDIT_RESET);

    // CONFIG applied in the core
    reg_write(REG_CONFIG, 30);
    lone_draw(300, "lone draw on a 30-at_edge timeout");
    reg_write(REG_CONFIG, 0);
    queue_state(new_block(), 1);
    void'(queue_draw(base(), 10, base(), 1));
    wait_sent();
    edges(300);
    expect_reg(REG_OPEN, 1, "timeout off");
    quiesce();

    // CREDIT applied in the core: only port 2 takes batches
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CREDIT, 32'h0004_0000);
    queue_state(new_block(), 0);
    repeat (30) void'(queue_draw(base(), 16'(prng.range(1, 100)), base(), 1));
    queue_flush();
    wait_quiet();
    reg_write(REG_CREDIT, 32'h0100_0000);
    queue_state(new_block(), 1);
    repeat (10) void'(queue_draw(base(), 16'(prng.range(1, 100)), base(), 1));
    queue_flush();
    wait_quiet();
    reg_write(REG_CREDIT, CREDIT_RESET);
    bound_check = 1;
    stall_check = 1;

    // accesses back to back
    for (int i = 0; i < 40; i++) begin
      address = 8'(prng.range(0, 12));
      write = prng.chance(1, 3);
      if (write) begin
        case (address)
          REG_CONFIG: reg_write(address, config_value);
          REG_CREDIT: reg_write(address, credit_value);
          default:    reg_write(address, prng.chance(1, 2) ? 32'h0 : prng.word() & 32'hFFFF_FFF0);
        endcase
      end else begin
        case (address)
          REG_ID:     expect_reg(address, ID_VALUE, "back to back");
          REG_PARAM:  expect_reg(address, expected_depth, "back to back");
          REG_CONFIG: expect_reg(address, config_value, "back to back");
          REG_CREDIT: expect_reg(address, credit_value, "back to back");
          REG_STATUS: expect_reg(address, {28'h0, model.status}, "back to back");
          REG_UNKNOWN: expect_reg(address, model.unknown_count, "back to back");
          REG_STRAY:  expect_reg(address, model.stray_count, "back to back");
          REG_NOSTATE: expect_reg(address, model.nostate_count, "back to back");
          REG_DRAWS:  expect_reg(address, model.draw_count, "back to back");
          REG_BATCHES: expect_reg(address, model.batch_count, "back to back");
          REG_OPEN:   expect_reg(address, model.open_count(), "back to back");
          default:    expect_reg(address, 0, "back to back");
        endcase
      end
    end

    // counters read during traffic return a value of one edge within the access
    set_generator(25, 25, 50);
    gen_unknown_percent = 3;
    gen_age_limit = 100;
    gen_remaining = 2000;
    gen_mode = GEN_RUN;
    while (gen_remaining > 0) begin
      low = model.draw_count - 4;
      reg_read(REG_DRAWS, value);
      high = model.draw_count;
      if (value - low > high - low)
        fail($sformatf("DRAW_COUNT %0d read during traffic outside %0d to %0d", value, low, high));
      low = model.batch_count;
      reg_read(REG_BATCHES, value);
      // aged batches may have left the block before the model has seen them
      high = model.close_total + model.aged_count();
      if (value - low > high - low)
        fail($sformatf("BATCH_COUNT %0d read during traffic outside %0d to %0d", value, low, high));
      low = model.unknown_count - 4;
      reg_read(REG_UNKNOWN, value);
      high = model.unknown_count;
      if (value - low > high - low)
        fail($sformatf("UNKNOWN_COUNT %0d read during traffic outside %0d to %0d", value, low, high));
    end
    wait_sent();
  endtask

  // CORE RESET

  task automatic reset_mid_traffic();
    bit [31:0] value;
    int        waited;

    workload_mix();
    gen_remaining = 100000;
    gen_mode = GEN_RUN;
    edges(250);
    ready_mode[2] = READY_LOW;
    waited = 0;
    while (bat_valid[2] !== 1'b1 && waited < 300) begin
      @(negedge core_clk);
      waited++;
    end
    edges(3);
    if (bat_valid[2] !== 1'b1) note("no beat held on port 2 at the core reset");
    gen_mode = GEN_OFF;
    gen_remaining = 0;

    core_reset(40 * core_period + 0.3);
    ready_mode[2] = READY_HIGH;
    reg_read(REG_UNKNOWN, value);
    if (value != 0) fail($sformatf("UNKNOWN_COUNT reads %0d in the first access after a core reset", value));
    expect_reg(REG_CONFIG, config_value, "CONFIG kept through a core reset");
    drain();
    check_counters("after a core reset in mid-traffic");
  endtask

  task automatic test_resets_core();
    bit [31:0] value;
    bit [31:0] value_before;
    bit        done;

    all_ready();
    bound_check = 1;
    stall_check = 1;
    cpl_delay_min = 8;
    cpl_delay_max = 40;

    // mid-traffic with a beat held on port 2, CONFIG keeps its value
    reg_write(REG_CONFIG, 48);
    reset_mid_traffic();
    if (model.nostate_count != 1 || model.unknown_count != 0)
      fail("bench: unexpected counters after the first core reset");

    // the core is back on the reset timeout although CONFIG still reads 48
    lone_draw(600, "lone draw on the reset timeout after a core reset");
    reg_write(REG_CONFIG, 64);

    // reset asserted in each eighth of a cycle with cmd_valid high
    for (int phase = 0; phase < 8; phase++) begin
      workload_mix();
      gen_remaining = 100000;
      gen_mode = GEN_RUN;
      edges(60 + prng.range(0, 40));
      junk_in_reset = 1;
      @(posedge core_clk);
      #(phase * core_period / 8.0 + 0.011);
      core_reset(CORE_RESET_EDGES * core_period);
      junk_in_reset = 0;
      if (phase % 2 == 0) begin
        reg_read(REG_STATUS, value);
        if (value[0] || value[1] || value[3])
          fail($sformatf("STATUS %08h in the first access after a core reset", value));
      end
      drain();
      check_counters($sformatf("after a core reset in phase %0d", phase));
    end

    // reset at exactly its minimum length from random starts, then traffic at once
    for (int round = 0; round < 3; round++) begin
      workload_mix();
      gen_remaining = 100000;
      gen_mode = GEN_RUN;
      edges(prng.range(20, 300));
      #(prng.range(0, 1000) * core_period / 1000.0);
      core_reset(CORE_RESET_EDGES * core_period);
      workload_mix();
      gen_remaining = 300;
      gen_mode = GEN_RUN;
      expect_reg(REG_ID, ID_VALUE, "first access after a core reset");
      drain();
      check_counters("after a minimum-length core reset");
    end

    // reset in each cycle of a register transfer
    for (int k = 0; k < 12; k++) begin
      value_before = model.nostate_count;
      fork
        reg_access(0, k % 3 == 2 ? REG_STATUS : REG_NOSTATE, 0, value, done);
        begin
          wait (reg_busy);
          repeat (k) @(negedge cfg_clk);
          #(prng.range(0, 999) * cfg_period / 1000.0);
          core_reset(CORE_RESET_EDGES * core_period);
        end
      join
      if (!done) fail("register read abandoned by a core reset");
      if (k % 3 != 2 && value != value_before && value != 0)
        fail($sformatf("NOSTATE_COUNT read across a core reset returned %0d, expected %0d or 0", value, value_before));
      drain();
      if (k % 4 == 3) check_counters("after a core reset during a register read");
    end

    // writes in flight at a core reset
    for (int k = 0; k < 6; k++) begin
      fork
        reg_access(1, k % 2 == 0 ? REG_CONFIG : REG_STATUS, k % 2 == 0 ? 32'h0000_0050 : 32'h0000_000F,
                   value, done);
        begin
          wait (reg_busy);
          repeat (k) @(negedge cfg_clk);
          #(prng.range(0, 999) * cfg_period / 1000.0);
          core_reset(CORE_RESET_EDGES * core_period);
        end
      join
      if (!done) fail("register write abandoned by a core reset");
      if (k % 2 == 0) config_value = 32'h0000_0050;
      drain();
      expect_reg(REG_CONFIG, config_value, "CONFIG written across a core reset");
      reg_write(REG_CONFIG, 64);
      check_counters("after a core reset during a register write");
    end

    workload_mix();
    run_generator(600);
  endtask

  // REGISTER RESET

  task automatic test_resets_cfg();
    bit [31:0] value;
    bit        done;
    longint    port_3_before;

    all_ready();
    bound_check = 1;
    stall_check = 1;

    // traffic keeps the applied configuration through a register reset
    quiesce();
    bound_check = 0;
    stall_check = 0;
    port_3_before = batches_seen[3];
    reg_write(REG_CREDIT, 32'h0040_4040);
    reg_write(REG_CONFIG, 0);
    workload_mix();
    gen_remaining = 100000;
    gen_mode = GEN_RUN;
    edges(200);
    #(prng.range(0, 999) * cfg_period / 1000.0);
    cfg_reset(CFG_RESET_EDGES);
    expect_reg(REG_CONFIG, CONFIG_RESET, "first access after a register reset");
    expect_reg(REG_CREDIT, CREDIT_RESET, "after a register reset");
    edges(400);
    gen_mode = GEN_OFF;
    gen_remaining = 0;
    wait_sent();
    edges(300);
    if (model.exact && model.open_count() > 0)
      note($sformatf("%0d batches stay open on the applied timeout of 0", model.open_count()));
    quiesce();
    if (batches_seen[3] != port_3_before) fail("port 3 took a batch on an applied credit of 0");
    reg_write(REG_CREDIT, CREDIT_RESET);
    reg_write(REG_CONFIG, 64);
    bound_check = 1;
    stall_check = 1;
    check_counters("after a register reset in mid-traffic");

    // register reset in each cycle of a transfer to a core register
    for (int k = 0; k < 12; k++) begin
      fork
        reg_access(k % 3 == 1, k % 3 == 1 ? REG_CONFIG : REG_DRAWS, 32'h0000_0040, value, done);
        begin
          wait (reg_busy);
          repeat (k) @(negedge cfg_clk);
          #(prng.range(0, 999) * cfg_period / 1000.0);
          cfg_reset(CFG_RESET_EDGES);
        end
      join
      expect_reg(REG_DRAWS, model.draw_count, "first access after a register reset in a transfer");
      expect_reg(REG_CONFIG, CONFIG_RESET, "after a register reset in a transfer");
      queue_state(new_block(), 0);
      repeat (5) void'(queue_draw(base(), 16'(prng.range(1, 500)), base(), 1));
      queue_flush();
      wait_quiet();
    end

    // a request held through the register reset is served afterwards
    reg_hold_through_reset = 1;
    fork
      reg_access(0, REG_ID, 0, value, done);
      begin
        wait (reg_busy);
        #(0.37 * cfg_period);
        cfg_reset(CFG_RESET_EDGES);
      end
    join
    reg_hold_through_reset = 0;
    if (!done || value != ID_VALUE) fail($sformatf("request held through a register reset read %08h", value));

    // both resets together, at their minimum lengths, from random starts
    for (int round = 0; round < 4; round++) begin
      workload_mix();
      gen_remaining = 100000;
      gen_mode = GEN_RUN;
      edges(prng.range(50, 300));
      #(prng.range(0, 999) * core_period / 1000.0);
      fork
        core_reset(CORE_RESET_EDGES * core_period);
        begin
          #(prng.range(0, 20) * core_period);
          cfg_reset(CFG_RESET_EDGES);
        end
      join
      expect_reg(REG_UNKNOWN, 0, "first access after both resets");
      expect_reg(REG_CONFIG, CONFIG_RESET, "after both resets");
      if (round == 0) begin
        wait_sent();
        lone_draw(600, "lone draw on the reset timeout after both resets");
      end
      drain();
      check_counters("after both resets");
    end

    workload_mix();
    run_generator(600);
  endtask

  // RANDOM MIX

  task automatic test_random();
    bit [31:0] value;
    all_ready();
    bound_check = 1;
    stall_check = 1;
    set_generator(25, 30, 60);
    gen_nofit_percent = 10;
    gen_fill_percent = 8;
    gen_zero_percent = 5;
    gen_big_percent = 8;
    gen_wrap_percent = 5;
    gen_pool_size = 8;
    gen_flush_permille = 10;
    gen_unknown_percent = 2;
    gen_gap_percent = 10;
    gen_gap_max = 100;
    gen_age_limit = 150;
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    gen_remaining = 3000;
    gen_mode = GEN_RUN;
    while (gen_remaining > 0) begin
      reg_read(8'(prng.range(0, 10)), value);
    end
    wait_sent();
  endtask

  // DIRECTED TIMING HELPERS

  // The model follows the design beat by beat again once a drain has left
  // nothing open, closed or unassigned.
  function automatic void resume_exact();
    if (model.exact) return;
    if (model.unassigned.size() != 0 || model.closed.size() != 0 || model.window.size() != 0)
      fail($sformatf("bench: %0d draws unassigned after a drain, exact checks cannot resume",
                     model.unassigned.size()));
    model.exact = 1;
  endfunction

  task automatic stream_begin();
    stream_stall_cycles = 0;
    stream_stalls = 0;
    stream_run = 0;
    stream_run_longest = 0;
    stream_run_shortest = 0;
    stream_first_stall = -1;
    stream_first_edge = core_edges;
    stream_first_beats = beats_accepted;
    stream_on = 1;
  endtask

  task automatic stream_end();
    wait_sent(400000);
    stream_on = 0;
    if (stream_run > 0) begin
      if (stream_run > stream_run_longest) stream_run_longest = stream_run;
      if (stream_run_shortest == 0 || stream_run < stream_run_shortest) stream_run_shortest = stream_run;
      stream_run = 0;
    end
  endtask

  function automatic string stream_text();
    string text;
    text = $sformatf("%0d beats in %0d cycles, cmd_ready 0 for %0d cycles", beats_accepted - stream_first_beats,
                     last_accept_edge - stream_first_edge, stream_stall_cycles);
    if (stream_stalls > 0)
      text = {text, $sformatf(" in %0d stalls of %0d to %0d cycles, the first after edge %0d", stream_stalls,
                              stream_run_shortest, stream_run_longest, stream_first_stall)};
    return text;
  endfunction

  // Latency of every order-dependent batch from draw `first` up to draw
  // `last`, counted from the draw after its last one, which closes it by rule
  // 2b. A batch that left earlier by a resource close only lowers the figure.
  function automatic void next_draw_latency(int first, int last, output int worst, output int over,
                                            output int counted, output longint worst_edge);
    dbc_draw  draw;
    dbc_draw  next;
    dbc_batch batch;
    int       latency;
    worst = 0;
    over = 0;
    counted = 0;
    worst_edge = -1;
    for (int i = first; i + 1 < last && i + 1 < model.draws.size(); i++) begin
      draw = model.draws[i];
      next = model.draws[i + 1];
      batch = draw.batch;
      if (batch == null) continue;
      if (batch.port < 0 || batch.order_independent || next.batch == batch) continue;
      if (batch.draws[batch.draws.size() - 1] != draw) continue;
      latency = int'(batch.last_beat_cycle - next.accept_cycle);
      counted++;
      if (latency > LATENCY_BOUND) over++;
      if (latency > worst || worst_edge < 0) begin
        worst = latency;
        worst_edge = next.accept_cycle;
      end
    end
  endfunction

  task automatic read_open(output int value, output longint from_edge);
    bit [31:0] word;
    from_edge = core_edges;
    reg_read(REG_OPEN, word);
    value = int'(word[7:0]);
  endtask

  task automatic wait_edge(longint target);
    while (core_edges < target) @(negedge core_clk);
  endtask

  task automatic wait_issued(dbc_draw draw, int limit, string what);
    int waited;
    waited = 0;
    while (draw.batch == null || draw.batch.port < 0) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s: draw %06h not issued within %0d edges", what, draw.draw_id, limit));
        return;
      end
    end
  endtask

  function automatic string batch_size(dbc_batch batch);
    if (batch == null) return "no batch";
    return $sformatf("%0d draws, %0d indices", batch.draws.size(), batch.index_count);
  endfunction

  // IDLE TIMER

  // Draw A at edge e and draw B offered at edge e+T+1. The count reaches T at
  // edge e+T, so cmd_ready is 0 after that edge, A leaves alone and B waits
  // for the drain.
  task automatic timer_gap(int timeout);
    bit [31:0] x;
    int        first;
    dbc_draw   draw_a;
    dbc_draw   draw_b;
    bit        ready;
    longint    due;
    string     seen;

    quiesce();
    reg_write(REG_CONFIG, timeout);
    queue_state(new_block(), 0);
    x = base();
    first = model.draws.size();
    void'(queue_draw(x, 3, 0, 1));
    void'(queue_draw(x + 3, 3, 0, 1, timeout));
    wait_sent();
    quiesce();

    draw_a = model.draws[first];
    draw_b = model.draws[first + 1];
    due = draw_a.accept_cycle + timeout;
    ready = ready_after[due];
    if (draw_a.batch == draw_b.batch)
      seen = $sformatf("one batch of %0d indices", draw_a.batch.index_count);
    else
      seen = $sformatf("batches of %0d and %0d indices, the first with its last beat after edge %0d",
                       draw_a.batch.index_count, draw_b.batch.index_count, draw_a.batch.last_beat_cycle);
    if (ready || draw_a.batch == draw_b.batch || draw_a.batch.draws.size() != 1 ||
        draw_a.batch.last_beat_cycle >= draw_b.accept_cycle)
      fail($sformatf("idle timeout %0d: draw at edge %0d, cmd_ready %0d after edge %0d, next draw offered at edge %0d and taken at edge %0d, %s; expected cmd_ready 0 after edge %0d and two batches",
                     timeout, draw_a.accept_cycle, ready, due, due + 1, draw_b.accept_cycle, seen, due));
    else
      note($sformatf("idle timeout %0d: draw at edge %0d, cmd_ready 0 after edge %0d, next draw taken at edge %0d after the drain, %s",
                     timeout, draw_a.accept_cycle, due, draw_b.accept_cycle, seen));
  endtask

  // A draw, 18 idle edges on a timeout of 17, then D1 and D2 on consecutive
  // edges. D1 and D2 are the first draws after the drain, and D2 closes D1's
  // batch by rule 2b, so that batch is held to the bound.
  task automatic timer_late_beats();
    int      first;
    dbc_draw draw;
    dbc_draw draw_1;
    dbc_draw draw_2;
    bit      ready;
    longint  due;
    int      latency;

    quiesce();
    reg_write(REG_CONFIG, 17);
    reg_write(REG_CREDIT, CREDIT_RESET);
    queue_state(new_block(), 0);
    first = model.draws.size();
    void'(queue_draw(32'h1F00_0000 + (base() & 32'h00FF_FFF0), 3, 0, 1));
    void'(queue_draw(32'h0A04_9B3F, 3, 0, 1, 18));
    void'(queue_draw(32'h0A04_9BA3, 3, 0, 1));
    wait_sent();
    quiesce();

    draw = model.draws[first];
    draw_1 = model.draws[first + 1];
    draw_2 = model.draws[first + 2];
    due = draw.accept_cycle + 17;
    ready = ready_after[due];
    latency = int'(draw_1.batch.last_beat_cycle - draw_2.accept_cycle);
    if (ready || draw_1.accept_cycle <= draw.batch.last_beat_cycle || draw_1.batch.draws.size() != 1 ||
        draw_1.batch == draw_2.batch || latency > LATENCY_BOUND)
      fail($sformatf("idle timeout 17: draw at edge %0d, cmd_ready %0d after edge %0d, D1 and D2 offered from edge %0d and taken at edges %0d and %0d, first batch's last beat after edge %0d; D1's batch closed by D2 has its last beat %0d edges after D2 (bound %0d)",
                     draw.accept_cycle, ready, due, draw.accept_cycle + 19, draw_1.accept_cycle,
                     draw_2.accept_cycle, draw.batch.last_beat_cycle, latency, LATENCY_BOUND));
    else
      note($sformatf("idle timeout 17: cmd_ready 0 after edge %0d, D1 and D2 taken at edges %0d and %0d after the drain, D1's batch %0d edges after D2",
                     due, draw_1.accept_cycle, draw_2.accept_cycle, latency));
  endtask

  // Wait for cmd_ready to stay 0 with the command stream under way.
  task automatic wait_stall(string what);
    int waited;
    int low;
    waited = 0;
    low = 0;
    while (low < 3) begin
      @(negedge core_clk);
      if (cmd_ready !== 1'b1) low++;
      else low = 0;
      if (++waited > 4000) fatal($sformatf("%s: the command input never stalled", what));
    end
  endtask

  // With no credit the close queue fills, a draw is held in the block and the
  // next waits at the port. The open batch takes the held draw and closes T
  // edges after it, during the stall, and the waiting draw opens a new batch.
  task automatic timer_stall_waiting();
    int        timeout;
    int        opening;
    int        held;
    int        open_value;
    longint    open_edge;
    longint    last_beat;
    bit [31:0] x;
    dbc_draw   draw_held;
    dbc_draw   draw_waiting;
    dbc_batch  batch;
    string     waiting_text;
    string     held_text;

    timeout = prng.range(20, 60);
    quiesce();
    reg_write(REG_CONFIG, timeout);
    reg_write(REG_CREDIT, 0);

    // five closes fill the queue, then abutting draws
    queue_state(new_block(), 0);
    opening = model.draws.size() + 5;
    repeat (5) void'(queue_draw(base(), 16'(prng.range(1, 100)), 0, 1));
    x = base();
    void'(queue_draw(x, 2, 0, 1));
    for (int i = 1; i < 12; i++) void'(queue_draw(x + 2 * i, 2, 0, 1));
    wait_stall("timeout in a credit stall");
    cmd_queue.delete();
    last_beat = last_accept_edge;
    held = model.draws.size();

    // OPEN_COUNT settles a few edges after the close, so the read starts 8 edges past it
    wait_edge(last_beat + timeout + 8);
    read_open(open_value, open_edge);
    wait_edge(last_beat + 4 * timeout + 100);
    reg_write(REG_CREDIT, CREDIT_RESET);
    queue_flush();
    wait_sent();
    quiesce();

    draw_held = model.draws[held - 1];
    draw_waiting = model.draws[held];
    batch = model.draws[opening].batch;
    if (held - 1 <= opening) fail("bench: the stall came before the abutting draws");
    waiting_text = draw_waiting.batch == batch ? "joined the batch open before the stall" : "opened a new batch";
    held_text = draw_held.batch == batch ? "in it" : "in another batch";
    if (open_value != 0 || draw_waiting.batch == batch || draw_held.batch != batch ||
        batch.last_beat_cycle >= draw_waiting.accept_cycle)
      fail($sformatf("idle timeout %0d in a credit stall: last beat taken at edge %0d, OPEN_COUNT %0d read from edge %0d (expected 0); the waiting draw taken at edge %0d %s (%s), the held draw %s",
                     timeout, last_beat, open_value, open_edge, draw_waiting.accept_cycle, waiting_text,
                     batch_size(batch), held_text));
    else
      note($sformatf("idle timeout %0d in a credit stall: OPEN_COUNT 0 from edge %0d, the held draw in the closed batch (%s), the waiting draw taken at edge %0d into a new batch",
                     timeout, open_edge, batch_size(batch), draw_waiting.accept_cycle));
  endtask

  // Single draws close one another until cmd_ready falls, and no beat
  // follows. The last batch closes T edges after the last beat when the
  // close queue has room then, and otherwise stays open until credit returns.
  // A draw offered after the OPEN_COUNT read must wait for the drain.
  task automatic timer_stall_idle(int restore_percent);
    int        timeout;
    int        early_value;
    int        open_value;
    int        expected_open;
    int        latest;
    bit        room;
    longint    early_edge;
    longint    open_edge;
    longint    last_beat;
    longint    restore;
    longint    credit_edge;
    longint    due;
    longint    issued;
    longint    first_issue;
    longint    last_issue;
    dbc_draw   draw;
    dbc_draw   late;
    string     what;
    string     queue_text;

    timeout = prng.range(100, 150);
    what = $sformatf("idle timeout %0d in a credit stall, CREDIT back %0d edges after the last beat", timeout,
                     timeout * restore_percent / 100);
    quiesce();
    reg_write(REG_CONFIG, timeout);
    reg_write(REG_CREDIT, 0);

    present_on_ready = 1;
    queue_state(new_block(), 0);
    repeat (16) void'(queue_draw(base(), 16'(prng.range(1, 100)), 0, 1));
    wait_stall(what);
    cmd_queue.delete();
    present_on_ready = 0;
    last_beat = last_accept_edge;
    draw = model.draws[model.draws.size() - 1];
    due = last_beat + timeout;
    restore = last_beat + timeout * restore_percent / 100;
    timeout_edge = -1;

    // OPEN_COUNT settles a few edges after a close, so each read starts 8 edges past the edge it checks
    early_value = 1;
    early_edge = -1;
    if (restore > due) begin
      wait_edge(last_beat + 10);
      read_open(early_value, early_edge);
      wait_edge(due + 8);
      read_open(open_value, open_edge);
      void'(queue_draw(base(), 7, 0, 1));
      wait_edge(restore);
      reg_write(REG_CREDIT, CREDIT_RESET);
      credit_edge = core_edges;
    end else begin
      wait_edge(restore);
      reg_write(REG_CREDIT, CREDIT_RESET);
      credit_edge = core_edges;
      wait_edge(due + 8);
      read_open(open_value, open_edge);
      void'(queue_draw(base(), 7, 0, 1));
    end
    wait_issued(draw, 2000, what);
    if (draw.batch == null || draw.batch.port < 0) return;
    issued = draw.batch.last_beat_cycle;
    wait_sent();
    late = model.draws[model.draws.size() - 1];

    // The close queue has room when fewer than eight closed batches wait.
    // The timeout drains as a FLUSH does, within WINDOW_DEPTH + 16 cycles of
    // the edge from which the queue can move.
    room = timeout_edge == due && timeout_backlog < CLOSE_RECORDS;
    expected_open = room ? 0 : timeout_open;
    latest = window_depth + 16;
    first_issue = restore > due ? restore : due;
    last_issue = (credit_edge > due ? credit_edge : due) + latest;
    if (room) queue_text = $sformatf("%0d closed batches waiting at the timeout, queue with room", timeout_backlog);
    else queue_text = $sformatf("%0d closed batches waiting at the timeout, queue full", timeout_backlog);
    if (timeout_edge != due || early_value == 0 || open_value != expected_open || issued <= first_issue ||
        issued > last_issue || late.accept_cycle <= issued)
      fail($sformatf("%s: last beat taken at edge %0d, the timeout due at edge %0d%s, %s, OPEN_COUNT %0d read from edge %0d (expected %0d)%s; the last batch's last beat after edge %0d (expected %0d to %0d), the next draw taken at edge %0d",
                     what, last_beat, due, timeout_edge == due ? "" : " and not predicted there", queue_text,
                     open_value, open_edge, expected_open,
                     restore > due ? $sformatf(" and %0d from edge %0d (expected 1 or more)", early_value, early_edge) : "",
                     issued, first_issue + 1, last_issue, late.accept_cycle));
    else
      note($sformatf("%s: %s, OPEN_COUNT %0d, the last batch's last beat %0d edges after the last beat taken, the next draw taken at edge %0d",
                     what, queue_text, open_value, issued - last_beat, late.accept_cycle));
    quiesce();
  endtask

  task automatic test_idle_timer();
    int timeouts [4] = '{1, 4, 8, 20};
    int errors_before;

    all_ready();
    bound_check = 0;
    stall_check = 0;
    cpl_delay_min = 8;
    cpl_delay_max = 40;
    ready_log = 1;
    errors_before = error_count;

    foreach (timeouts[i]) timer_gap(timeouts[i]);
    timer_late_beats();
    timer_stall_waiting();
    timer_stall_idle(50);
    timer_stall_idle(200);
    if (error_count == errors_before) note("idle timer: every case as the timeout rule states");

    ready_log = 0;
    ready_after.delete();
    reg_write(REG_CREDIT, CREDIT_RESET);
    drain();
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // SUSTAINED INPUT

  task automatic test_sustained();
    bit [31:0]  x;
    bit         failed;
    string      abutting;
    string      mixed;

    all_ready();
    bound_check = 0;
    stall_check = 0;
    failed = 0;

    // abutting draws of one index
    reg_write(REG_CONFIG, CONFIG_RESET);
    cpl_delay_min = 1;
    cpl_delay_max = 20;
    stream_begin();
    queue_state(new_block(), prng.chance(1, 2));
    x = base();
    for (int i = 0; i < 3000; i++) void'(queue_draw(x + i, 1, 0, 1));
    stream_end();
    abutting = stream_text();
    if (stream_stall_cycles > 0) failed = 1;
    note({"sustained, abutting draws: ", abutting});
    drain();

    // mixed traffic, one STATE packet in eight beats
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    set_generator(14, 50, 50);
    gen_nofit_percent = 5;
    gen_fill_percent = 5;
    gen_zero_percent = 0;
    gen_big_percent = 5;
    gen_wrap_percent = 2;
    gen_revisit_percent = 10;
    gen_pool_size = 0;
    gen_flush_permille = 0;
    gen_unknown_percent = 0;
    gen_gap_percent = 0;
    gen_age_limit = 0;
    stream_begin();
    gen_remaining = 17500;
    gen_mode = GEN_RUN;
    stream_end();
    gen_mode = GEN_OFF;
    mixed = stream_text();
    if (stream_stall_cycles > 0) failed = 1;
    note({"sustained, mixed traffic: ", mixed});

    if (failed)
      fail($sformatf("sustained input with every port ready: abutting draws %s; mixed traffic %s",
                     abutting, mixed));
    drain();
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // Order-independent batches left open, then order-dependent draws that
  // each close a batch. The old batches age while the input leaves no free
  // cycle, and must leave by the resource lane beside the draw closes, with
  // no stall and every draw-closed batch within the bound.
  task automatic test_sustained_open();
    bit [255:0] block_x;
    bit [255:0] block_y;
    int         first;
    int         worst;
    int         over;
    int         counted;
    longint     worst_edge;
    string      left_open;

    all_ready();
    reg_write(REG_CONFIG, 0);
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    edges(100);
    start_counting();
    resource_watch = 1;
    block_x = new_block();
    block_y = new_block();
    first = model.draws.size();
    stream_begin();
    repeat (4) begin
      queue_state(block_x, 1);
      repeat (2 * window_depth) void'(queue_draw(base(), 16'(prng.range(1, 500)), base(), 16'(prng.range(1, 8))));
      queue_state(block_y, 0);
      repeat (600) void'(queue_draw(base(), 16'(prng.range(1, 500)), base(), 16'(prng.range(1, 8))));
    end
    stream_end();
    drain();
    next_draw_latency(first, model.draws.size(), worst, over, counted, worst_edge);
    left_open = $sformatf("%s; %s; order-dependent batches closed by the next draw %0d, largest latency %0d edges (closing draw at edge %0d)",
                          stream_text(), miss_text(), counted, worst, worst_edge);
    note({"sustained, batches left open: ", left_open});
    stop_counting({"sustained input with every port ready, batches left open: ", left_open});
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // AGED STATES

  // Old order-independent batches, each in a state of its own, beside a
  // stream of short order-dependent batches in new states, each closed by
  // rule 2b of the draw that opens the next. The old batches age 64 draws
  // after their first and leave by the resource lane, in the cycles of the
  // STATE packets or beside a draw close, while the state table takes a new
  // block every few cycles and the ports read it for nearly every batch.
  task automatic test_aged_states();
    int        rounds;
    int        old_count;
    int        batch_count;
    int        first;
    int        left_early;
    int        missed_rounds;
    int        misses_before;
    int        old_total;
    int        early_total;
    bit        idle;
    bit [31:0] x;
    longint    flush_edge;
    dbc_draw   draw;

    all_ready();
    reg_write(REG_CONFIG, 0);
    cpl_delay_min = 1;
    cpl_delay_max = 6;
    rounds = 64;
    void'($value$plusargs("rounds=%d", rounds));
    missed_rounds = 0;
    old_total = 0;
    early_total = 0;
    edges(100);
    start_counting();
    resource_watch = 1;

    for (int round = 0; round < rounds; round++) begin
      old_count = prng.range(6, 12);
      batch_count = prng.range(200, 260);
      first = model.draws.size();
      misses_before = bound_misses + stall_misses;
      repeat (old_count) begin
        queue_state(new_block(), 1);
        void'(queue_draw(base(), 3, base(), 1));
      end

      // Most batches are one draw, so a new block comes every three or four
      // cycles. One idle cycle follows about one batch in ten.
      idle = 0;
      for (int k = 0; k < batch_count; k++) begin
        x = base();
        if (k == 0 || prng.chance(80, 100)) begin
          queue_state(new_block(), 0, idle);
          void'(queue_draw(x, 1, 0, 1));
        end else begin
          void'(queue_draw(x, 1, 0, 1, idle));
        end
        if (prng.chance(1, 5)) void'(queue_draw(x + 1, 1, 0, 1));
        idle = prng.chance(1, 10);
      end
      wait_sent();
      flush_edge = core_edges;
      drain();

      left_early = 0;
      for (int i = first; i < first + old_count; i++) begin
        draw = model.draws[i];
        if (draw.batch != null) begin
          if (draw.batch.last_beat_cycle < flush_edge) left_early++;
        end
      end
      if (bound_misses + stall_misses > misses_before) begin
        missed_rounds++;
        note($sformatf("aged states round %0d missed: %0d old batches, %0d of them issued before the FLUSH, %0d short batches",
                       round, old_count, left_early, batch_count));
      end
      old_total += old_count;
      early_total += left_early;
    end

    note($sformatf("aged states: %0d of %0d rounds missed, %0d of %0d old batches issued before the FLUSH of their round; %s",
                   missed_rounds, rounds, early_total, old_total, miss_text()));
    stop_counting($sformatf("aged batches beside new states: %0d of %0d rounds missed; %s", missed_rounds, rounds,
                            miss_text()));
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // RESOURCE CLOSES BESIDE JOINS

  // Old order-independent batches fill the window and age. Each round then
  // opens M and J of one order-independent state and an order-dependent
  // youngest batch E, and sends draws that abut M without fitting and join J
  // with a count of 0. Such a draw closes nothing, so the aged batches must
  // still leave by resource closes in its cycle, or retire stops behind them
  // and the sequence table fills.
  task automatic test_resource_joins();
    bit [255:0] block_a;
    bit [255:0] block_b;
    bit [31:0]  first_index;
    bit [31:0]  first_instance;
    int         rounds;

    all_ready();
    reg_write(REG_CONFIG, 0);
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    rounds = 40;
    void'($value$plusargs("rounds=%d", rounds));
    edges(100);
    start_counting();
    resource_watch = 1;
    block_a = new_block();
    block_b = new_block();
    stream_begin();

    // old batches, three entries short of a full window
    queue_state(new_block(), 1);
    first_index = base();
    first_instance = base();
    for (int i = 0; i < window_depth - 3; i++) void'(queue_draw(first_index + 10 * i, 1, first_instance, 1));

    // M of 4,000 instances, J beside it, then E
    for (int round = 0; round < rounds; round++) begin
      first_index = base() + 64;
      first_instance = base();
      queue_state(block_a, 1);
      void'(queue_draw(first_index, 0, first_instance, 4000));
      void'(queue_draw(first_index - 50, 50, first_instance + 4000, 200));
      queue_state(block_b, 0);
      void'(queue_draw(base(), 1, base(), 1));

      // E and these joins are the AGE_LIMIT draws that follow J's first
      queue_state(block_a, 1);
      repeat (AGE_LIMIT - 1) void'(queue_draw(first_index, 0, first_instance + 4000, 200));
    end
    stream_end();
    drain();

    note($sformatf("resource closes beside joins: %0d rounds; %s; %s", rounds, stream_text(), miss_text()));
    stop_counting($sformatf("resource closes beside zero-count joins with every port ready: %s; %s", stream_text(),
                            miss_text()));
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // MIXED TRAFFIC

  // Long random traffic at the full input rate from twelve states, half of
  // them order-independent. A STATE packet comes before about one draw in
  // eight, and half the draws abut a candidate, two in five of those filling
  // it to exactly 4,096, and one beat in fifty has an unknown code. There is
  // no FLUSH and no idle cycle but the odd one between the two beats of a
  // STATE packet, so aged batches, closes by rules 1, 2a, 2b and 2c and the
  // state table's writes meet in every combination.
  task automatic test_mixed();
    int beats;

    all_ready();
    reg_write(REG_CONFIG, 0);
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    set_generator(11, 50, 50);
    gen_nofit_percent = 5;
    gen_fill_percent = 40;
    gen_zero_percent = 0;
    gen_big_percent = 5;
    gen_wrap_percent = 2;
    gen_revisit_percent = 0;
    gen_flush_permille = 0;
    gen_unknown_percent = 2;
    gen_gap_percent = 0;
    gen_split_percent = 12;
    gen_age_limit = 0;
    gen_pool_size = 12;
    pool_block.delete();
    pool_flag.delete();
    for (int i = 0; i < gen_pool_size; i++) begin
      pool_block.push_back(new_block());
      pool_flag.push_back(i % 2);
    end
    beats = 20000;
    void'($value$plusargs("beats=%d", beats));
    edges(100);
    start_counting();
    resource_watch = 1;

    // about 1.1 beats per packet
    stream_begin();
    gen_remaining = beats * 9 / 10;
    gen_mode = GEN_RUN;
    stream_end();
    gen_mode = GEN_OFF;
    drain();

    note($sformatf("mixed traffic: %s; %s", stream_text(), miss_text()));
    stop_counting($sformatf("mixed traffic with every port ready: %s; %s", stream_text(), miss_text()));
    gen_pool_size = 0;
    gen_split_percent = 0;
    pool_block.delete();
    pool_flag.delete();
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // RECOVERY AFTER BACK-PRESSURE

  // Draws of a new order-dependent state, one per cycle and none abutting,
  // so each closes the one before it by rule 2b and every batch is a lone
  // descriptor beat on the port that last sent the state. The pause before
  // the third draw keeps the second batch off the ports that are busy with
  // the first batch's state beats, so exactly one port holds the state.
  function automatic void queue_closing_stream(int count);
    queue_state(new_block(), 0);
    for (int i = 0; i < count; i++)
      void'(queue_draw(base(), 16'(prng.range(1, 500)), base(), 16'(prng.range(1, 8)), i == 2 ? 4 : 0));
  endfunction

  function automatic int last_port(int first);
    for (int i = model.draws.size() - 1; i >= first; i--) begin
      if (model.draws[i].batch != null) begin
        if (model.draws[i].batch.port >= 0) return model.draws[i].batch.port;
      end
    end
    return -1;
  endfunction

  function automatic longint batches_total();
    return batches_seen[0] + batches_seen[1] + batches_seen[2] + batches_seen[3];
  endfunction

  // The bound and the input rate hold again once every port has been ready
  // with credit for RECOVERY_EDGES. The stream then runs on, checked, for
  // the rest of its draws.
  task automatic recovery_tail(int first, longint from, string what);
    int     checked;
    int     worst;
    int     over;
    int     counted;
    longint worst_edge;
    string  summary;

    wait_edge(from + RECOVERY_EDGES);
    checked = model.draws.size();
    start_counting();
    bound_from = core_edges;
    stream_end();
    drain();
    next_draw_latency(first, checked, worst, over, counted, worst_edge);
    summary = $sformatf("%s: %s; before the check %0d batches, largest latency %0d edges (closing draw at edge %0d); checked from edge %0d: %s",
                        what, stream_text(), counted, worst, worst_edge, bound_from, miss_text());
    note(summary);
    if (worst <= LATENCY_BOUND) fail($sformatf("bench: %s built no backlog", what));
    if (latency_batches == 0) fail($sformatf("bench: %s held no batch to the bound", what));
    stop_counting(summary);
    reg_write(REG_CONFIG, CONFIG_RESET);
  endtask

  // One port stopped while the stream goes on holds a backlog of its
  // batches. Once it is ready again, new batches must not queue behind that
  // backlog. A stop of 56 cycles runs the port out of queue room or credit,
  // which moves the stream to another port in any case. A stop of 24 cycles
  // leaves both, so only the port choice can clear the backlog.
  task automatic test_ready_recovery();
    int     holds [2] = '{56, 24};
    int     first;
    int     port;
    longint rise;

    foreach (holds[i]) begin
      all_ready();
      resume_exact();
      bound_check = 0;
      stall_check = 0;
      reg_write(REG_CONFIG, 0);
      cpl_delay_min = 1;
      cpl_delay_max = 40;

      first = model.draws.size();
      stream_begin();
      queue_closing_stream(RECOVERY_DRAWS);
      edges(60);
      port = last_port(first);
      if (port < 0) begin
        fail("ready recovery: no batch of the stream issued in 60 edges");
        return;
      end

      ready_mode[port] = READY_LOW;
      edges(holds[i]);
      ready_mode[port] = READY_HIGH;
      rise = core_edges;
      recovery_tail(first, rise, $sformatf("ready recovery, port %0d stopped for %0d cycles up to edge %0d", port,
                                           holds[i], rise));
    end
  endtask

  // A close-queue stall lasts until the queue is empty. A batch closed by
  // a draw taken at least three edges before the stall began (the skid
  // buffer and I1 hold the later ones) is then issued before the draws
  // resume, so its descriptor is valid by two edges after the first draw
  // taken after the stall.
  function automatic void check_stall_release(int first, string what);
    int       gap_at;
    longint   gap;
    longint   last;
    longint   resumed;
    longint   lag;
    longint   descriptor;
    int       late;
    dbc_batch batch;

    gap = 0;
    gap_at = -1;
    for (int i = first; i + 1 < model.draws.size(); i++) begin
      if (model.draws[i + 1].accept_cycle - model.draws[i].accept_cycle > gap) begin
        gap = model.draws[i + 1].accept_cycle - model.draws[i].accept_cycle;
        gap_at = i;
      end
    end
    if (gap_at < 0) return;
    last = model.draws[gap_at].accept_cycle;
    resumed = model.draws[gap_at + 1].accept_cycle;
    lag = 0;
    late = 0;
    for (int i = first; i < gap_at; i++) begin
      batch = model.draws[i].batch;
      if (batch == null || batch.closer == null) continue;
      descriptor = batch.last_beat_cycle - (batch.state_beats ? 2 : 0);
      if (batch.closer.accept_cycle > last - 3 || descriptor <= resumed + 2) continue;
      late++;
      if (descriptor - resumed > lag) lag = descriptor - resumed;
    end
    if (late > 0)
      fail($sformatf("%s: draws taken again at edge %0d after the stall from edge %0d, but %0d batches closed before the stall were still waiting, the last valid %0d edges later",
                     what, resumed, last, late, lag));
    else
      note($sformatf("%s: every batch closed before the stall from edge %0d issued before the draws resumed at edge %0d",
                     what, last, resumed));
  endfunction

  // Every credit at 0 fills the close queue and stalls the draws. Once the
  // credit is back, new records must not queue behind the old ones.
  task automatic test_credit_recovery();
    int     first;
    longint issued;
    longint restored;

    all_ready();
    resume_exact();
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CONFIG, 0);
    cpl_delay_min = 1;
    cpl_delay_max = 40;

    first = model.draws.size();
    stream_begin();
    queue_closing_stream(RECOVERY_DRAWS);
    edges(60);
    credit_write_live(0);

    // batches issued before the write took effect leave within a few edges
    edges(16);
    issued = batches_total();
    wait_stall("credit recovery");
    edges(20);
    if (batches_total() != issued)
      fail($sformatf("credit recovery: %0d batches left the ports with every credit at 0", batches_total() - issued));

    reg_write(REG_CREDIT, CREDIT_RESET);
    restored = core_edges;
    recovery_tail(first, restored, $sformatf("credit recovery, CREDIT back at edge %0d after a stall with %0d batches closed and waiting",
                                             restored, model.closed.size()));
    check_stall_release(first, "credit recovery");
  endtask

  // QUEUE ROOM

  // One port has all the credit and its front end stops, so its queue fills
  // while batches are still on their way in. The two state beats of a batch
  // reach the queue more than two edges after its issue, and the next batch
  // of a new state can be issued three cycles later, when it needs room for
  // five beats. The fill is left at 0 or 2 beats modulo 3, so that such a
  // batch comes when the queue has only 3 or 4 beats of room, and must wait.
  // Every port takes a turn, because each keeps its own count of beats in
  // flight.
  task automatic test_queue_room();
    int        stream_batches = 24;
    int        flip;
    int        residue;
    int        batch_beats [$];
    int        filled;
    int        issued;
    int        queued;
    int        waited;
    int        low;
    longint    seen;
    bit [31:0] batches_before;
    bit [31:0] batches_after;

    all_ready();
    resume_exact();
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CONFIG, 0);
    flip = prng.range(0, 1);

    for (int port = 0; port < 4; port++) begin
      residue = (port + flip) % 2 == 0 ? 0 : 2;
      reg_write(REG_CREDIT, 32'h40 << (8 * port));
      reg_read(REG_BATCHES, batches_before);
      seen = batches_total();
      ready_mode[port] = READY_LOW;

      // fill of new states and repeated ones
      batch_beats.delete();
      filled = 0;
      while (filled < 30 || filled % 3 != residue) begin
        if (filled == 0 || (filled < 30 && prng.chance(1, 2))) begin
          queue_state(new_block(), 0);
          batch_beats.push_back(3);
        end else begin
          batch_beats.push_back(1);
        end
        filled += batch_beats[batch_beats.size() - 1];
        void'(queue_draw(base(), 16'(prng.range(1, 500)), base(), 16'(prng.range(1, 8))));
      end

      // new states only, well past the queue
      repeat (stream_batches) begin
        queue_state(new_block(), 0);
        batch_beats.push_back(3);
        void'(queue_draw(base(), 16'(prng.range(1, 500)), base(), 16'(prng.range(1, 8))));
      end

      // The draws stall once the close queue backs up, and every batch issued
      // by then is counted a few edges later. A block that takes the whole
      // stream never stalls, so the wait also ends when the stream is sent.
      waited = 0;
      low = 0;
      while (low < 3 && (cmd_queue.size() > 0 || cmd_presented)) begin
        @(negedge core_clk);
        if (cmd_ready !== 1'b1) low++;
        else low = 0;
        if (++waited > 2000) fatal("queue room: the stream neither stalled nor was sent in 2000 edges");
      end
      edges(20);
      reg_read(REG_BATCHES, batches_after);
      issued = int'(batches_after - batches_before);
      queued = 0;
      for (int i = 0; i < issued && i < batch_beats.size(); i++) queued += batch_beats[i];
      if (batches_total() != seen)
        fail($sformatf("queue room: %0d batches left the ports with bat%0d_ready at 0 and no credit elsewhere",
                       batches_total() - seen, port));
      if (bat_valid[port] !== 1'b1)
        fail($sformatf("queue room: port %0d offers no beat with %0d batches issued to it", port, issued));
      if (issued > batch_beats.size() || queued > QUEUE_BEATS)
        fail($sformatf("queue room: port %0d took %0d batches, %0d beats, with bat%0d_ready at 0 (queue of %0d)",
                       port, issued, queued, port, QUEUE_BEATS));
      else if (queued < QUEUE_BEATS - 6)
        fail($sformatf("bench: queue room filled port %0d with only %0d beats", port, queued));
      note($sformatf("queue room: port %0d stopped, fill of %0d beats in %0d batches, %0d batches (%0d beats) issued to it, %0d beats of the stream held at the input",
                     port, filled, batch_beats.size() - stream_batches, issued, queued, cmd_queue.size() + cmd_presented));

      // release, then every batch whole and in close order
      ready_mode[port] = READY_HIGH;
      drain();
    end

    reg_write(REG_CREDIT, CREDIT_RESET);
    reg_write(REG_CONFIG, CONFIG_RESET);
  endtask

  // BLOCKED RESOURCE LANE

  // With every port at CREDIT 0, order-independent batches age one per draw
  // while the resource lane cannot issue. The window closes into the
  // resource queue until it holds four batches and keeps the other aged
  // batches open. When credit returns, every batch is issued, completed and
  // retired.
  task automatic test_resource_blocked();
    int        old_count;
    int        open_value;
    int        expected_open;
    longint    open_edge;
    longint    issued;
    bit [31:0] x;
    bit [31:0] y;

    quiesce();
    all_ready();
    resume_exact();
    bound_check = 0;
    stall_check = 0;
    reg_write(REG_CONFIG, 0);
    reg_write(REG_CREDIT, 0);
    issued = batches_total();

    // old batches, then abutting draws that join one batch after another,
    // each opened by the draw that its aged predecessor can no longer take
    old_count = window_depth - 6;
    queue_state(new_block(), 1);
    repeat (old_count) void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 16'(prng.range(1, 8))));
    x = base();
    y = base();
    for (int i = 0; i < 300; i++) void'(queue_draw(x + i, 1, y, 1));
    wait_sent();

    // OPEN_COUNT settles a few edges after the last close
    edges(40);
    read_open(open_value, open_edge);
    expected_open = model.open_count() - RESOURCE_RECORDS;
    if (model.aged_count() <= RESOURCE_RECORDS)
      fail($sformatf("bench: only %0d aged batches with the resource lane blocked", model.aged_count()));
    if (open_value != expected_open)
      fail($sformatf("resource lane blocked with %0d aged batches: OPEN_COUNT %0d read from edge %0d, expected %0d (%0d in the resource lane)",
                     model.aged_count(), open_value, open_edge, expected_open, RESOURCE_RECORDS));
    if (batches_total() != issued)
      fail($sformatf("resource lane blocked: %0d batches left the ports with every credit at 0", batches_total() - issued));
    note($sformatf("resource lane blocked: %0d batches open in the model, %0d of them aged, OPEN_COUNT %0d",
                   model.open_count(), model.aged_count(), open_value));

    reg_write(REG_CREDIT, CREDIT_RESET);
    drain();
    reg_write(REG_CONFIG, CONFIG_RESET);
  endtask

  // AGE BOUNDARY

  // Draws from `first` make up one issued batch of `count` draws, and the
  // draw after them is in another batch.
  function automatic void expect_batch(int first, int count, string what);
    dbc_batch batch;
    int       total;
    batch = model.draws[first].batch;
    if (batch == null || batch.port < 0) begin
      fail($sformatf("%s: draw %06h not issued", what, model.draws[first].draw_id));
      return;
    end
    total = 0;
    for (int i = first; i < first + count; i++) begin
      if (model.draws[i].batch != batch) begin
        fail($sformatf("%s: draw %0d of %0d left the batch of the first: %s", what, i - first + 1, count,
                       batch.describe()));
        return;
      end
      total += batch.kind == KIND_INSTANCE ? int'(model.draws[i].instance_count) : int'(model.draws[i].index_count);
    end
    if (batch.draws.size() != count || (count > 1 && batch.kind == KIND_NONE) ||
        (batch.kind == KIND_INSTANCE ? batch.instance_count : batch.index_count) != total)
      fail($sformatf("%s: expected one batch of %0d draws and %0d on its axis, seen %s", what, count, total,
                     batch.describe()));
    if (first + count < model.draws.size()) begin
      if (model.draws[first + count].batch == batch)
        fail($sformatf("%s: draw %0d after the first joined its batch: %s", what, count, batch.describe()));
    end
  endfunction

  task automatic test_age_boundary();
    int         first;
    int         other;
    int         youngest;
    bit [31:0]  a;
    bit [31:0]  b;
    bit [31:0]  c;
    bit [31:0]  d;
    bit [255:0] block_a;
    bit [255:0] block_b;
    dbc_batch   batch;

    all_ready();
    resume_exact();
    bound_check = 1;
    stall_check = 1;
    reg_write(REG_CONFIG, 0);

    // one order-dependent batch and 65 abutting draws, the last back to
    // back or after two idle cycles
    for (int gap = 0; gap <= 2; gap += 2) begin
      queue_state(new_block(), 0);
      a = base();
      b = base();
      first = planner.draws.size();
      for (int i = 0; i < 66; i++) void'(queue_draw(a + 10 * i, 10, b, 1, i == 65 ? gap : 0));
      queue_flush();
      wait_quiet();
      expect_batch(first, 65, $sformatf("65 abutting draws of one state, gap %0d", gap));
      expect_batch(first + 65, 1, $sformatf("the 65th draw after the first, gap %0d", gap));
    end

    // Draws of another state count towards the age, STATE packets and
    // unknown beats do not.
    block_a = new_block();
    block_b = new_block();
    queue_state(block_a, 1);
    a = base();
    b = base();
    first = planner.draws.size();
    void'(queue_draw(a, 10, b, 1));
    queue_state(block_b, 0);
    c = base();
    d = base();
    other = planner.draws.size();
    for (int i = 0; i < 63; i++) begin
      void'(queue_draw(c + 5 * i, 5, d, 1));
      if (i % 16 == 7) queue_unknown();
    end
    queue_state(block_a, 1);
    void'(queue_draw(a + 10, 10, b, 1));
    void'(queue_draw(a + 20, 10, b, 1));
    void'(queue_draw(a + 30, 10, b, 1));
    queue_flush();
    wait_quiet();
    expect_batch(other, 63, "draws of another state between");
    batch = model.draws[first].batch;
    if (batch == null || batch.port < 0 || model.draws[first + 64].batch != batch || batch.draws.size() != 2 ||
        batch.index_count != 20)
      fail($sformatf("the 64th draw after the first, after draws of another state: expected a batch of 2 draws and 20 indices, seen %s",
                     batch_size(batch)));
    expect_batch(first + 65, 2, "the 65th draw after the first and the one after it");

    // A full window whose oldest batch ages: the next opening draw closes
    // it by rule 2c, or a resource close takes it first. The bench cannot
    // tell the two apart, so neither is held to the bound.
    for (int gap = 0; gap <= 2; gap += 2) begin
      queue_state(new_block(), 1);
      first = planner.draws.size();
      repeat (window_depth - 1) void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 1));
      c = base();
      d = base();
      youngest = planner.draws.size();
      for (int i = 0; i < 66 - window_depth; i++) void'(queue_draw(c + i, 1, d, 1));
      void'(queue_draw(base(), 7, base(), 1, gap));
      queue_flush();
      wait_quiet();
      expect_batch(first, 1, $sformatf("aged oldest batch of a full window, gap %0d", gap));
      expect_batch(youngest, 66 - window_depth, $sformatf("youngest batch of a full window, gap %0d", gap));
      expect_batch(first + 65, 1, $sformatf("draw that finds the window full, gap %0d", gap));
    end
    check_counters("after the age boundary cases");
    reg_write(REG_CONFIG, CONFIG_RESET);
  endtask

  // MISS COUNTS

  // The bound and the input rate are checked on every batch and cycle, and
  // reported together at the end of the test.
  task automatic start_counting();
    bound_check = 1;
    stall_check = 1;
    count_misses = 1;
    bound_misses = 0;
    stall_misses = 0;
    first_bound_miss = "";
    first_stall_miss = "";
    latency_max = 0;
    latency_batches = 0;
    peak_numbers = 0;
    peak_places = 0;
    first_low = "";
  endtask

  function automatic string miss_text();
    string text;
    text = $sformatf("%0d draw-closed batches, largest latency %0d edges, %0d above %0d; cmd_ready 0 for %0d cycles outside drains",
                     latency_batches, latency_max, bound_misses, LATENCY_BOUND, stall_misses);
    if (resource_watch)
      text = {text, $sformatf("; at most %0d batch numbers and %0d sequence places in use", peak_numbers, peak_places)};
    if (bound_misses > 0) text = {text, "; first late batch: ", first_bound_miss};
    if (stall_misses > 0) text = {text, "; first stall: ", first_stall_miss};
    if (first_low != "") text = {text, "; first resource below its threshold: ", first_low};
    return text;
  endfunction

  // With every port ready the aged batches keep every resource far from its
  // threshold, so a low resource fails a test that watches for it.
  task automatic stop_counting(string summary);
    count_misses = 0;
    if (!finished) $display("FIGURE issue_latency_max %0d", latency_max);
    if (bound_misses > 0 || stall_misses > 0 || first_low != "") fail(summary);
    bound_check = 0;
    stall_check = 0;
    bound_from = -1;
    resource_watch = 0;
    first_low = "";
  endtask

  // CLOSE LATENCY

  // Old order-independent batches hold back retire until batch numbers run
  // low, so resource closes fall between the closes by rule 2b of short
  // batches, most of them in a new state that the state table must write.
  task automatic test_close_latency();
    int     rounds;
    int     old_count;
    int     batch_count;
    int     first;
    int     worst;
    int     over;
    int     counted;
    int     missed_rounds;
    int     worst_round;
    int     worst_all;
    int     batches_all;
    int     resource_count;
    longint worst_edge;
    longint worst_edge_all;
    longint flush_edge;
    bit [31:0] x;
    dbc_draw draw;

    all_ready();
    bound_check = 0;
    stall_check = 0;
    cpl_delay_min = 1;
    cpl_delay_max = 6;
    rounds = 16;
    void'($value$plusargs("rounds=%d", rounds));
    missed_rounds = 0;
    worst_all = 0;
    worst_round = -1;
    worst_edge_all = -1;
    batches_all = 0;
    reg_write(REG_CONFIG, 0);

    for (int round = 0; round < rounds; round++) begin
      old_count = prng.range(6, 12);
      batch_count = prng.range(200, 260);
      first = model.draws.size();
      repeat (old_count) begin
        queue_state(new_block(), 1);
        void'(queue_draw(base(), 16'(prng.range(1, 300)), base(), 16'(prng.range(1, 8))));
      end
      for (int k = 0; k < batch_count; k++) begin
        x = base();
        if (k == 0 || prng.chance(80, 100)) queue_state(new_block(), 0, prng.chance(3, 100));
        void'(queue_draw(x, 1, 0, 1, k > 0 && prng.chance(3, 100)));
        if (prng.chance(1, 2)) void'(queue_draw(x + 1, 1, 0, 1));
      end
      wait_sent();
      flush_edge = core_edges;
      drain();

      resource_count = 0;
      for (int i = first; i < first + old_count; i++) begin
        draw = model.draws[i];
        if (draw.batch != null && draw.batch.last_beat_cycle < flush_edge) resource_count++;
      end
      next_draw_latency(first + old_count, model.draws.size(), worst, over, counted, worst_edge);
      batches_all += counted;
      if (over > 0) missed_rounds++;
      if (worst > worst_all || worst_round < 0) begin
        worst_all = worst;
        worst_round = round;
        worst_edge_all = worst_edge;
      end
      note($sformatf("close latency round %0d: %0d old batches (%0d closed before the FLUSH), %0d draw-closed batches, largest latency %0d edges, %0d above %0d",
                     round, old_count, resource_count, counted, worst, over, LATENCY_BOUND));
    end

    if (missed_rounds > 0)
      fail($sformatf("latency bound: %0d of %0d rounds have a draw-closed batch above %0d edges, the largest %0d edges in round %0d (closing draw at edge %0d)",
                     missed_rounds, rounds, LATENCY_BOUND, worst_all, worst_round, worst_edge_all));
    else
      note($sformatf("close latency: %0d rounds, %0d draw-closed batches, largest latency %0d edges", rounds,
                     batches_all, worst_all));
    reg_write(REG_CONFIG, CONFIG_RESET);
    resume_exact();
  endtask

  // RUN

  function automatic longint unsigned name_hash(string text);
    longint unsigned value;
    value = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < text.len(); i++) value = (value ^ text[i]) * 64'h0000_0100_0000_01B3;
    return value;
  endfunction

  initial begin
    bit [63:0] start;
    bit [63:0] mixed;
    string     tests[$];
    int        piece;
    void'($value$plusargs("test=%s", test_name));

    // a comma-separated list runs its tests one after another, each from its own seed
    piece = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == 8'h2C) begin
        tests.push_back(test_name.substr(piece, i - 1));
        piece = i + 1;
      end
    end

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_depth=%d", expected_depth));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    // The simulator passed a constant when new() got this expression directly.
    mixed = seed ^ name_hash(tests[0]);
    prng = new(mixed);
    model = new(32);
    planner = new(32);
    planner.aged_leave = 1;
    planner.keep_points = 0;
    start = prng.next64();
    next_draw_id = start[23:0];

    start_run();
    foreach (tests[i]) begin
      if (i > 0) begin
        all_ready();
        drain();
        mixed = seed ^ name_hash(tests[i]);
        prng = new(mixed);
        note($sformatf("test %s, seed %0d", tests[i], seed));
      end
      case (tests[i])
        "workload":     test_workload();
        "merges":       test_merges();
        "order":        test_order();
        "flush":        test_flush();
        "backpressure": test_backpressure();
        "errors":       test_errors();
        "resources":    test_resources();
        "registers":    test_registers();
        "resets_core":  test_resets_core();
        "resets_cfg":   test_resets_cfg();
        "random":       test_random();
        "idle_timer":   test_idle_timer();
        "sustained":    test_sustained();
        "sustained_open": test_sustained_open();
        "close_latency": test_close_latency();
        "aged_states":  test_aged_states();
        "resource_joins": test_resource_joins();
        "mixed":        test_mixed();
        "ready_recovery":  test_ready_recovery();
        "credit_recovery": test_credit_recovery();
        "queue_room":   test_queue_room();
        "resource_blocked": test_resource_blocked();
        "age_boundary": test_age_boundary();
        default:        fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #400000;
    fatal("watchdog: run not finished after 400 us");
  end

endmodule
