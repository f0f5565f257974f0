# Outside the build and CI. The hold swaps that flow/eco_hold.tcl sourced from flow/hold_swaps.tcl at commit 21948b8,
# in the ninth pass's hold ECO stage (runs/pass9.rst). They ran in openroad with the route's SPEF and an incremental
# global route, where replace_cell left the touched nets without valid parasitics (setup -541.6 ps), and were removed
# from the flow at d66798f. To run them, check out 21948b8. The flow's hold swaps now run in OpenSTA alone
# (flow/hold_swaps.tcl).
#
# HOLD BY THRESHOLD SWAPS
# A cell on a path that misses hold takes another threshold flavour of the same cell, which keeps its footprint and
# pins, so the routed wires stay valid and no route follows. Each flavour is tried in turn and the one that gives the
# most hold slack at the cell's outputs is kept, as long as every pin of the cell keeps setup_guard ps of setup slack
# (or what it had, if less); a register's own inputs keep their hold slack as well. Clock cells are left alone. Rounds
# repeat until no endpoint misses the target or no swap helps. Returns a dict from each swapped instance to its first and last master.
proc pin_slack {cell direction property} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_slacks {cell} {
    return [list [pin_slack $cell output slack_min] [pin_slack $cell output slack_max] \
        [pin_slack $cell input slack_max] [pin_slack $cell input slack_min]]
}

proc hold_swaps {target setup_guard rounds cells_per_round} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped {}
    for {set round 0} {$round < $rounds} {incr round} {
        # The path ends go stale once a cell is replaced, so the cells are listed before any swap.
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target]
        set end_count [llength $ends]
        set candidates {}
        foreach end $ends {
            foreach point [lrange [get_property $end points] 0 end-1] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    dict set candidates [get_full_name [get_cells -of_objects $pin]] 1
                }
            }
        }
        set ends {}
        set round_swaps 0
        # Each trial swap costs a timing update, so a round takes the cells of the worst paths first, up to a count.
        foreach name [lrange [dict keys $candidates] 0 [expr {$cells_per_round - 1}]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
                    set clock_cell 1
                }
            }
            if {$clock_cell} continue
            set old [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old -> stem flavour]} continue
            # STA takes names as patterns, in which brackets would be character classes.
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            if {[llength $cell] != 1} continue
            lassign [cell_slacks $cell] hold0 setup_out0 setup_in0 hold_in0
            set best $old
            set best_hold $hold0
            foreach other {R L SL} {
                if {$other eq $flavour || [$db findMaster $stem$other] eq "NULL"} continue
                replace_cell $cell $stem$other
                lassign [cell_slacks $cell] hold setup_out setup_in hold_in
                if {$hold > $best_hold + 0.1 && $setup_out >= min($setup_guard, $setup_out0)
                        && $setup_in >= min($setup_guard, $setup_in0) && $hold_in >= min($target, $hold_in0)} {
                    set best $stem$other
                    set best_hold $hold
                }
            }
            replace_cell $cell $best
            if {$best ne $old} {
                set original [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $old}]
                dict set swapped $name [list $original $best]
                incr round_swaps
            }
        }
        utl::info FLW 570 [format "hold swap round %d: %d endpoints under %.1f ps, %d swaps, hold WNS %.1f ps,\
            setup WNS %.1f ps" $round $end_count $target $round_swaps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {$round_swaps == 0 || $end_count == 0} break
    }
    return $swapped
}
