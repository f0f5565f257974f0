set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_route_clean.odb
source flow/load.tcl
set output_db $::env(BACKEND_DIR)/5_eco.odb
# Written by flow/extract.tcl from the input database, in a session of its own
set spef $::env(BACKEND_DIR)/5_route.spef
set eco_spef $::env(BACKEND_DIR)/5_eco.spef

# ps. The round's full reroute moved hold by up to 4.0 ps against the resizer's figure in the sixth pass (+2.0 ps
# before the route, -2.0 ps at FF in the sign-off run), and setup came out at +1.1 ps (runs/pass6.rst).
set hold_margin 8
set setup_margin 3
set setup_iterations 50
# Clock slew at the register pins, read at SS: signoff's limit is 60 ps at TT for ASAP7, and the two corners read
# within 4% of each other on the leaves (94.7 ps at SS by the flow's extraction, 91.6 ps at TT in the sign-off run).
# The reroute took the worst leaf from 71.6 to 94.7 ps and seven more from under 64 to 60.2 to 65.1 ps at SS.
set leaf_slew_target 55.0

proc read_extraction {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc timing_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 500 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
    return [list $setup $hold]
}

if {![file exists $spef]} {
    utl::error FLW 506 "$spef is missing: flow/extract.tcl has not run on $input_db"
}
read_extraction $spef
lassign [timing_summary "routed"] setup hold

# A bounded route (backend.mk) ends with violations, and the repair round is left out on it: its own detailed route
# would first have to clear every violation that the bounded route left. A route is full when its last stage ran to
# 64 iterations.
set clean_iterations $::env(ROUTE_CLEAN_ITERATIONS)
if {$clean_iterations eq "none"} {
    set full [expr {$::env(ROUTE_ITERATIONS) >= 64}]
} else {
    set full [expr {$clean_iterations >= 64}]
}
if {!$full} {
    utl::warn FLW 503 "route bounded (ROUTE_ITERATIONS=$::env(ROUTE_ITERATIONS),\
        ROUTE_CLEAN_ITERATIONS=$clean_iterations): the repair round is left out"
    file copy -force $input_db $output_db
    exit
}

# ROUTE WITHOUT A ROUND
# The global route's repair sizes the leaves and keeps a hold margin ahead of detailed routing (flow/grt.tcl), so the
# round, whose full reroute takes more than two hours, runs only where the route still needs cells added or moved.
# Where hold and the leaves are met and threshold swaps meet setup, the swaps are left to flow/eco_hold.tcl, which
# finds the same ones and applies them without a route. The swaps tried here are not written.
source flow/clock_leaves.tcl
source flow/route_layers.tcl
set hold_trigger 1.0                              ;# ps, as flow/eco_hold.tcl
set leaf_limit 60.0                               ;# ps at SS, as flow/eco_hold.tcl
set worst_leaf [worst_leaf_slew]
utl::info FLW 516 [format "routed: worst clock leaf %.1f ps at SS" $worst_leaf]
# ECO_ROUND = 0 (backend.mk) leaves the round out without a trial, for a session that must end before its reroute
# would; the hold ECO stage then finds and applies whatever swaps it can.
if {!$::env(ECO_ROUND)} {
    utl::warn FLW 518 [format "ECO_ROUND=0: the repair round is left out with setup %.1f ps, hold %.1f ps and the\
        worst clock leaf at %.1f ps at SS" $setup $hold $worst_leaf]
    file copy -force $input_db $output_db
    file copy -force $spef $eco_spef
    exit
}
global_route -start_incremental
if {$hold >= $hold_trigger && $worst_leaf <= $leaf_limit} {
    if {$setup < 0} {
        repair_timing -setup -sequence vt_swap -setup_margin 2
        lassign [timing_summary "after trial threshold swaps"] setup hold
    }
    if {$setup >= 0} {
        utl::info FLW 517 "hold, clock leaves and setup are met on the route: the repair round is left out"
        file copy -force $input_db $output_db
        file copy -force $spef $eco_spef
        exit
    }
}

# NET SIGNATURES
# A net is rerouted when any of its pins was added, removed, resized or moved by the repair.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# REPAIR
# The routed wires stay as they are for every untouched net, and global routing gives the changed nets new guides.
source flow/detailed_route.tcl
set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# PORT BUFFERS
# Every input that switches drives a buffer of its own (signoff's electrical group); the stages before leave the
# ports as synthesis wrote them. Inputs that already drive a single buffer are left alone by buffer_ports.
set before_count [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
utl::info FLW 507 "[expr {[llength [[ord::get_db_block] getInsts]] - $before_count}] input port buffers"

# SLEW, CAPACITANCE AND FANOUT
# On extracted parasitics: the bounded route's sign-off run read 67 signal pins over their slew limit at SS.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# CLOCK LEAVES
# Leaf nets of about 30 registers behind the window's entry gates reached 87.7 ps of clock slew at TT in the bounded
# route's sign-off run. Leaves over the target at SS are sized up, and a leaf still over it with the largest buffer
# is split. In the sixth pass one leaf stayed at 71.6 ps at SS with the largest buffer, and read 91.6 ps at TT in
# the sign-off run after the reroute (runs/pass6.rst). The hold and setup repair below see the new arrivals.
utl::info FLW 504 "[size_leaves $leaf_slew_target] clock leaf size steps"
utl::info FLW 505 [format "worst clock leaf %.1f ps at SS after sizing" [worst_leaf_slew]]
utl::info FLW 515 "[split_leaves $leaf_slew_target clock_leaf_split_] clock leaves split"

# TIMING
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_iterations
}
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left alone are locked while the new and resized ones are legalised, so that only
# those move and the routed wires of their neighbours stay valid.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::info FLW 502 "[llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr changed
    }
}
utl::info FLW 501 "$changed nets changed by the repair get new global routes"
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_eco.rpt

# Then every signal wire is removed, after the incremental global route so that it reroutes only the changed nets,
# and the round's detailed route routes the whole block again from the guides: those
# of the changed nets are new, the rest are the global route's, which the database keeps. With the wires of only the
# changed nets removed, the router computed access points only for their pins, and stopped with DRT-1231 when it
# ripped up a net that had kept its wires: in the fifth pass's round 40% into its third iteration, in the sixth
# pass's round in its first iteration and again at the start of its third, each retry starting from pin access
# (runs/pass6.rst). The full route from the same guides ended with no violation after six iterations.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 508 "wires of all $destroyed routed signal nets removed ahead of the round's detailed route"

# DETAILED ROUTE
route_detailed -output_drc $::env(BACKEND_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# The database is written ahead of extraction, which drops the router's patches.
write_db $output_db

# TIMING AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_extraction $eco_spef
timing_summary "after the repair round"
