// Draw-batch coalescer between the command processor and four geometry front ends.
module maracal_dbc #(
  parameter int WINDOW_DEPTH = 32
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
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
