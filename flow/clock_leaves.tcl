# Worst slew in ps at the register clock pins of a leaf net, over the corners loaded
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

# The tree's leaf buffers and every twin that a split made: each tree buffer or twin whose output drives a clock
# pin of a register or macro. The tree names the leaves of its clustered nets clkbuf_leaf_*, but those of the nets
# that it builds as H-trees clkbuf_<level>_<index>__f_*, so the test is by load, not by name.
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match clock_leaf_*split_* $name]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

proc worst_leaf_slew {} {
    set worst 0.0
    foreach inst [leaf_buffers] {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            set worst [expr {max($worst, [leaf_slew $net])}]
        }
    }
    return $worst
}

# PLACEMENT
# The tree builds the gated nets as H-trees and leaves each leaf buffer at its tap of the H-tree, which can lie tens
# of microns from the sinks that the buffer drives; the wire between them then sets the slew at the sinks, and
# neither a larger buffer nor a split shortens it. Each leaf whose farthest sink would come nearer by more than
# `gain` um moves to the middle of its sinks' bounding box, which is the point nearest to the farthest sink in each
# axis; the wire from its driver grows by the same distance, on a net that a larger buffer drives. The cells need a
# detailed placement afterwards. Returns the number of leaves moved.
proc farthest_sink {sinks x y} {
    set far 0
    foreach sink $sinks {
        set far [expr {max($far, abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y))}]
    }
    return $far
}

proc place_leaves {gain} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [leaf_buffers] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set output [$inst findITerm Y]
        set sinks {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $x $y]
        }
        if {![llength $sinks]} continue
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set to_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set to_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set box [$inst getBBox]
        set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set before [farthest_sink $sinks $from_x $from_y]
        set after [farthest_sink $sinks $to_x $to_y]
        if {($before - $after) <= $gain * $dbu} continue
        $inst setLocation [expr {$to_x - [$box getDX] / 2}] [expr {$to_y - [$box getDY] / 2}]
        $inst setPlacementStatus PLACED
        utl::info FLW 408 [format "leaf %s, %d sinks: moved %.1f um, farthest sink %.1f um away, was %.1f um" \
            [$inst getName] [llength $sinks] \
            [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}] \
            [expr {$after / double($dbu)}] [expr {$before / double($dbu)}]]
        incr moved
    }
    return $moved
}

# SIZING
# Each tree leaf over the target takes the next larger size of the tree's own flavour until it meets the target or
# reaches the largest size. Returns the number of size steps.
proc size_leaves {target} {
    set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
        BUFx24_ASAP7_75t_SL}
    set steps 0
    foreach inst [leaf_buffers] {
        set name [$inst getName]
        set size [lsearch $sizes [[$inst getMaster] getName]]
        set net [[$inst findITerm Y] getNet]
        if {$size < 0 || $net eq "NULL"} continue
        while {[leaf_slew $net] > $target && $size < [llength $sizes] - 1} {
            incr size
            replace_cell $name [lindex $sizes $size]
            incr steps
        }
    }
    return $steps
}

# SPLIT
# A leaf still over the target gets a twin buffer of the same cell, driven from the same net and placed at the
# centroid of the farther half of its sinks, which the twin then drives. Both keep one stage, so the sinks' arrival
# moves by the change in load and wire alone. Returns the number of splits.
proc split_leaves {target prefix} {
    set block [ord::get_db_block]
    set splits 0
    foreach inst [leaf_buffers] {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set slew [leaf_slew $net]
        if {$slew <= $target} continue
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
        set twin_name "${prefix}$splits"
        set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
        $twin setLocation [expr {int($sx / [llength $far])}] [expr {int($sy / [llength $far])}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        set twin_net [odb::dbNet_create $block "${twin_name}_net"]
        $twin_net setSigType CLOCK
        [$twin findITerm Y] connect $twin_net
        foreach sink $far {
            set iterm [lindex $sink 3]
            $iterm disconnect
            $iterm connect $twin_net
        }
        utl::info FLW 560 [format "leaf %s: %.1f ps, %d of %d sinks moved to %s" [$inst getName] $slew \
            [llength $far] [llength $sinks] $twin_name]
        incr splits
    }
    global_connect
    return $splits
}
