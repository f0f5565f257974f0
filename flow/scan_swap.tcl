read_db $::env(FLOW_RESULTS)/2_1_floorplan.odb

# SCAN SWAP
# Every DFFHQN becomes the SDFH of its drive, which also has only QN, so the chains invert.
# The reset synchronisers stay plain and out of the chains. SI stays open until the chains are stitched by placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[string match *reset_sync* $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
    utl::info FLW 110 "$count flops now $master"
}
utl::info FLW 111 "$kept reset synchroniser flops kept plain"
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match *reset_sync* [$inst getName]]} {
        utl::error FLW 112 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

write_db $::env(FLOW_RESULTS)/2_2_scan.odb
