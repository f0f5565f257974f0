# CLOCKS
# The tester drives both clocks at 10 ns while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/maracal_dbc_common.sdc

# FUNCTIONAL PORTS IN SHIFT MODE
# The functional ports are not sampled while the chains shift, and the limits give their budgets for func only.
# Bound every path from a functional input within one core_clk period, latency aside, in place of a budget.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {cmd_valid cmd_type[*] cmd_data[*] bat*_ready cpl*_valid cpl*_tag[*]
    ret_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
# Every path to a functional output likewise.
set_max_delay -ignore_clock_latency 1176 -to [get_ports {cmd_ready bat*_valid bat*_data[*] bat*_tag[*] ret_valid ret_data[*]
    reg_ack reg_rdata[*]}]
