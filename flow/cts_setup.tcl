# Setup is repaired with the slow corner alone loaded, which ran about 2.5 times faster than with both corners,
# because each move no longer checks the fast corner's hold. Hold follows in cts_repair.tcl.
set ::clock_tree_built 1
set ::env(CORNERS) slow
set input_db $::env(BACKEND_DIR)/4_2_tree.odb
source flow/load.tcl
set_wire_rc -clock -layer M5

set setup_margin 0
set setup_iterations 200   ;# each move takes seconds on the propagated tree, so the repair is bounded

# The trunk, its pads and the upsized clock gates were placed and balanced by cts.tcl.
set_dont_touch [get_cells {clock_root clock_node* clock_repeater_* clock_tap_* clock_pad_*}]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ELECTRICAL REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_iterations
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $::env(BACKEND_DIR)/4_2_setup.odb
