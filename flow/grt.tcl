set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/4_2_cts.odb
source flow/load.tcl

set hold_margin 5                                 ;# ps, as after the tree
set route_wns_floor [expr {-0.05 * 1176}]         ;# ps, 5% of the core_clk period
set setup_iterations 50                           ;# each move takes seconds with both corners loaded

# GLOBAL ROUTE
source flow/route_layers.tcl
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(BACKEND_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR AT GLOBAL ROUTE
# Setup is repaired here only when it would stop detailed routing, since the setup repair after the tree
# spent 25 minutes before its first move on this design, and setup usually improves after detailed routing.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $route_wns_floor} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# The hold buffers and the incremental route cost 40 ps of setup on the first pass (-23.7 to -63.4 ps), so setup
# is repaired once more on the new routes, with hold repaired after it at no margin so as to move little.
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 402 [format "after the incremental route: setup WNS %.1f ps" $wns]
if {$wns < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations
    repair_timing -hold -hold_margin 0
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_repair2.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose

# Detailed routing is the long step, so it starts only when global routing has left no overflow (global_route
# stops on overflow) and setup is within 5% of the period.
report_tns -max -digits 1
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 400 [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $wns $hold_wns]
if {$wns < $route_wns_floor && ![info exists ::env(ROUTE_ANYWAY)]} {
    write_db $::env(BACKEND_DIR)/5_1_grt.odb
    utl::error FLW 401 [format "setup WNS %.1f ps is below %.1f ps, so detailed routing does not start" $wns $route_wns_floor]
}

# ANTENNAS
# The kit's LEF states no antenna rules, so this normally finds nothing. The repair needs the global routes of
# this session, so it runs here.
repair_antennas
check_antennas
write_db $::env(BACKEND_DIR)/5_1_grt.odb
