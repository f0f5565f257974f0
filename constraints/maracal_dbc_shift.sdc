# CLOCKS
# The tester drives both clocks at 10 ns while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set test_port_budget 4000 ;# tester strobe at 40% of the shift period

source constraints/maracal_dbc_common.sdc
