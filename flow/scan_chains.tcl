set input_db $::env(BACKEND_DIR)/3_place.odb
source flow/load.tcl
package require json

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set core_chains 15

# SYNCHRONISER FIRST STAGES
# Instance names of dbc_sync come from the RTL, because flattened names keep only the path.
set sync_instances {}
foreach file [dict get [json::json2dict [exec cat $::env(DESIGN_JSON)]] files] {
    set text [exec cat $file]
    foreach {match instance} [regexp -all -inline {\mdbc_sync\M\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
        lappend sync_instances $instance
    }
}
set sync_instances [lsort -unique $sync_instances]
utl::info FLW 200 "dbc_sync instances in the RTL: $sync_instances"

proc excluded_flop {name} {
    if {[regexp {(^|[./])u_(core|cfg)_reset_sync[./]} $name]} {
        return 1
    }
    if {[regexp {([^./]+)[./]\\?stage1_q} $name -> parent]} {
        regsub -all {\\|\[[0-9]+\]$} $parent {} parent
        return [expr {$parent in $::sync_instances}]
    }
    return 0
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back through clock gates and buffers.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create core_clk {} cfg_clk {}]
set excluded {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[excluded_flop $name]} {
        lappend excluded $inst
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        utl::error FLW 201 "$name is clocked from '$root', not from core_clk or cfg_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}
utl::info FLW 202 "scan flops: [llength [dict get $flops core_clk]] on core_clk,\
    [llength [dict get $flops cfg_clk]] on cfg_clk, [llength $excluded] synchroniser first stages left out"

# CHAIN ORDER
# Each chain runs east along the upper half of its band and back west along the lower half,
# so it starts and ends near its pins on the west edge.
proc band_order {band} {
    set band [lsort -integer -index 2 $band]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    return [concat $upper $lower]
}

proc port_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands are cut by height with equal flop counts and given to the core ports in the same order by height.
set core_flops [lsort -integer -index 2 [dict get $flops core_clk]]
set total [llength $core_flops]
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ports [list $chain [port_y "scan_in\[$chain\]"]]
}
set chains {}
set start 0
set band 0
foreach port [lsort -integer -index 1 $ports] {
    set end [expr {($band + 1) * $total / $core_chains}]
    dict set chains [lindex $port 0] [band_order [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
    incr band
}
dict set chains 15 [band_order [dict get $flops cfg_clk]]

# STITCHING
# Every SI, SE and scan_out connection is made afresh, so a database stitched before is simply redone.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A tie cell or port buffer left without loads goes, and so does anything that only fed it.
proc remove_unloaded {net} {
    if {[load_count $net] > 0} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        utl::info FLW 203 "[$net getName]: [$inst getName] ([[$inst getMaster] getName]) has no load left and is removed"
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set chain_file [open $::env(BACKEND_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length inversions, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [dict get $chains $chain]
    set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input_port connect $previous
    }
    set old_nets {}
    foreach member $members {
        set inst [lindex $member 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            lappend old_nets [$scan_input getNet]
        }
        reconnect $scan_input $previous
        reconnect [$inst findITerm SE] $scan_enable
        set previous [output_net $inst]
    }

    # scan_out gets a net of its own behind a buffer, whatever drove it before.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_output [$output_port getNet]
    if {$old_output ne "NULL"} {
        $output_port disconnect
        lappend old_nets $old_output
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $output_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [lrange [lindex $members end] 1 2] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach net [lsort -unique $old_nets] {
        remove_unloaded $net
    }

    set length [llength $members]
    puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] $length $length"
    foreach member $members {
        puts $chain_file "  [[lindex $member 0] getName]"
    }
    utl::info FLW 204 "chain $chain on $clock: $length flops"
}
close $chain_file

# Synchroniser first stages keep sampling their input in shift mode.
foreach inst $excluded {
    set tie [odb::dbInst_create $block $tie_master "[$inst getName]_scan_tie"]
    set tie_net [odb::dbNet_create $block "[$inst getName]_scan_low"]
    [$tie findITerm L] connect $tie_net
    foreach pin {SE SI} {
        set old [[$inst findITerm $pin] getNet]
        reconnect [$inst findITerm $pin] $tie_net
        if {$old ne "NULL" && $old ne $scan_enable} {
            remove_unloaded $old
        }
    }
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
}

# REPAIR AND LEGALIZATION
# scan_en now fans out to every flop and the chains add long SI wires. The functional SDC holds scan_en and
# test_mode by case analysis, and repair_design leaves a constant net alone, so the case analysis is lifted here.
global_connect
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns -digits 1
report_tns -digits 1

write_db $::env(BACKEND_DIR)/4_1_scan.odb
