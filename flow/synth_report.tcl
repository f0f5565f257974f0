read_db $::env(FLOW_RESULTS)/1_synth.odb

# CELLS BY UNIT
# ABC renames every gate, so a cell belongs to the unit whose kept module holds it, and top-level glue counts as top.
set units {}
set count {}
set cell_area {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set first [lindex [split [$inst getName] /.] 0]
    set unit [expr {[string match u_* $first] ? $first : "top"}]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    dict incr units $unit
    foreach {key test} [list \
            flops [regexp {^(DFF|SDF)} $name] \
            icgs [string match ICG* $name] \
            macros [$master isBlock] \
            slvt [string match *_ASAP7_75t_SL $name] \
            lvt [string match *_ASAP7_75t_L $name]] {
        if {$test} { dict incr count $unit,$key }
    }
    if {![$master isBlock]} {
        dict set cell_area $unit [expr {[dict exists $cell_area $unit] ? [dict get $cell_area $unit] + $area : $area}]
    }
}

set report [open $::env(FLOW_DIR)/reports/synth_units.rpt w]
set line [format "%-16s %8s %8s %6s %6s %10s %6s %6s" unit cells flops icgs macros area_um2 lvt% slvt%]
puts $report $line
puts $line
set totals {cells 0 flops 0 icgs 0 macros 0 area 0.0 lvt 0 slvt 0}
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set values [list cells $cells area [dict get $cell_area $unit]]
    foreach key {flops icgs macros lvt slvt} {
        lappend values $key [expr {[dict exists $count $unit,$key] ? [dict get $count $unit,$key] : 0}]
    }
    foreach {key value} $values { dict set totals $key [expr {[dict get $totals $key] + $value}] }
    set line [format "%-16s %8d %8d %6d %6d %10.1f %6.1f %6.1f" $unit $cells [dict get $values flops] \
        [dict get $values icgs] [dict get $values macros] [dict get $values area] \
        [expr {100.0 * [dict get $values lvt] / $cells}] [expr {100.0 * [dict get $values slvt] / $cells}]]
    puts $report $line
    puts $line
}
set cells [dict get $totals cells]
set line [format "%-16s %8d %8d %6d %6d %10.1f %6.1f %6.1f" total $cells [dict get $totals flops] \
    [dict get $totals icgs] [dict get $totals macros] [dict get $totals area] \
    [expr {100.0 * [dict get $totals lvt] / $cells}] [expr {100.0 * [dict get $totals slvt] / $cells}]]
puts $report $line
puts $line
close $report
