set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/4_2_cts.odb
source flow/load.tcl

set route_wns_floor [expr {-0.05 * 1176}]         ;# ps, 5% of the core_clk period
set setup_iterations 50                           ;# each move takes seconds with both corners loaded

# CLOCK LEAVES AMONG THEIR SINKS
# The H-tree leaves of the gated nets stand at the tree's taps, up to tens of microns from their sinks, and the
# wire between them set the clock slew after the route, not the buffer's size (runs/pass13.rst). Each leaf that
# stands far from its sinks moves among them before the first global route, so that every later estimate, the
# sizing and the splits below see the wire that the route will build.
source flow/clock_leaves.tcl
set leaf_move_gain 10.0     ;# um, the least shortening of the farthest sink's distance that moves a leaf
utl::info FLW 409 "[place_leaves $leaf_move_gain] clock leaves moved among their sinks"
detailed_placement

# GLOBAL ROUTE
source flow/route_layers.tcl
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(BACKEND_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR AT GLOBAL ROUTE
# This repair is the last one ahead of the only detailed route. The routed repair round (flow/eco.tcl) runs where the
# route still needs cells added or moved, and its full reroute takes more than two hours, so the port buffers, the
# leaf sizing and a hold margin that the route's own moves would eat are placed here.
global_route -start_incremental

# PORT BUFFERS
# Every input that switches drives a buffer of its own (signoff's electrical group). buffer_ports legalises each
# buffer through the detailed placer, which stopped the session with a floating-point exception
# (dpl::Opendp::pointOffMacro) until a detailed placement had set up its grid, so one runs first.
detailed_placement
set before_count [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
utl::info FLW 403 "[expr {[llength [[ord::get_db_block] getInsts]] - $before_count}] input port buffers"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# CLOCK LEAVES
# Sized here on the global route's parasitics, against signoff's 60 ps at TT. Leaves sized to 50 ps read up to
# 73.7 ps at SS and 69.2 ps at TT after the detailed route of the ninth pass (runs/pass9.rst), so the target
# leaves room for that growth.
set leaf_slew_target 40.0
utl::info FLW 404 "[size_leaves $leaf_slew_target] clock leaf size steps"
utl::info FLW 405 "[split_leaves $leaf_slew_target clock_leaf_grt_split_] clock leaves split"
# A split leaves the buffer with its nearer sinks, which can lie away from it as well.
utl::info FLW 409 "[place_leaves $leaf_move_gain] clock leaves moved among their sinks after the splits"
utl::info FLW 406 [format "worst clock leaf %.1f ps at SS" [worst_leaf_slew]]

# TIMING
# Detailed routing moved setup from +1.4 ps to -51.5 ps and hold from +0.2 ps to -5.3 ps in the sixth pass, and the
# round's reroute moved hold from +8.0 ps to +0.1 ps at FF in the seventh pass's sign-off run (runs/pass6.rst,
# runs/pass7.rst). Setup is repaired with a margin here, and what the route takes beyond it is left to threshold
# swaps after the route. Hold keeps 12 ps.
set setup_margin 10
set hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_iterations
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# The hold buffers and the incremental route cost 40 ps of setup on the first pass (-23.7 to -63.4 ps), and the
# incremental route of 4,063 hold buffers took hold from +12.0 to -6.6 ps in the ninth (runs/pass9.rst), so setup
# and hold are repaired once more on the new routes, with the same margins, where either misses.
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 402 [format "after the incremental route: setup WNS %.1f ps, hold WNS %.1f ps" $wns $hold_wns]
if {$wns < 0 || $hold_wns < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_iterations
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_repair2.rpt
    estimate_parasitics -global_routing
}

# SLEW AHEAD OF THE ROUTE
# The repair of slew above comes before the timing repair, whose hold buffers and moves change loads and wires, and
# the detailed route adds to the global route's estimate. At the 20% margin of SLEW_MARGIN alone, the twelfth pass
# left 29 pins over Liberty's 0.32 ns after the route, the worst at 0.3369 ns at FF and 0.3111 ns at SS, 32% over
# the 0.256 ns that the margin aims at (runs/pass12.rst). So slew, capacitance and fanout are repaired once more on
# the last global routes, over both corners loaded, with a margin that leaves room for that growth.
set route_slew_margin 35
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_repair_slew.rpt
estimate_parasitics -global_routing
utl::info FLW 407 [format "max slew: %d pins over the limit, worst slack %.3f of the limit" \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack_limit]]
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
