# Usage: CHECK_DB=FILE.odb (or CHECK_NETLIST=FILE.v) openroad -exit scripts/vt_share.tcl

set slvt_limit 32.0   ;# percent of standard cells

proc fail {message} {
    puts "vt_share: FAIL $message"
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

    # Every cell but macros, taps, fillers and decaps counts, by the flavour suffix of its master.
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            fail "[$inst getName] ([$master getName]) has no flavour suffix"
        }
        dict incr counts $flavour
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
        fail "no standard cells found"
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set result [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}]
    puts [format "vt_share: %s %d cells, LVT %d, RVT %d, SLVT %d, SLVT %.1f%% (limit %.0f%%)" $result $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $slvt_limit]
    if {$result ne "PASS"} {
        exit 1
    }
} message]} {
    fail "could not run: $message"
}
exit 0
