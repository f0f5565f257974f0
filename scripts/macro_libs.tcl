#!/usr/bin/env tclsh
# Usage: tclsh scripts/macro_libs.tcl OUTPUT_DIR

# Internal clock latency of each macro in ns, as the kit's views give time
set latencies {
    fakeregfile_64x64  0.050
    fakeregfile_128x64 0.060
    fakeram7_128x64    0.070
    fakeram7_256x32    0.080
}

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/macro_libs.tcl OUTPUT_DIR"
    exit 2
}
set output_dir [lindex $argv 0]
set kit_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
file mkdir $output_dir

proc latency_arcs {indent latency} {
    set text ""
    foreach type {min_clock_tree_path max_clock_tree_path} {
        append text "${indent}timing() {\n"
        append text "${indent}    timing_type : $type;\n"
        append text "${indent}    timing_sense : positive_unate;\n"
        append text "${indent}    cell_rise(scalar) { values (\"$latency\"); }\n"
        append text "${indent}    cell_fall(scalar) { values (\"$latency\"); }\n"
        append text "${indent}}\n"
    }
    return $text
}

foreach {macro latency} $latencies {
    set source [file join $kit_dir $macro.lib]
    set channel [open $source r]
    set lines [split [read $channel] "\n"]
    close $channel

    # Arcs go right after the clock attribute of every clock pin
    set output {}
    set clock_pins 0
    set pin ""
    foreach line $lines {
        lappend output $line
        if {[regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> name]} {
            set pin $name
        }
        if {$pin ne "" && [regexp {^(\s*)clock\s*:\s*true\s*;} $line -> indent]} {
            lappend output [string trimright [latency_arcs $indent $latency] "\n"]
            incr clock_pins
            set pin ""
        }
    }
    set expected [expr {[string match fakeregfile* $macro] ? 2 : 1}]
    if {$clock_pins != $expected} {
        puts stderr "$source: found $clock_pins clock pins, expected $expected"
        exit 1
    }

    set target [file join $output_dir $macro.lib]
    set channel [open $target.tmp w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    file rename -force $target.tmp $target
    puts "$target: $clock_pins clock pins at $latency ns"
}
