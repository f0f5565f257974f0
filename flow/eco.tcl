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
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}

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
source flow/route_layers.tcl
source flow/detailed_route.tcl
set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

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
# route's sign-off run. Each leaf buffer whose register pins read more than the target at SS takes the next larger
# size of the tree's own flavour, until the target is met or the largest size is reached. A leaf still over the
# target then gets a twin buffer (see SPLIT below).
proc leaf_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $worst
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        # slew_max_rise and slew_max_fall are in ps, the worst over the corners loaded
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}
set upsized 0
set leaves [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf_leaf_*]
foreach name $leaves {
    set inst [[ord::get_db_block] findInst $name]
    set size [lsearch $leaf_sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    while {[leaf_slew $inst] > $leaf_slew_target && $size < [llength $leaf_sizes] - 1} {
        incr size
        replace_cell $name [lindex $leaf_sizes $size]
        incr upsized
    }
}
set over 0
set worst_leaf 0.0
foreach name $leaves {
    set slew [leaf_slew [[ord::get_db_block] findInst $name]]
    if {$slew > $leaf_slew_target} {
        incr over
    }
    set worst_leaf [expr {max($worst_leaf, $slew)}]
}
utl::info FLW 504 "[llength $leaves] clock leaves, $upsized size steps"
utl::info FLW 505 [format "%d clock leaves over %.0f ps at SS after sizing, worst %.1f ps" $over \
    $leaf_slew_target $worst_leaf]

# SPLIT
# In the sixth pass one leaf stayed at 71.6 ps at SS with the largest buffer, and read 91.6 ps at TT in the sign-off
# run after the reroute (runs/pass6.rst). A leaf still over the target gets a twin buffer of the same cell, driven
# from the same net and placed at the centroid of the leaf's farther half of sinks, which it then drives. Both
# buffers keep one stage, so the sinks' arrival moves by the change in load and wire alone, and the hold and setup
# repair below see the new arrivals.
set block [ord::get_db_block]
set splits 0
foreach name $leaves {
    set inst [$block findInst $name]
    set slew [leaf_slew $inst]
    if {$slew <= $leaf_slew_target} continue
    set net [[$inst findITerm Y] getNet]
    lassign [[$inst findITerm Y] getAvgXY] found x0 y0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
    }
    if {[llength $sinks] < 4} continue
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set sx 0.0
    set sy 0.0
    foreach sink $far {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
    }
    set twin [odb::dbInst_create $block [$inst getMaster] "clock_leaf_split_$splits"]
    $twin setLocation [expr {int($sx / [llength $far])}] [expr {int($sy / [llength $far])}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block "clock_leaf_split_${splits}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach sink $far {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $twin_net
    }
    utl::info FLW 509 [format "leaf %s: %.1f ps at SS, %d of %d sinks moved to clock_leaf_split_%d" $name $slew \
        [llength $far] [llength $sinks] $splits]
    incr splits
}
global_connect
utl::info FLW 515 "$splits clock leaves split"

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
