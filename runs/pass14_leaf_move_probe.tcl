# Probe of the leaf moves of flow/clock_leaves.tcl (place_leaves) on a clock-tree database, outside the flow and CI
# (runs/pass14.rst). It lists how far each leaf buffer stands from its farthest sink, moves the leaves as the global
# route stage does, legalises, and lists the worst leaves' slew at SS before and after on placement parasitics.
# Run from the repository root with the ORFS Makefile's `run` target (RUN_SCRIPT=runs/pass14_leaf_move_probe.tcl),
# BACKEND_DIR naming the build folder, PROBE_DB the database and GAIN the least gain in um, as the flow's own stages
# are run (flow/backend.mk). Nothing is written.
set ::clock_tree_built 1
set input_db $::env(PROBE_DB)
source flow/load.tcl
source flow/clock_leaves.tcl
estimate_parasitics -placement

proc far_of {inst} {
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    return [expr {$far / 1000.0}]
}

set before {}
foreach inst [leaf_buffers] {
    dict set before [$inst getName] [list [far_of $inst] [leaf_slew [[$inst findITerm Y] getNet]] [[$inst getMaster] getName]]
}
puts "leaves [dict size $before]"
set histogram {}
dict for {name value} $before {
    dict incr histogram [expr {int([lindex $value 0] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
    puts "FAR $bin-[expr {$bin + 10}] um: [dict get $histogram $bin]"
}
puts "moved [place_leaves $::env(GAIN)]"
detailed_placement
estimate_parasitics -placement
set rows {}
foreach inst [leaf_buffers] {
    lassign [dict get $before [$inst getName]] far_before slew_before master
    lappend rows [list $slew_before [leaf_slew [[$inst findITerm Y] getNet]] $far_before [far_of $inst] [$inst getName] $master]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 30] {
    puts [format "LEAF slew %.1f -> %.1f ps, farthest sink %.1f -> %.1f um %s %s" {*}$row]
}
