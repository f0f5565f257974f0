# SCAN STITCHING
# Flops are cut into chains by place: 15 horizontal bands of the core_clk flops, each run east along its lower half and back
# west along its upper half, so both ends lie near the scan pins on the west edge, and one chain for cfg_clk.
# A chain never ends on a synchroniser's first stage.

set block [ord::get_db_block]

proc clock_root {iterm} {
    # Walk back from a clock pin through buffers, inverters and clock gates to the port that drives it
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set iterm $clock
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Flops by clock domain, with their centres
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {core_clk cfg_clk}} {
        utl::error FLW 130 "[$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

# Chain orders
set chains {}
set flops [lsort -integer -decreasing -index 2 [dict get $domains core_clk]]
set bands 15
set count [llength $flops]
for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange [lsort -integer -index 2 $members] 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange [lsort -integer -index 2 $members] $half end]]
    lappend chains [lmap flop [concat $lower $upper] { lindex $flop 0 }]
}
lappend chains [lmap flop [lsort -integer -index 1 [dict get $domains cfg_clk]] { lindex $flop 0 }]

# Connections
set stitched 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set last [expr {[llength $members] - 1}]
    if {[string match *_sync*stage1_q* [[lindex $members $last] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $input_net
    }
    foreach flop $members {
        connect_pin [$flop findITerm SI] $input_net
        set input_net [[$flop findITerm QN] getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $input_net
        }
        incr stitched
    }

    # The RTL ties the scan output low until the chain takes it over
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $output connect $input_net
    utl::info FLW 131 "scan chain $chain: [llength $members] flops"
}
utl::info FLW 132 "$stitched flops in [llength $chains] chains"
