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
# The functional ports are not sampled while the chains shift, and the limits give their budgets for func mode only.
# The common file's port delays are taken off them, and every path from or to them is bounded within one core_clk
# period, latency aside. With the delays left on, a bound counted the func budget on top of the path (reg_ack read
# -0.98 ns against its 2 ns output delay).
set functional_inputs [get_ports {cmd_valid cmd_type[*] cmd_data[*] bat*_ready cpl*_valid cpl*_tag[*] ret_ready
    reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {cmd_ready bat*_valid bat*_data[*] bat*_tag[*] ret_valid ret_data[*] reg_ack
    reg_rdata[*]}]
unset_input_delay $functional_inputs
unset_output_delay $functional_outputs
set_max_delay -ignore_clock_latency 1176 -from $functional_inputs
set_max_delay -ignore_clock_latency 1176 -to $functional_outputs
