# Usage: CHECK_DB=FILE.odb (or CHECK_NETLIST=FILE.v) openroad -exit scripts/hold_buffer_area.tcl

set share_limit 10.0   ;# percent of standard-cell area

proc fail {message} {
    puts "hold_buffer_area: FAIL $message"
    exit 1
}

if {[catch {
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
    set block [ord::get_db_block]

    # Standard cells are every placed cell but macros, taps, fillers and decaps.
    # Hold buffers are the cells that repair_timing -hold names hold<N>.
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$cell_area == 0} {
        fail "no standard cells found"
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    set result [expr {$share < $share_limit ? "PASS" : "FAIL"}]
    puts [format "hold_buffer_area: %s %d hold buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
        $result $hold_count $hold_area $cell_area $share $share_limit]
    if {$result ne "PASS"} {
        exit 1
    }
} message]} {
    fail "could not run: $message"
}
exit 0
