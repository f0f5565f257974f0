// Register file on cfg_clk with a four-phase crossing to the core-side registers and counters.
module dbc_regs
  import dbc_pkg::*;
(
  // CFG DOMAIN
  input  logic        cfg_clk,
  input  logic        cfg_rst_early,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [7:0]  window_depth,

  // CORE DOMAIN
  input  logic        core_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        core_rst_early,  // no ready, valid or acknowledge port flop on core_clk
  // verilator lint_on UNUSEDSIGNAL
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        event_unknown,
  input  logic        event_state_split,
  input  logic        event_no_state,
  input  logic        event_draw,
  input  logic [1:0]  event_batch,       // one per issue lane
  input  logic [3:0]  event_stray,
  input  logic [7:0]  open_count,
  output logic [15:0] idle_timeout,
  output logic [6:0]  credit_limit [PORT_COUNT]
);

  // REGISTER MAP
  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_PARAM         = 8'h01;
  localparam logic [7:0]  ADDR_CONFIG        = 8'h02;
  localparam logic [7:0]  ADDR_CREDIT        = 8'h03;
  localparam logic [7:0]  ADDR_STATUS        = 8'h04;
  localparam logic [7:0]  ADDR_UNKNOWN_COUNT = 8'h05;
  localparam logic [7:0]  ADDR_STRAY_COUNT   = 8'h06;
  localparam logic [7:0]  ADDR_NOSTATE_COUNT = 8'h07;
  localparam logic [7:0]  ADDR_DRAW_COUNT    = 8'h08;
  localparam logic [7:0]  ADDR_BATCH_COUNT   = 8'h09;
  localparam logic [7:0]  ADDR_OPEN_COUNT    = 8'h0A;

  localparam logic [31:0] BLOCK_ID      = 32'h4D44_4243;
  localparam logic [15:0] TIMEOUT_RESET = 16'd64;
  localparam logic [6:0]  CREDIT_RESET  = 7'd64;
  localparam logic [6:0]  CREDIT_MAX    = 7'd64;

  // An access that finds the core in reset is answered with 0 only after the
  // core has been seen in reset for four edges in a row. The last of those
  // samples is taken after the access began, so an access started after the
  // core reset ends is always served by the core.
  localparam logic [1:0]  RESET_WAIT = 2'd3;

  // The read word is checked for three edges after its capture and cleared if
  // the core is seen in reset. A core reset that could have changed the word
  // under the capture always shows within those edges.
  localparam logic [1:0]  CHECK_WAIT = 2'd2;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_CROSS,
    CFG_CHECK,
    CFG_ACK
  } cfg_state_t;

  // CROSSING LEVELS
  logic        request_q;
  logic        request_seen;
  logic        core_acknowledge_q;
  logic        acknowledge_seen;
  logic        core_running_q;
  logic        core_running;

  // CORE RESET STATE
  // The core sends "running" rather than its reset, so the synchroniser's own
  // reset value reads as a core in reset, and no access is launched after a
  // cfg reset before the first true sample arrives.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  dbc_sync u_running_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (core_running_q),
    .sync_out (core_running)
  );

  dbc_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (core_acknowledge_q),
    .sync_out (acknowledge_seen)
  );

  dbc_sync u_request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  // CFG ADDRESS DECODE
  logic addr_core;
  logic addr_config;
  logic addr_credit;
  logic needs_core;

  assign addr_core   = (reg_addr >= ADDR_STATUS) & (reg_addr <= ADDR_OPEN_COUNT);
  assign addr_config = reg_addr == ADDR_CONFIG;
  assign addr_credit = reg_addr == ADDR_CREDIT;
  assign needs_core  = addr_core | (reg_we & (addr_config | addr_credit));

  // CFG CONTROL
  cfg_state_t state_q;
  logic [1:0] wait_count_q;

  logic start;
  logic serve_local;
  logic core_free;
  logic launch;
  logic give_up;
  logic abort;
  logic capture;
  logic check_done;
  logic finish;

  assign start       = (state_q == CFG_IDLE) & reg_req;
  assign serve_local = start & !needs_core;
  assign core_free   = core_running & !acknowledge_seen;
  assign launch      = ((start & needs_core) | (state_q == CFG_WAIT)) & core_free;
  assign give_up     = (state_q == CFG_WAIT) & !core_running & (wait_count_q == RESET_WAIT);
  assign abort       = (state_q == CFG_CROSS) & !core_running;
  assign capture     = (state_q == CFG_CROSS) & core_running & acknowledge_seen;
  assign check_done  = (state_q == CFG_CHECK) & (wait_count_q == CHECK_WAIT);
  assign finish      = (state_q == CFG_ACK) & !reg_req;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state_q      <= CFG_IDLE;
      wait_count_q <= '0;
      request_q    <= 1'b0;
    end else begin
      wait_count_q <= '0;
      if (launch) begin
        state_q   <= CFG_CROSS;
        request_q <= 1'b1;
      end else if (serve_local | give_up | abort | check_done) begin
        state_q   <= CFG_ACK;
        request_q <= 1'b0;
      end else if (capture) begin
        state_q   <= CFG_CHECK;
        request_q <= 1'b0;
      end else if (start) begin
        state_q   <= CFG_WAIT;
      end else if (finish) begin
        state_q   <= CFG_IDLE;
      end

      if ((state_q == CFG_WAIT) & !core_running & !give_up) begin
        wait_count_q <= wait_count_q + 2'd1;
      end
      if ((state_q == CFG_CHECK) & !check_done) begin
        wait_count_q <= wait_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_early) begin
      reg_ack <= 1'b0;
    end else if (serve_local | give_up | abort | check_done) begin
      reg_ack <= 1'b1;
    end else if (finish) begin
      reg_ack <= 1'b0;
    end
  end

  // CFG REGISTERS
  logic [15:0] config_q;
  logic [6:0]  credit_q [PORT_COUNT];
  logic        config_write;
  logic        credit_write;
  logic        config_clk;
  logic        credit_clk;

  assign config_write = start & reg_we & addr_config;
  assign credit_write = start & reg_we & addr_credit;

  dbc_clock_gate u_config_gate (
    .clk         (cfg_clk),
    .enable      (config_write | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (cfg_rst) begin
      config_q <= TIMEOUT_RESET;
    end else begin
      config_q <= reg_wdata[15:0];
    end
  end

  dbc_clock_gate u_credit_gate (
    .clk         (cfg_clk),
    .enable      (credit_write | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (cfg_rst) begin
        credit_q[port] <= CREDIT_RESET;
      end else begin
        credit_q[port] <= reg_wdata[8*port +: 7];
      end
    end
  end

  // REQUEST BUNDLE
  // The bundle is held for one edge into a cfg reset, because the core side
  // can take it until it sees the request fall, which is well under one
  // cfg_clk cycle.
  logic        bundle_we_q;
  logic [3:0]  bundle_addr_q;
  logic [31:0] bundle_wdata_q;
  logic        bundle_clk;

  dbc_clock_gate u_bundle_gate (
    .clk         (cfg_clk),
    .enable      (launch | (cfg_rst & !request_q)),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  // Launch from the wait state uses the port fields, which the master holds
  // while reg_req is 1.
  always_ff @(posedge bundle_clk) begin
    if (cfg_rst) begin
      bundle_we_q    <= 1'b0;
      bundle_addr_q  <= '0;
      bundle_wdata_q <= '0;
    end else begin
      bundle_we_q    <= reg_we;
      bundle_addr_q  <= reg_addr[3:0];
      bundle_wdata_q <= reg_wdata;
    end
  end

  // READ DATA
  logic [31:0] local_value;
  logic [31:0] core_rdata_q;
  logic [31:0] read_next;
  logic        read_load;
  logic        read_clk;

  always_comb begin
    local_value = '0;
    if (!reg_we) begin
      case (reg_addr)
        ADDR_ID:     local_value = BLOCK_ID;
        ADDR_PARAM:  local_value = {24'd0, window_depth};
        ADDR_CONFIG: local_value = {16'd0, config_q};
        ADDR_CREDIT: begin
          for (int port = 0; port < PORT_COUNT; port++) begin
            local_value[8*port +: 7] = credit_q[port];
          end
        end
        default:     local_value = '0;
      endcase
    end
  end

  always_comb begin
    read_next = '0;
    if (serve_local) begin
      read_next = local_value;
    end else if (capture & !bundle_we_q) begin
      read_next = core_rdata_q;
    end
  end

  // Give up, abort, a core reset seen during the check and the end of the
  // access all clear the word.
  assign read_load = serve_local | give_up | abort | capture | finish
                   | ((state_q == CFG_CHECK) & !core_running);

  dbc_clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (read_load | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_next;
    end
  end

  // CORE HANDSHAKE
  logic taken_q;
  logic take;

  assign take = request_seen & !taken_q & !core_acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken_q            <= 1'b0;
      core_acknowledge_q <= 1'b0;
    end else begin
      taken_q            <= take;
      core_acknowledge_q <= taken_q | (core_acknowledge_q & request_seen);
    end
  end

  // CORE BUNDLE
  logic        core_we_q;
  logic [3:0]  core_addr_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] core_wdata_q;  // bits 23 and 31 belong to no field
  // verilator lint_on UNUSEDSIGNAL
  logic        core_bundle_clk;

  dbc_clock_gate u_core_bundle_gate (
    .clk         (core_clk),
    .enable      (take | core_rst),
    .test_enable (scan_en),
    .gated_clk   (core_bundle_clk)
  );

  always_ff @(posedge core_bundle_clk) begin
    if (core_rst) begin
      core_we_q    <= 1'b0;
      core_addr_q  <= '0;
      core_wdata_q <= '0;
    end else begin
      core_we_q    <= bundle_we_q;
      core_addr_q  <= bundle_addr_q;
      core_wdata_q <= bundle_wdata_q;
    end
  end

  logic status_write;
  logic timeout_write;
  logic limit_write;
  logic core_read;

  assign status_write  = taken_q & core_we_q & (core_addr_q == ADDR_STATUS[3:0]);
  assign timeout_write = taken_q & core_we_q & (core_addr_q == ADDR_CONFIG[3:0]);
  assign limit_write   = taken_q & core_we_q & (core_addr_q == ADDR_CREDIT[3:0]);
  assign core_read     = taken_q & !core_we_q;

  // EVENT REGISTERS
  logic       unknown_q;
  logic       state_split_q;
  logic       no_state_q;
  logic       draw_q;
  logic [1:0] batch_q;
  logic [3:0] stray_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      unknown_q     <= 1'b0;
      state_split_q <= 1'b0;
      no_state_q    <= 1'b0;
      draw_q        <= 1'b0;
      batch_q       <= '0;
      stray_q       <= '0;
    end else begin
      unknown_q     <= event_unknown;
      state_split_q <= event_state_split;
      no_state_q    <= event_no_state;
      draw_q        <= event_draw;
      batch_q       <= event_batch;
      stray_q       <= event_stray;
    end
  end

  // STATUS
  // A write clears only the bits it names, and an event in the same edge
  // sets its bit again.
  logic [3:0] status_q;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {state_split_q, no_state_q, |stray_q, unknown_q};
  assign status_clear = status_write ? core_wdata_q[3:0] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // COUNTERS
  function automatic logic [15:0] saturating_add(logic [15:0] value, logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [2:0]  stray_total;
  logic [15:0] unknown_count_q;
  logic [15:0] stray_count_q;
  logic [15:0] no_state_count_q;
  logic [31:0] draw_count_q;
  logic [31:0] batch_count_q;
  logic        unknown_clk;
  logic        stray_clk;
  logic        no_state_clk;
  logic        draw_clk;
  logic        batch_clk;

  assign stray_total = {2'd0, stray_q[0]} + {2'd0, stray_q[1]} + {2'd0, stray_q[2]} + {2'd0, stray_q[3]};

  dbc_clock_gate u_unknown_gate (
    .clk         (core_clk),
    .enable      (unknown_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (unknown_clk)
  );

  always_ff @(posedge unknown_clk) begin
    if (core_rst) begin
      unknown_count_q <= '0;
    end else begin
      unknown_count_q <= saturating_add(unknown_count_q, 3'd1);
    end
  end

  dbc_clock_gate u_stray_gate (
    .clk         (core_clk),
    .enable      ((|stray_q) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stray_clk)
  );

  always_ff @(posedge stray_clk) begin
    if (core_rst) begin
      stray_count_q <= '0;
    end else begin
      stray_count_q <= saturating_add(stray_count_q, stray_total);
    end
  end

  dbc_clock_gate u_no_state_gate (
    .clk         (core_clk),
    .enable      (no_state_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (no_state_clk)
  );

  always_ff @(posedge no_state_clk) begin
    if (core_rst) begin
      no_state_count_q <= '0;
    end else begin
      no_state_count_q <= saturating_add(no_state_count_q, 3'd1);
    end
  end

  dbc_clock_gate u_draw_gate (
    .clk         (core_clk),
    .enable      (draw_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (draw_clk)
  );

  always_ff @(posedge draw_clk) begin
    if (core_rst) begin
      draw_count_q <= '0;
    end else begin
      draw_count_q <= draw_count_q + 32'd1;
    end
  end

  dbc_clock_gate u_batch_gate (
    .clk         (core_clk),
    .enable      ((|batch_q) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (core_rst) begin
      batch_count_q <= '0;
    end else begin
      batch_count_q <= batch_count_q + 32'(batch_q[0]) + 32'(batch_q[1]);
    end
  end

  // CORE READ
  logic [31:0] core_value;
  logic        core_read_clk;

  always_comb begin
    case (core_addr_q)
      ADDR_STATUS[3:0]:        core_value = {28'd0, status_q};
      ADDR_UNKNOWN_COUNT[3:0]: core_value = {16'd0, unknown_count_q};
      ADDR_STRAY_COUNT[3:0]:   core_value = {16'd0, stray_count_q};
      ADDR_NOSTATE_COUNT[3:0]: core_value = {16'd0, no_state_count_q};
      ADDR_DRAW_COUNT[3:0]:    core_value = draw_count_q;
      ADDR_BATCH_COUNT[3:0]:   core_value = batch_count_q;
      ADDR_OPEN_COUNT[3:0]:    core_value = {24'd0, open_count};
      default:                 core_value = '0;
    endcase
  end

  dbc_clock_gate u_core_read_gate (
    .clk         (core_clk),
    .enable      (core_read | core_rst),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    if (core_rst) begin
      core_rdata_q <= '0;
    end else begin
      core_rdata_q <= core_value;
    end
  end

  // APPLIED CONFIGURATION
  logic timeout_clk;
  logic limit_clk;

  dbc_clock_gate u_timeout_gate (
    .clk         (core_clk),
    .enable      (timeout_write | core_rst),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (core_rst) begin
      idle_timeout <= TIMEOUT_RESET;
    end else begin
      idle_timeout <= core_wdata_q[15:0];
    end
  end

  dbc_clock_gate u_limit_gate (
    .clk         (core_clk),
    .enable      (limit_write | core_rst),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (core_rst) begin
        credit_limit[port] <= CREDIT_RESET;
      end else if (core_wdata_q[8*port +: 7] > CREDIT_MAX) begin
        credit_limit[port] <= CREDIT_MAX;
      end else begin
        credit_limit[port] <= core_wdata_q[8*port +: 7];
      end
    end
  end

  // CHECKS
  request_only_in_cross: assert property (@(posedge cfg_clk) disable iff (cfg_rst)
    request_q == (state_q == CFG_CROSS));
  acknowledge_only_in_ack: assert property (@(posedge cfg_clk) disable iff (cfg_rst_early)
    !reg_ack || (state_q == CFG_ACK));
  take_once: assert property (@(posedge core_clk) disable iff (core_rst)
    !(taken_q & core_acknowledge_q));

endmodule
