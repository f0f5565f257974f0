# PLACEMENT REPORT
file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/place.rpt w]

proc unit_of {name} {
    set first [lindex [split $name /.] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

puts $report [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2, utilisation %.1f%%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Worst setup paths by the unit that captures them, over the endpoints within 10% of the core_clk period
set near [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set worst {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near -corner slow] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set unit [unit_of $endpoint]
    dict incr failing $unit
    set slack [get_property $path_end slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
    }
}
puts $report [format "%-16s %8s %10s  %s" unit "<[format %.0f $near]ps" worst_ps "startpoint -> endpoint"]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack start end
    puts $report [format "%-16s %8d %10.1f  %s -> %s" $unit [dict get $failing $unit] $slack $start $end]
}
close $report
puts [exec cat $::env(FLOW_DIR)/reports/place.rpt]

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::env(FLOW_DIR)/reports/place_worst_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $::env(FLOW_DIR)/reports/place_worst_hold.rpt
