set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_route.odb
source flow/load.tcl
set output_db $::env(BACKEND_DIR)/5_eco.odb
set spef $::env(BACKEND_DIR)/5_route.spef

set hold_margin 0
set setup_iterations 50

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

# EXTRACTION
# One set of extraction rules serves both corners, so the same SPEF is read for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_extraction $spef
lassign [timing_summary "routed"] setup hold
if {$setup >= 0 && $hold >= 0} {
    write_db $output_db
    exit
}
# On a route bounded below the full 64 iterations (ROUTE_ITERATIONS), the repair round is left out: its own
# detailed route would first have to clear every violation that the bounded route left.
if {$::env(ROUTE_ITERATIONS) < 64} {
    utl::warn FLW 503 "route bounded at $::env(ROUTE_ITERATIONS) iterations: the repair round is left out"
    write_db $output_db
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
set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations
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
        set net [[ord::get_db_block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::info FLW 501 "$changed nets changed by the repair get new routes"
global_route -end_incremental -congestion_report_file $::env(BACKEND_DIR)/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(BACKEND_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# TIMING AFTER THE ROUND
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_extraction $spef
timing_summary "after the repair round"
write_db $output_db
