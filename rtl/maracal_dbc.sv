// Draw-batch coalescer between the command processor and four geometry front ends.
module maracal_dbc
  import dbc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // COMMAND INPUT
  input  logic         cmd_valid,
  input  logic [7:0]   cmd_type,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  // BATCH PORTS
  output logic         bat0_valid,
  output logic [127:0] bat0_data,
  output logic [15:0]  bat0_tag,
  input  logic         bat0_ready,
  output logic         bat1_valid,
  output logic [127:0] bat1_data,
  output logic [15:0]  bat1_tag,
  input  logic         bat1_ready,
  output logic         bat2_valid,
  output logic [127:0] bat2_data,
  output logic [15:0]  bat2_tag,
  input  logic         bat2_ready,
  output logic         bat3_valid,
  output logic [127:0] bat3_data,
  output logic [15:0]  bat3_tag,
  input  logic         bat3_ready,

  // COMPLETION RETURNS
  input  logic         cpl0_valid,
  input  logic [15:0]  cpl0_tag,
  input  logic         cpl1_valid,
  input  logic [15:0]  cpl1_tag,
  input  logic         cpl2_valid,
  input  logic [15:0]  cpl2_tag,
  input  logic         cpl3_valid,
  input  logic [15:0]  cpl3_tag,

  // RETIRE OUTPUT
  output logic         ret_valid,
  output logic [23:0]  ret_data,
  input  logic         ret_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,  // used by the tester only
  input  logic [15:0]  scan_in,    // chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_early;
  logic core_rst;
  logic cfg_rst_early;
  logic cfg_rst;

  dbc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_early   (core_rst_early),
    .rst         (core_rst)
  );

  dbc_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_early   (cfg_rst_early),
    .rst         (cfg_rst)
  );

  // INGRESS TO WINDOW AND STATE UNIT
  logic         in_valid;
  logic         in_draw;
  logic         in_state_low;
  logic         in_state_high;
  logic         in_flush;
  logic         in_order_independent;
  logic [127:0] in_data;
  logic [31:0]  in_index_end;
  logic         ahead_load;
  logic [95:0]  ahead_data;
  logic [31:0]  ahead_index_end;
  logic [31:0]  ahead_instance_end;
  logic [31:0]  in_instance_end;
  logic [47:0]  in_crc;
  logic         in_hold;
  logic         timeout_pending;
  logic         timeout_start;
  logic         window_open;
  logic         window_draining;

  // STATE UNIT
  logic         new_state_valid;
  logic [47:0]  new_state_hash;
  logic         new_state_order_independent;
  logic [6:0]   current_state_slot;
  logic [47:0]  current_state_hash;
  logic         current_state_order_independent;
  logic         state_reference;
  logic         state_slot_low;
  logic         state_slot_empty;
  logic         state_read;
  logic [6:0]   state_read_slot;
  logic [255:0] state_read_data;
  logic         state_read_block;
  logic         state_write_waiting;
  logic         state_write_allowed;
  logic [1:0]   state_release;
  logic [6:0]   state_release_slot [2];

  // PAYLOAD STORE
  logic [6:0]   payload_offer;
  logic         payload_offer_valid;
  logic         payload_take;
  logic         payload_low;
  logic         payload_empty;
  logic [1:0]   payload_read;
  logic [6:0]   payload_read_slot [2];
  logic [63:0]  payload_read_data [2];

  // WINDOW, DISTRIBUTOR AND RETIRE UNIT
  logic [1:0]    close_valid;
  close_record_t close_record [2];
  logic [3:0]    close_queue_level;
  logic          resource_valid;
  logic [2:0]    resource_queue_level;
  logic          pipeline_drained;
  logic [7:0]    batch_offer;
  logic [5:0]    batch_offer_generation;
  logic          batch_offer_valid;
  logic          batch_take;
  logic          batch_low;
  logic          draw_write_valid;
  logic [23:0]   draw_write_id;
  logic [7:0]    draw_write_batch;
  logic          sequence_low;
  logic          sequence_full;
  logic [1:0]    issue_valid;
  logic [7:0]    issue_batch [2];
  logic [1:0]    issue_port [2];
  logic [3:0]    credit_return;

  // PORT QUEUES
  logic [3:0]   beat_write;
  logic [127:0] beat_data [PORT_COUNT];
  logic [6:0]   queue_free [PORT_COUNT];
  logic [3:0]   queue_empty;

  // REGISTERS AND EVENTS
  logic         event_unknown;
  logic         event_state_split;
  logic         event_no_state;
  logic         event_draw;
  logic [1:0]   event_batch;
  logic [3:0]   event_stray;
  logic [7:0]   open_count;
  logic [15:0]  idle_timeout;
  logic [6:0]   credit_limit [PORT_COUNT];

  // COMPLETIONS
  logic [3:0]   cpl_valid;
  logic [15:0]  cpl_tag [PORT_COUNT];

  assign cpl_valid  = {cpl3_valid, cpl2_valid, cpl1_valid, cpl0_valid};
  assign cpl_tag[0] = cpl0_tag;
  assign cpl_tag[1] = cpl1_tag;
  assign cpl_tag[2] = cpl2_tag;
  assign cpl_tag[3] = cpl3_tag;

  // UNITS
  dbc_ingress u_ingress (
    .clk                  (core_clk),
    .rst_early            (core_rst_early),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_type             (cmd_type),
    .cmd_data             (cmd_data),
    .cmd_ready            (cmd_ready),
    .in_valid             (in_valid),
    .in_draw              (in_draw),
    .in_state_low         (in_state_low),
    .in_state_high        (in_state_high),
    .in_flush             (in_flush),
    .in_order_independent (in_order_independent),
    .in_data              (in_data),
    .in_index_end         (in_index_end),
    .in_instance_end      (in_instance_end),
    .in_crc               (in_crc),
    .in_hold              (in_hold),
    .idle_timeout         (idle_timeout),
    .window_open          (window_open),
    .window_draining      (window_draining),
    .timeout_pending      (timeout_pending),
    .timeout_start        (timeout_start),
    .ahead_load           (ahead_load),
    .ahead_data           (ahead_data),
    .ahead_index_end      (ahead_index_end),
    .ahead_instance_end   (ahead_instance_end),
    .event_unknown        (event_unknown),
    .event_state_split    (event_state_split),
    .event_no_state       (event_no_state),
    .event_draw           (event_draw)
  );

  dbc_state_unit u_state_unit (
    .clk                             (core_clk),
    .rst_early                       (core_rst_early),
    .rst                             (core_rst),
    .scan_en                         (scan_en),
    .in_valid                        (in_valid),
    .in_state_low                    (in_state_low),
    .in_state_high                   (in_state_high),
    .in_order_independent            (in_order_independent),
    .in_data                         (in_data),
    .in_crc                          (in_crc),
    .in_hold                         (in_hold),
    .new_state_valid                 (new_state_valid),
    .new_state_hash                  (new_state_hash),
    .new_state_order_independent     (new_state_order_independent),
    .current_state_slot              (current_state_slot),
    .current_state_hash              (current_state_hash),
    .current_state_order_independent (current_state_order_independent),
    .state_reference                 (state_reference),
    .state_release                   (state_release),
    .state_release_slot              (state_release_slot),
    .state_slot_low                  (state_slot_low),
    .state_slot_empty                (state_slot_empty),
    .state_read                      (state_read),
    .state_read_slot                 (state_read_slot),
    .state_read_data                 (state_read_data),
    .state_write_allowed             (state_write_allowed),
    .state_read_block                (state_read_block),
    .state_write_waiting             (state_write_waiting)
  );

  dbc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                             (core_clk),
    .rst_early                       (core_rst_early),
    .rst                             (core_rst),
    .scan_en                         (scan_en),
    .in_valid                        (in_valid),
    .in_draw                         (in_draw),
    .in_state_low                    (in_state_low),
    .in_state_high                   (in_state_high),
    .in_data                         (in_data),
    .in_flush                        (in_flush),
    .in_index_end                    (in_index_end),
    .in_instance_end                 (in_instance_end),
    .in_hold                         (in_hold),
    .ahead_load                      (ahead_load),
    .ahead_data                      (ahead_data),
    .ahead_index_end                 (ahead_index_end),
    .ahead_instance_end              (ahead_instance_end),
    .new_state_valid                 (new_state_valid),
    .new_state_hash                  (new_state_hash),
    .new_state_order_independent     (new_state_order_independent),
    .current_state_slot              (current_state_slot),
    .current_state_hash              (current_state_hash),
    .current_state_order_independent (current_state_order_independent),
    .state_slot_low                  (state_slot_low),
    .state_slot_empty                (state_slot_empty),
    .state_reference                 (state_reference),
    .payload_offer                   (payload_offer),
    .payload_offer_valid             (payload_offer_valid),
    .payload_low                     (payload_low),
    .payload_empty                   (payload_empty),
    .payload_take                    (payload_take),
    .batch_offer                     (batch_offer),
    .batch_offer_generation          (batch_offer_generation),
    .batch_offer_valid               (batch_offer_valid),
    .batch_low                       (batch_low),
    .sequence_low                    (sequence_low),
    .sequence_full                   (sequence_full),
    .batch_take                      (batch_take),
    .draw_write_valid                (draw_write_valid),
    .draw_write_id                   (draw_write_id),
    .draw_write_batch                (draw_write_batch),
    .close_queue_level               (close_queue_level),
    .resource_queue_level            (resource_queue_level),
    .pipeline_drained                (pipeline_drained),
    .close_valid                     (close_valid),
    .close_record                    (close_record),
    .resource_valid                  (resource_valid),
    .timeout_pending                 (timeout_pending),
    .timeout_start                   (timeout_start),
    .window_open                     (window_open),
    .window_draining                 (window_draining),
    .open_count                      (open_count)
  );

  dbc_payload u_payload (
    .clk                 (core_clk),
    .rst_early           (core_rst_early),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .in_data             (in_data),
    .payload_offer       (payload_offer),
    .payload_offer_valid (payload_offer_valid),
    .payload_take        (payload_take),
    .payload_low         (payload_low),
    .payload_empty       (payload_empty),
    .payload_read        (payload_read),
    .payload_read_slot   (payload_read_slot),
    .payload_read_data   (payload_read_data)
  );

  dbc_distributor u_distributor (
    .clk                  (core_clk),
    .rst_early            (core_rst_early),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .close_valid          (close_valid),
    .close_record         (close_record),
    .resource_valid       (resource_valid),
    .resource_record      (close_record[1]),
    .close_queue_level    (close_queue_level),
    .resource_queue_level (resource_queue_level),
    .pipeline_drained     (pipeline_drained),
    .state_read           (state_read),
    .state_read_slot      (state_read_slot),
    .state_read_data      (state_read_data),
    .state_read_block     (state_read_block),
    .state_write_waiting  (state_write_waiting),
    .state_write_allowed  (state_write_allowed),
    .state_release        (state_release),
    .state_release_slot   (state_release_slot),
    .payload_read         (payload_read),
    .payload_read_slot    (payload_read_slot),
    .payload_read_data    (payload_read_data),
    .beat_write           (beat_write),
    .beat_data            (beat_data),
    .queue_free           (queue_free),
    .queue_empty          (queue_empty),
    .credit_limit         (credit_limit),
    .issue_valid          (issue_valid),
    .issue_batch          (issue_batch),
    .issue_port           (issue_port),
    .credit_return        (credit_return),
    .event_batch          (event_batch)
  );

  // BATCH PORTS
  dbc_port_queue u_port_queue_0 (
    .clk         (core_clk),
    .rst_early   (core_rst_early),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .beat_write  (beat_write[0]),
    .beat_data   (beat_data[0]),
    .queue_free  (queue_free[0]),
    .queue_empty (queue_empty[0]),
    .bat_valid   (bat0_valid),
    .bat_data    (bat0_data),
    .bat_tag     (bat0_tag),
    .bat_ready   (bat0_ready)
  );

  dbc_port_queue u_port_queue_1 (
    .clk         (core_clk),
    .rst_early   (core_rst_early),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .beat_write  (beat_write[1]),
    .beat_data   (beat_data[1]),
    .queue_free  (queue_free[1]),
    .queue_empty (queue_empty[1]),
    .bat_valid   (bat1_valid),
    .bat_data    (bat1_data),
    .bat_tag     (bat1_tag),
    .bat_ready   (bat1_ready)
  );

  dbc_port_queue u_port_queue_2 (
    .clk         (core_clk),
    .rst_early   (core_rst_early),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .beat_write  (beat_write[2]),
    .beat_data   (beat_data[2]),
    .queue_free  (queue_free[2]),
    .queue_empty (queue_empty[2]),
    .bat_valid   (bat2_valid),
    .bat_data    (bat2_data),
    .bat_tag     (bat2_tag),
    .bat_ready   (bat2_ready)
  );

  dbc_port_queue u_port_queue_3 (
    .clk         (core_clk),
    .rst_early   (core_rst_early),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .beat_write  (beat_write[3]),
    .beat_data   (beat_data[3]),
    .queue_free  (queue_free[3]),
    .queue_empty (queue_empty[3]),
    .bat_valid   (bat3_valid),
    .bat_data    (bat3_data),
    .bat_tag     (bat3_tag),
    .bat_ready   (bat3_ready)
  );

  // RETIRE
  dbc_retire u_retire (
    .clk                    (core_clk),
    .rst_early              (core_rst_early),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .batch_offer            (batch_offer),
    .batch_offer_generation (batch_offer_generation),
    .batch_offer_valid      (batch_offer_valid),
    .batch_take             (batch_take),
    .batch_low              (batch_low),
    .draw_write_valid       (draw_write_valid),
    .draw_write_id          (draw_write_id),
    .draw_write_batch       (draw_write_batch),
    .sequence_low           (sequence_low),
    .sequence_full          (sequence_full),
    .issue_valid            (issue_valid),
    .issue_batch            (issue_batch),
    .issue_port             (issue_port),
    .cpl_valid              (cpl_valid),
    .cpl_tag                (cpl_tag),
    .credit_return          (credit_return),
    .event_stray            (event_stray),
    .ret_valid              (ret_valid),
    .ret_data               (ret_data),
    .ret_ready              (ret_ready)
  );

  // REGISTERS
  dbc_regs u_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_early     (cfg_rst_early),
    .cfg_rst           (cfg_rst),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .window_depth      (8'(WINDOW_DEPTH)),
    .core_clk          (core_clk),
    .core_rst_early    (core_rst_early),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .event_unknown     (event_unknown),
    .event_state_split (event_state_split),
    .event_no_state    (event_no_state),
    .event_draw        (event_draw),
    .event_batch       (event_batch),
    .event_stray       (event_stray),
    .open_count        (open_count),
    .idle_timeout      (idle_timeout),
    .credit_limit      (credit_limit)
  );

  // SCAN
  // The chains are stitched in the layout, so the scan outputs are tied off here.
  assign scan_out = '0;

endmodule
