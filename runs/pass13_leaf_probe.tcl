# Probe of the clock leaves on the thirteenth pass's routed database, outside the flow and CI (runs/pass13.rst).
# It lists every leaf that flow/clock_leaves.tcl selects, worst slew at its sinks first, on the route's extraction.
# Run from the repository root at commit 4ce1729 with the ORFS Makefile's `run` target
# (RUN_SCRIPT=runs/pass13_leaf_probe.tcl) and BACKEND_DIR naming the pass's build folder, as the flow's own stages
# are run (flow/backend.mk); the run read a byte-identical copy of 5_route_clean.odb in another folder.
set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_route_clean.odb
source flow/load.tcl
read_spef -corner slow $::env(BACKEND_DIR)/5_route.spef
read_spef -corner fast $::env(BACKEND_DIR)/5_route.spef
source flow/clock_leaves.tcl
set rows {}
foreach inst [leaf_buffers] {
    set net [[$inst findITerm Y] getNet]
    set s [leaf_slew $net]
    set n [expr {[llength [$net getITerms]] - 1}]
    set bb [$net getTermBBox]
    set wl [expr {([$bb xMax]-[$bb xMin]+[$bb yMax]-[$bb yMin])/1000.0}]
    lassign [[$inst findITerm Y] getAvgXY] f x y
    lappend rows [list $s [$inst getName] [[$inst getMaster] getName] $n $wl [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "leaves [llength $rows]"
set over 0
foreach r $rows { if {[lindex $r 0] > 40} {incr over} }
puts "over 40 ps: $over"
foreach r [lrange $rows 0 40] { puts [format "LEAF %.1f %s %s sinks=%d hpwl=%.1fum at %.1f %.1f" {*}$r] }
