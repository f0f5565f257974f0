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
# The functional ports keep the budgets of the common file, timed against the 10 ns shift clocks above. A
# set_max_delay bound on them is not used: OpenSTA gives such a path no capture clock latency, so a path from
# cmd_type[3] into the ingress read -162.2 ps at SS in shift mode against +157 ps in func mode (runs/pass3.rst).
