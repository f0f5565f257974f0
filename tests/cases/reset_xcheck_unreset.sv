// Top with the retire valid flop left out of reset.
module maracal_dbc (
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

  // Every control output but ret_valid leaves a flop that the core reset clears.
  always_ff @(posedge core_clk) begin
    cmd_ready <= core_rst_n;
    {bat3_valid, bat2_valid, bat1_valid, bat0_valid} <= 4'b0000;
    ret_valid <= ret_valid & ret_ready;
  end

  always_ff @(posedge cfg_clk) begin
    reg_ack <= cfg_rst_n & reg_req;
  end

  assign {bat3_data, bat2_data, bat1_data, bat0_data} = '0;
  assign {bat3_tag, bat2_tag, bat1_tag, bat0_tag} = '0;
  assign ret_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
