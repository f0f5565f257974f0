set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_route.odb
source flow/load.tcl
set output_db $::env(BACKEND_DIR)/5_route_clean.odb
set report $::env(BACKEND_DIR)/5_route_drc.rpt
source flow/route_layers.tcl
source flow/detailed_route.tcl

# SECOND ROUTING STAGE
# The first stage (flow/route.tcl) ends after ROUTE_ITERATIONS with the violations that are left, listed in its
# report. Continued on those wires as they stood, the router made no progress, since its repair iterations leave
# alone the nets that it reads in routed (6,665 violations after its first iteration, 6,665 still at 30% of the
# next; runs/pass3.rst). With the wires of only the 3,622 nets that a violation named removed, it stopped with
# DRT-1231 26 minutes into its second iteration, on a pin of a net that kept its wires (runs/pass5.rst). So every
# signal wire is removed, and the stage routes the whole block again from the guides of the global route, which the
# database keeps: a first stage bounded for a quick look is then followed by a full route.
if {![file exists $report]} {
    utl::error FLW 513 "$report is missing: the first routing stage has not written its violations"
}
set violations 0
set fh [open $report]
while {[gets $fh line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr violations
    }
}
close $fh
utl::info FLW 514 "first routing stage: $violations violations"

if {$::env(ROUTE_CLEAN_ITERATIONS) eq "none"} {
    utl::warn FLW 511 "second routing stage left out (ROUTE_CLEAN_ITERATIONS=none): $violations violations stay"
    file copy -force $input_db $output_db
    exit
}
if {$violations == 0} {
    utl::info FLW 512 "the first routing stage left no violation"
    file copy -force $input_db $output_db
    exit
}

set destroyed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 517 "wires of all $destroyed routed signal nets removed ahead of the second routing stage"

set iterations $::env(ROUTE_CLEAN_ITERATIONS)
utl::info FLW 518 "second routing stage: last iteration $iterations"
route_detailed -output_drc $::env(BACKEND_DIR)/5_route_clean_drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas

# The database is written before any extraction, which would drop the router's patches.
write_db $output_db
