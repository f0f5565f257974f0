# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the system holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/maracal_dbc_common.sdc

