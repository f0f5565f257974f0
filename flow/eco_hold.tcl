# Hold ECO on the routed database, after the repair round (flow/eco.tcl) or the route where the round was left out.
#
# A setup miss is repaired by threshold swaps alone, which need no route. Hold under hold_trigger or a clock leaf
# over leaf_split_target at SS starts the routed ECO: it repairs hold with a margin on the extracted parasitics,
# legalises only the new and resized cells, and routes only the nets that the repair changed, keeping every other
# wire. If the router stops with DRT-1231 on a net that kept its wires, route_detailed removes that net's wires and
# runs again (flow/detailed_route.tcl). In the sixth pass that route walked the whole die in each iteration, about
# 30 minutes apiece at 45 GB (runs/pass6.rst).
# Either way the stage ends by writing the netlist and settings for flow/hold_swaps.tcl, which then repairs what hold
# and slew misses remain by threshold swaps, in OpenSTA alone.
set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_eco.odb
source flow/load.tcl
set output_db $::env(BACKEND_DIR)/5_hold.odb
# Written by flow/eco.tcl after its route, from the database that it wrote
set spef $::env(BACKEND_DIR)/5_eco.spef
set hold_spef $::env(BACKEND_DIR)/5_hold.spef
# Threshold swaps for flow/apply_swaps.tcl, one "instance master" a line; empty where this stage writes the database
set swap_list $::env(BACKEND_DIR)/5_hold_swaps.txt
file delete -force $swap_list
close [open $swap_list w]
# Settings and netlist for flow/hold_swaps.tcl, which repairs hold and slew by threshold swaps in OpenSTA alone once
# this stage has ended; skip, where not empty, gives the reason why it is left out.
set swap_settings $::env(BACKEND_DIR)/5_hold_sta.tcl
file delete -force $swap_settings
proc write_swap_settings {spef_file {skip ""}} {
    set netlist $::env(BACKEND_DIR)/5_hold_sta.v
    if {$skip eq ""} {
        write_verilog $netlist
    }
    set file [open $::env(BACKEND_DIR)/5_hold_sta.tcl w]
    puts $file [list set skip $skip]
    puts $file [list set design $::env(DESIGN_NAME)]
    puts $file [list set corners $::env(CORNERS)]
    foreach corner $::env(CORNERS) {
        puts $file [list set libs($corner) $::env([string toupper $corner]_LIB_FILES)]
        puts $file [list set spef($corner) $spef_file]
    }
    puts $file [list set netlist $netlist]
    puts $file [list set sdc_file $::env(SDC_FILE)]
    close $file
}

# ps: the sign-off run read hold 0.4 ps worse than the round's extraction in the sixth pass
set hold_margin 5
set hold_trigger 1.0
# ps at SS, against signoff's 60 ps at TT; the two corners read within 4% of each other on the leaves
set leaf_split_target 60.0

proc read_extraction {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc timing_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 530 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
    return [list $setup $hold]
}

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

# On a bounded route the repair round is left out (flow/eco.tcl), and so is this stage.
set clean_iterations $::env(ROUTE_CLEAN_ITERATIONS)
set last_iterations [expr {$clean_iterations eq "none" ? $::env(ROUTE_ITERATIONS) : $clean_iterations}]
if {$last_iterations < 64} {
    utl::warn FLW 534 "route bounded (ROUTE_ITERATIONS=$::env(ROUTE_ITERATIONS),\
        ROUTE_CLEAN_ITERATIONS=$clean_iterations): the hold ECO is left out"
    file copy -force $input_db $output_db
    write_swap_settings "" "route bounded, the hold ECO is left out"
    exit
}
if {![file exists $spef]} {
    utl::error FLW 531 "$spef is missing: flow/eco.tcl has not run to its end on $input_db"
}
read_extraction $spef
lassign [timing_summary "after the repair round"] setup hold

# SETUP BY THRESHOLD SWAPS
# The round's reroute moves setup by a few ps too: in the seventh pass from the resizer's +3.3 ps to -0.3 ps by the
# round's extraction (runs/pass7.rst). A cell swapped to a faster threshold flavour keeps its footprint and its pins,
# since the kit's LEF views of the three flavours differ only in the implant layers, so the routed wires stay valid
# and the swap needs no route. Only threshold swaps are allowed here.
# An incremental global route is opened first, since the global router's callback on swapMaster stops the session
# with a segmentation fault when no global route is set up (grt::GlobalRouter::addDirtyNet, seen in the seventh
# pass). It is ended only if the routed ECO below follows; the swaps alone reroute nothing.
set setup_margin 2
set swapped 0
set swaps {}
set global_route_open 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$setup < 0} {
    source flow/route_layers.tcl
    global_route -start_incremental
    set global_route_open 1
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
}

foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        utl::error FLW 539 "$name was added by the threshold swaps, which may only swap cells"
    }
    set old [dict get $masters $name]
    if {$old eq $master} continue
    # A size change moves pins and needs a route, so it is left out of the list.
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
        utl::warn FLW 549 "$name: $old -> $master is not a threshold swap and is left out"
        continue
    }
    utl::info FLW 540 "threshold swap: $name $old -> $master"
    lappend swaps [list $name $master]
    incr swapped
}
if {$swapped > 0} {
    lassign [timing_summary "after $swapped threshold swaps"] setup hold
}

source flow/clock_leaves.tcl
set worst_leaf [worst_leaf_slew]
utl::info FLW 537 [format "worst clock leaf %.1f ps at SS" $worst_leaf]
# HOLD_ECO_ROUTE = 0 (backend.mk) leaves the routed ECO out: its incremental route walks the whole die in each
# iteration, and a session that must end before it does keeps the misses open instead. They are then reported here.
set routed_eco $::env(HOLD_ECO_ROUTE)
if {($hold >= $hold_trigger && $worst_leaf <= $leaf_split_target) || !$routed_eco} {
    if {$hold >= $hold_trigger && $worst_leaf <= $leaf_split_target} {
        utl::warn FLW 538 [format "hold %.1f ps and clock leaves within %.0f ps at SS: the hold ECO is left out" \
            $hold $leaf_split_target]
    } else {
        utl::warn FLW 541 [format "HOLD_ECO_ROUTE=0: the routed hold ECO is left out with hold %.1f ps and the worst\
            clock leaf at %.1f ps at SS" $hold $worst_leaf]
    }
    # The swapped cells keep every pin where it was, so the round's extraction still holds. The swaps are not written
    # from this session, though: in the seventh pass the resizer's swap here removed the routed wires of the three nets
    # on the swapped cell, which the sign-off run then found open (runs/pass7.rst), while a plain swapMaster on the
    # database alone keeps them. So this session copies the round's database and lists the swaps, and
    # flow/apply_swaps.tcl applies them in a session of its own.
    file copy -force $input_db $output_db
    set list [open $swap_list w]
    foreach swap $swaps {
        puts $list [join $swap]
    }
    close $list
    file copy -force $spef $hold_spef
    write_swap_settings $hold_spef
    exit
}

# REPAIR
# Here the threshold swaps stay in this session's database, and the nets of the swapped cells, whose wires the
# resizer removed, are routed again with the changed nets.
source flow/route_layers.tcl
source flow/detailed_route.tcl
set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before_count [llength [[ord::get_db_block] getInsts]]
if {!$global_route_open} {
    global_route -start_incremental
}

# CLOCK LEAVES
# The sign-off run of the sixth pass read 91.6 ps of clock slew at TT on 5 register pins of one leaf, where the
# repair round had read 71.6 ps at SS with the largest buffer (runs/pass6.rst), so a leaf still over
# leaf_split_target here is split.
utl::info FLW 536 "[split_leaves $leaf_split_target clock_leaf_hold_split_] clock leaves split"

repair_timing -hold -hold_margin $hold_margin
utl::info FLW 532 "[expr {[llength [[ord::get_db_block] getInsts]] - $before_count}] cells added by the hold repair"

# Cells that the repair left alone are locked while the new and resized ones are legalised.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the changed nets lose their wires and get new guides.
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [[ord::get_db_block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::info FLW 533 "$changed nets changed by the hold repair are routed again"
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_hold.rpt

# DETAILED ROUTE
route_detailed -output_drc $::env(BACKEND_DIR)/5_hold_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# The database is written ahead of extraction, which drops the router's patches.
write_db $output_db

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $hold_spef
read_extraction $hold_spef
timing_summary "after the hold ECO"
write_swap_settings $hold_spef
