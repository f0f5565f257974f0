# The SDC is read again with the tree built, so clocks are propagated and port budgets follow the mean arrival.
set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/4_2_setup.odb
source flow/load.tcl
set_wire_rc -clock -layer M5

set hold_margin 5      ;# ps, left for extraction and the router

# The trunk, its pads and the upsized clock gates were placed and balanced by cts.tcl.
set_dont_touch [get_cells {clock_root clock_node* clock_repeater_* clock_tap_* clock_pad_*}]

estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1

# HOLD
# Both corners are loaded, so hold is repaired at the fast corner without breaking setup at the slow one.
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BACKEND_DIR)/4_2_cts.odb
