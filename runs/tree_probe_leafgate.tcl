# Leaf-gate probe of runs/tree_probe.rst: runs/tree_probe_cts.tcl with every sink group of at most PROBE_CLUSTER
# registers (recursive bisection) on a tap of its own, free groups on a PROBE_TAP_CELL buffer and gated groups on a
# clone of their clock gate (PROBE_GATE_CELL), with no tree below the taps; a binary H-tree of PROBE_LEVELS levels,
# macro taps on the nodes of level PROBE_MACRO_LEVEL; with PROBE_SUB above 0 each last node drives its taps in groups
# of at most PROBE_SUB through a sub-node each (0 for none). It is not part of the flow. Run as runs/tree_probe_cts.tcl,
# with the PROBE_ variables set in the environment, e.g. PROBE_LEVELS=5 PROBE_CLUSTER=20
# PROBE_GATE_CELL=ICGx5_ASAP7_75t_SL PROBE_TAP_CELL=BUFx12f_ASAP7_75t_SL PROBE_MACRO_LEVEL=4 PROBE_SUB=0.
# It writes DIR/4_2_tree.odb, which scripts/clock_skew.tcl reads with CHECK_DB and no CHECK_SPEF.
# The tree is built and balanced at the typical corner alone, since the macro latency arcs come from a typical view.
set ::env(CORNERS) typical
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/4_1_scan.odb
source flow/load.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Every buffer of the tree is SLVT, so that the branches scale alike between corners.
set root_cell BUFx16f_ASAP7_75t_SL
set node_cell BUFx16f_ASAP7_75t_SL
set repeater_cell BUFx16f_ASAP7_75t_SL
set gate_cell $::env(PROBE_GATE_CELL)
set cluster_size $::env(PROBE_CLUSTER)
set tap_cell $::env(PROBE_TAP_CELL)
set macro_tap_cell BUFx4_ASAP7_75t_SL
set pad_cell BUFx2_ASAP7_75t_SL
set tap_columns 5
set tap_rows 3
set pad_delay 11.0          ;# ps, a BUFx2 pad at typical
set balance_tolerance 5.0   ;# ps of tap midpoint spread left unpadded
set balance_rounds 6

# Internal clock latency of each macro in ps, as scripts/macro_libs.tcl puts into the run-time views
set macro_latency {
    fakeregfile_64x64  50
    fakeregfile_128x64 60
    fakeram7_128x64    70
    fakeram7_256x32    80
}

proc add_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc move_to {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# SINKS
set clock_net [[$block findBTerm core_clk] getNet]
set free_sinks {}
set gates {}
set macros {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros $inst $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
utl::info FLW 300 "core_clk: [llength $free_sinks] free sinks, [llength $gates] clock gates, [dict size $macros] macros"

# TAPS: every sink group of at most cluster_size by recursive bisection; free groups get a tap buffer,
# gated groups a clone of their clock gate.
proc bisect {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}
set taps {}
set tap_sinks {}
set tap_latency {}
set leaf_nets {}
set points {}
foreach iterm $free_sinks {
    lappend points [list {*}[iterm_location $iterm] $iterm]
}
set index 0
foreach group [bisect $points $cluster_size] {
    set tap [add_buffer $tap_cell "clock_tap_free_$index" {*}[centroid $group]]
    set net [add_net "clock_tap_free_${index}_net"]
    [$tap findITerm Y] connect $net
    foreach member $group {
        move_to [lindex $member 2] $net
    }
    dict set taps $tap A
    dict set tap_sinks $tap [lmap member $group {lindex $member 2}]
    dict set tap_latency $tap 0
    incr index
}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    $gate swapMaster [$db findMaster $gate_cell]
    [$gate findITerm CLK] disconnect
    set points {}
    foreach iterm $gated_sinks {
        lappend points [list {*}[iterm_location $iterm] $iterm]
    }
    set groups [bisect $points $cluster_size]
    set first 1
    foreach group $groups {
        if {$first} {
            set cell $gate
            set first 0
        } else {
            set cell [add_buffer $gate_cell "clock_gate_clone_$clones" 0 0]
            [$cell findITerm ENA] connect [[$gate findITerm ENA] getNet]
            [$cell findITerm SE] connect [[$gate findITerm SE] getNet]
            set net [add_net "clock_gate_clone_${clones}_net"]
            [$cell findITerm GCLK] connect $net
            foreach member $group {
                move_to [lindex $member 2] $net
            }
            incr clones
        }
        $cell setLocation {*}[lmap value [centroid $group] {expr {int($value)}}]
        dict set taps $cell CLK
        dict set tap_sinks $cell [lmap member $group {lindex $member 2}]
        dict set tap_latency $cell 0
    }
}
utl::info FLW 310 "$index free taps, [llength $gates] gates, $clones gate clones, cluster $cluster_size"

set index 0
dict for {macro pins} $macros {
    set tap [add_buffer $macro_tap_cell "clock_tap_macro_$index" {*}[centroid [lmap pin $pins {iterm_location $pin}]]]
    set net [add_net "clock_tap_macro_${index}_net"]
    [$tap findITerm Y] connect $net
    foreach pin $pins {
        move_to $pin $net
    }
    dict set taps $tap A
    dict set tap_sinks $tap $pins
    dict set tap_latency $tap [dict get $macro_latency [[$macro getMaster] getName]]
    incr index
}

# TRUNK
# The trunk is a binary H-tree over the core: the root under the pin drives a node at the core's centre, and each
# node halves its box across the longer side and drives a node at the centre of each half that holds taps, down to
# h_levels halvings. A last node stands at the centroid of its taps and drives them. Macro taps hang on the nodes
# one level above, since their pins must lead the flops by their internal latency. Edges longer than max_segment
# get repeaters along the way. Against a tree of quarters split at the taps' medians, whose nodes at the centroids
# sent paths back and forth across the core, this cut the latest arrival at placement by 39 ps at TT and 53 ps at
# SS, and the pad buffers from 624 to 322 (runs/tree_probe.rst).
set h_levels $::env(PROBE_LEVELS)
set max_segment 120.0       ;# um between trunk buffers
set repeaters 0
proc feed {iterm net from_x from_y} {
    global dbu max_segment repeater_cell repeaters
    lassign [iterm_location $iterm] to_x to_y
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set stages [expr {int(ceil($length / $max_segment)) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set repeater [add_buffer $repeater_cell "clock_repeater_$repeaters" \
            [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
        [$repeater findITerm A] connect $net
        set net [add_net "clock_repeater_${repeaters}_net"]
        [$repeater findITerm Y] connect $net
        incr repeaters
    }
    $iterm connect $net
}

proc h_node {level box points name} {
    global node_cell h_levels tap_latency
    lassign $box x0 y0 x1 y1
    if {$level == $h_levels} {
        lassign [centroid $points] x y
    } else {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
    }
    set node [add_buffer $node_cell $name $x $y]
    set net [add_net "${name}_net"]
    [$node findITerm Y] connect $net
    if {$level == $h_levels} {
        # With PROBE_SUB above 0, the node drives groups of at most PROBE_SUB taps through a sub-node each.
        set sub $::env(PROBE_SUB)
        if {$sub > 0 && [llength $points] > $sub} {
            set group_index 0
            foreach group [bisect $points $sub] {
                lassign [centroid $group] gx gy
                set sub_node [add_buffer $node_cell "${name}_s$group_index" $gx $gy]
                set sub_net [add_net "${name}_s${group_index}_net"]
                [$sub_node findITerm Y] connect $sub_net
                foreach point $group {
                    feed [lindex $point 2] $sub_net $gx $gy
                }
                feed [$sub_node findITerm A] $net $x $y
                incr group_index
            }
        } else {
            foreach point $points {
                feed [lindex $point 2] $net $x $y
            }
        }
        return [$node findITerm A]
    }
    set flops {}
    foreach point $points {
        if {$level == $::env(PROBE_MACRO_LEVEL) && [dict get $tap_latency [[lindex $point 2] getInst]] > 0} {
            feed [lindex $point 2] $net $x $y
        } else {
            lappend flops $point
        }
    }
    # The halves split at the node: points on the line go to the upper half.
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set middle [expr {$axis == 0 ? $x : $y}]
    set halves [list {} {}]
    foreach point $flops {
        lset halves [expr {[lindex $point $axis] >= $middle}] end+1 $point
    }
    set boxes [expr {$axis == 0 ? [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]] \
                                : [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]}]
    foreach index {0 1} {
        set members [lindex $halves $index]
        if {[llength $members]} {
            feed [h_node [expr {$level + 1}] [lindex $boxes $index] $members "${name}_$index"] $net $x $y
        }
    }
    return [$node findITerm A]
}

set points {}
dict for {tap pin} $taps {
    lappend points [list {*}[iterm_location [$tap findITerm $pin]] [$tap findITerm $pin]]
}
set top_input [h_node 0 [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $points clock_node]

# The root sits under the pin on the north edge.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 2 * $dbu}]
set root [add_buffer $root_cell clock_root $root_x $root_y]
move_to [$root findITerm A] $clock_net
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $root} {
        utl::error FLW 301 "[[$iterm getInst] getName] still on core_clk after the taps were made"
    }
}
set root_net [add_net clock_root_net]
[$root findITerm Y] connect $root_net
feed $top_input $root_net $root_x $root_y
set h_nodes [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_node*]]
utl::info FLW 306 "trunk: binary H-tree of $h_levels levels, $h_nodes nodes"
utl::info FLW 305 "trunk: [dict size $taps] taps, $repeaters repeaters"
global_connect
detailed_placement

# LEAVES: only cfg_clk and its gated nets get a tree from the tree builder
set leaf_nets {}
set cfg_net [[$block findBTerm cfg_clk] getNet]
lappend leaf_nets [$cfg_net getName]
foreach iterm [$cfg_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $leaf_nets] -sink_clustering_enable -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
global_connect
detailed_placement
estimate_parasitics -placement

# BALANCE
# Each tap is judged by the midpoint of its sinks' arrivals, macro pins counted with their internal latency.
# Early taps get pad buffers in front until every midpoint is within the tolerance of the latest one before padding.
proc tap_window {tap} {
    set low 1e9
    set high -1e9
    foreach iterm [dict get $::tap_sinks $tap] {
        set arrival [expr {[get_property [get_pins [$iterm getName]] arrival_max_rise] + [dict get $::tap_latency $tap]}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

proc tap_windows {label} {
    set latest -1e9
    set earliest 1e9
    set windows {}
    foreach tap [dict keys $::taps] {
        set window [tap_window $tap]
        dict set windows $tap $window
        set latest [expr {max($latest, [lindex $window 1])}]
        set earliest [expr {min($earliest, [lindex $window 0])}]
    }
    utl::info FLW 302 [format "%s: sinks arrive from %.1f to %.1f ps, skew %.1f ps" $label $earliest $latest [expr {$latest - $earliest}]]
    return $windows
}

proc midpoint {window} {
    return [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
}

proc tap_table {} {
    foreach tap [dict keys $::taps] {
        lassign [tap_window $tap] low high
        set input [get_property [get_pins [[$tap findITerm [dict get $::taps $tap]] getName]] arrival_max_rise]
        puts [format "tap %-44s %5d sinks, input %6.1f ps, sinks %6.1f to %6.1f ps" \
            [$tap getName] [llength [dict get $::tap_sinks $tap]] $input $low $high]
    }
}

set windows [tap_windows "unbalanced tree"]
tap_table
set target [tcl::mathfunc::max {*}[lmap window [dict values $windows] {midpoint $window}]]
set pads 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set added 0
    dict for {tap window} $windows {
        set deficit [expr {$target - [midpoint $window]}]
        if {$deficit <= $balance_tolerance} continue
        set count [expr {max(1, round($deficit / $pad_delay))}]
        for {set pad_index 0} {$pad_index < $count} {incr pad_index} {
            set input [$tap findITerm [dict get $taps $tap]]
            set pad [add_buffer $pad_cell "clock_pad_$pads" {*}[$tap getLocation]]
            set net [add_net "clock_pad_${pads}_net"]
            [$pad findITerm A] connect [$input getNet]
            [$pad findITerm Y] connect $net
            move_to $input $net
            incr pads
            incr added
        }
    }
    if {$added == 0} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set windows [tap_windows "balance round $round, $added pad buffers added"]
}
tap_windows "balanced tree"
set worst_slew 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
utl::info FLW 311 [format "worst register clock slew %.1f ps at TT" $worst_slew]
utl::info FLW 304 "$pads pad buffers in the trunk"

# REPORTS
tap_table
report_clock_latency -include_internal_latency -clocks core_clk

check_placement -verbose
write_db $::env(BACKEND_DIR)/4_2_tree.odb
