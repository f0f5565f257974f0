# Hold and slew repair by threshold swaps on the routed database, for OpenSTA alone (sta), after flow/eco_hold.tcl.
#
# A cell swapped to another threshold flavour keeps its footprint and its pins, since the kit's LEF views of the
# three flavours differ only in the implant layers, so the routed wires and the extraction stay valid and the swap
# needs no route. flow/eco_hold.tcl lists its setup swaps and, where the routed hold ECO is left out
# (HOLD_ECO_ROUTE=0), writes the netlist and the settings that this script reads. This script applies the listed
# swaps, then:
#   - for each endpoint whose hold slack is under hold_target at either corner, walks its worst hold path back to the
#     launching register and swaps cells on it to a slower flavour (SL to L to R), keeping a swap only where the
#     endpoint's hold slack grows and every pin of the cell keeps setup_margin of setup slack;
#   - for each pin over its Liberty slew limit, swaps the net's driver to a faster flavour (R to L to SL), keeping a
#     swap only where the slew falls and every pin of the driver keeps hold_target of hold slack.
# It appends its swaps to the list, which flow/apply_swaps.tcl applies to the database in a session of its own.
# It runs in OpenSTA alone because in openroad the global router's callback on a swap stops the session where no
# global route is set up, and with one set up it replaces the extraction of the swapped cells' nets by estimates.
# Only the functional mode is loaded; the sign-off run times both modes.

proc say {text} {
    puts "hold_swaps: $text"
    flush stdout
}

set backend $::env(BACKEND_DIR)
set settings_file $backend/5_hold_sta.tcl
set swap_list $backend/5_hold_swaps.txt
foreach file [list $settings_file $swap_list] {
    if {![file exists $file]} {
        error "hold_swaps: $file is missing (flow/eco_hold.tcl writes it)"
    }
}
# Sets skip, design, corners, libs(corner), spef(corner), netlist and sdc_file
source $settings_file
if {$skip ne ""} {
    say "left out: $skip"
    exit 0
}

set hold_target 3.0      ;# ps at each corner; the sign-off run read hold within 0.4 ps of the flow's extraction
set setup_margin 5.0     ;# ps left on every pin of a cell slowed for hold
set max_rounds 6
set max_swaps 3000
set max_seconds 1800     ;# for the hold swaps; the stage reports what is left

set started [clock seconds]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
    read_spef -corner $corner $spef($corner)
}

# The database names escape brackets, OpenSTA's do not. Names hold slashes and brackets, which patterns would read
# as hierarchy and character classes, so instances are found by their full names in a table.
proc db_name {inst} {
    return [string map {[ \\[ ] \\]} [get_full_name $inst]]
}
set instances {}
foreach inst [get_cells *] {
    dict set instances [get_full_name $inst] $inst
}
proc find_inst {name} {
    global instances
    if {[dict exists $instances $name]} {
        return [dict get $instances $name]
    }
    return ""
}

# The lib cell of the first corner's library with this name, as the netlist was linked to it
proc lib_cell {name} {
    foreach cell [get_lib_cells -quiet */$name] {
        return $cell
    }
    return ""
}

proc flavour_step {name direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} {
        return ""
    }
    set order {SL L R}
    set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $base[lindex $order $index]
}

proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return 1e6
    }
    return $value
}

# The worst slack of the kind given over the cell's signal pins
proc cell_slack {inst kind} {
    set worst 1e6
    foreach pin [get_pins -quiet -of_objects $inst] {
        set slack [number [get_property $pin $kind]]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swaps {}
set list [open $swap_list]
set lines [split [string trim [read $list]] "\n"]
close $list
foreach line $lines {
    if {$line eq ""} continue
    set fields [split $line " "]
    if {[llength $fields] != 2} {
        error "hold_swaps: unparsed line in $swap_list: $line"
    }
    lassign $fields name master
    set inst [find_inst [string map {\\[ [ \\] ]} $name]]
    set cell [lib_cell $master]
    if {$inst eq "" || $cell eq ""} {
        error "hold_swaps: no instance $name or cell $master for a listed swap"
    }
    replace_cell $inst $cell
    dict set swaps $name $master
}
say [format "%d listed swaps applied, loaded in %d s" [dict size $swaps] \
    [expr {[clock seconds] - $started}]]

proc summary {label} {
    say [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
        [number [sta::time_sta_ui [sta::worst_slack_cmd max]]] [number [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
}
summary "before the swaps"

proc swap {inst name} {
    global swaps
    replace_cell $inst [lib_cell $name]
    dict set swaps [db_name $inst] $name
}

# HOLD
set added 0
for {set round 1} {$round <= $max_rounds && $added < $max_swaps} {incr round} {
    # Each path end is read before any swap, since a swap can free the paths found.
    set work {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $hold_target -sort_by_slack] {
        set endpoint [[$end vertex] pin]
        set capture [$endpoint instance]
        set insts {}
        foreach pin [[$end path] pins] {
            if {[sta::is_clock $pin]} break
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            if {$inst eq $capture || [lsearch -exact $insts $inst] >= 0} continue
            lappend insts $inst
        }
        lappend work [list $endpoint $insts]
    }
    if {[llength $work] == 0} break
    set round_added 0
    foreach item $work {
        if {[clock seconds] - $started > $max_seconds} {
            say "time limit of $max_seconds s reached"
            break
        }
        lassign $item endpoint insts
        # The cells with the most setup slack are slowed first.
        set ranked {}
        foreach inst $insts {
            lappend ranked [list $inst [cell_slack $inst slack_max]]
        }
        foreach entry [lsort -real -decreasing -index 1 $ranked] {
            lassign $entry inst setup
            set hold [number [get_property $endpoint slack_min]]
            if {$hold >= $hold_target} break
            if {$setup < $setup_margin} continue
            set old [get_property $inst ref_name]
            set new [flavour_step $old slower]
            if {$new eq "" || [lib_cell $new] eq ""} continue
            replace_cell $inst [lib_cell $new]
            if {[cell_slack $inst slack_max] < $setup_margin || [number [get_property $endpoint slack_min]] <= $hold} {
                replace_cell $inst [lib_cell $old]
                continue
            }
            dict set swaps [db_name $inst] $new
            incr round_added
        }
    }
    incr added $round_added
    say [format "round %d: %d endpoints under %.1f ps, %d swaps" $round [llength $work] $hold_target \
        $round_added]
    if {$round_added == 0} break
}
summary "after $added hold swaps"

# SLEW
proc slew_violators {} {
    set pins {}
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set violators [slew_violators]
    if {[llength $violators] == 0} break
    set round_added 0
    foreach name $violators {
        set inst [find_inst [file dirname $name]]
        if {$inst eq ""} {
            say "slew violator $name is not an instance pin and is left open"
            continue
        }
        set pin ""
        foreach candidate [get_pins -of_objects $inst] {
            if {[get_full_name $candidate] eq $name} {
                set pin $candidate
            }
        }
        if {$pin eq ""} {
            error "hold_swaps: no pin $name"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [$driver instance]
            if {[$driver is_top_level_port]} continue
            set old [get_property $inst ref_name]
            set new [flavour_step $old faster]
            if {$new eq "" || [lib_cell $new] eq ""} continue
            replace_cell $inst [lib_cell $new]
            if {[cell_slack $inst slack_min] < $hold_target} {
                replace_cell $inst [lib_cell $old]
                continue
            }
            dict set swaps [db_name $inst] $new
            incr round_added
        }
    }
    incr slew_swaps $round_added
    say [format "slew round %d: %d pins over their limit, %d driver swaps" $round [llength $violators] \
        $round_added]
    if {$round_added == 0} break
}
set left [slew_violators]
say "[llength $left] pins over their slew limit after $slew_swaps driver swaps"
summary "after every swap"
report_checks -path_delay min -digits 1
report_checks -path_delay max -digits 1

# The listed swaps come first, each instance once with its last flavour.
set list [open $swap_list w]
dict for {name master} $swaps {
    puts $list "$name $master"
}
close $list
say [format "%d swaps listed in %s, %d s in all" [dict size $swaps] $swap_list \
    [expr {[clock seconds] - $started}]]
