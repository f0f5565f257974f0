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
# The functional ports keep the budgets of the common file, timed against the 10 ns shift clocks, and the sign-off
# configuration holds them to the func budgets in this mode too. They are not bounded by set_max_delay: a bound counts
# the port delay into the path (reg_ack read -0.98 ns against its 2 ns output delay), and OpenSTA can't unset a
# delay that has a reference pin.
