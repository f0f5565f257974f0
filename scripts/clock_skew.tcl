# Usage: CHECK_CORNER=slow|typical|fast CHECK_DB=FILE.odb [CHECK_SPEF=FILE.spef] (or CHECK_NETLIST=FILE.v) openroad -exit scripts/clock_skew.tcl

set skew_limit 80.0         ;# ps, within core_clk, macro pins with their internal latency
set insertion_limit 350.0   ;# ps, from the core_clk pin

proc fail {message} {
    puts "clock_skew: FAIL $message"
    exit 1
}

# Internal latency of every macro clock pin, in ps, as the run-time views state it
proc macro_latencies {} {
    set latencies {}
    foreach file $::env(ADDITIONAL_LIBS) {
        set text [exec cat $file]
        set scale [expr {[regexp {time_unit\s*:\s*"?1ns"?} $text] ? 1000.0 : 1.0}]
        set cell ""
        set pin ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
            if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} continue
            if {[regexp {timing_type\s*:\s*max_clock_tree_path} $line]} {
                set pending "$cell/$pin"
                continue
            }
            if {[info exists pending] && [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $line -> value]} {
                dict set latencies $pending [expr {$value * $scale}]
                unset pending
            }
        }
    }
    return $latencies
}

proc summary {values} {
    set count [llength $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / $count}] [tcl::mathfunc::max {*}$values] $count]
}

if {[catch {
    set corner $::env(CHECK_CORNER)
    set lib_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

    # DESIGN
    foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    if {[info exists ::env(CHECK_DB)]} {
        read_db $::env(CHECK_DB)
    } else {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        read_verilog $::env(CHECK_NETLIST)
        link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : $::env(DESIGN_NAME)}]
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # PARASITICS
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "extracted ($::env(CHECK_SPEF))"
    } elseif {[info exists ::env(CHECK_DB)]} {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    } else {
        set parasitics "none (netlist only)"
    }

    # SINKS
    set latencies [macro_latencies]
    set arrivals {flop {}}
    set effective {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || [dict exists $latencies "$master/[get_property $pin lib_pin_name]"]} continue
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals flop $arrival
        lappend effective [list $arrival [get_full_name $pin]]
    }
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        foreach pin [get_pins -of_objects $cell] {
            set key "$master/[get_property $pin lib_pin_name]"
            if {![dict exists $latencies $key]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || ![string is double $arrival]} {
                fail "$corner: [get_full_name $pin] has no clock arrival"
            }
            set latency [dict get $latencies $key]
            dict lappend arrivals "$master pin" $arrival
            dict lappend arrivals "$master with latency" [expr {$arrival + $latency}]
            lappend effective [list [expr {$arrival + $latency}] [get_full_name $pin]]
        }
    }
    if {[llength [dict get $arrivals flop]] == 0} {
        fail "$corner: no flop is clocked by core_clk"
    }

    # REPORT
    puts "clock_skew: corner $corner, parasitics $parasitics"
    puts [format "%-34s %8s %8s %8s %7s" "core_clk sinks" min mean max count]
    dict for {group values} $arrivals {
        lassign [summary $values] low mean high count
        puts [format "%-34s %8.1f %8.1f %8.1f %7d" $group $low $mean $high $count]
    }
    set effective [lsort -real -index 0 $effective]
    lassign [lindex $effective 0] earliest earliest_pin
    lassign [lindex $effective end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
    puts [format "latest   %.1f ps at %s" $latest $latest_pin]

    set result [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "PASS" : "FAIL"}]
    puts [format "clock_skew: %s %s skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
        $result $corner $skew $skew_limit $latest $insertion_limit]
    if {$result ne "PASS"} {
        exit 1
    }
} message]} {
    fail "could not run: $message"
}
exit 0
