# MACRO PLACEMENT
# Macros are found by master and instance path. Pins lie on the west edge in R0, so only R0 and MY are used.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set channel_width 4.0       ;# shared pin-access channel of a facing pair
set queue_clearance 6.0     ;# rows between the port queues and the macros above them
set north_clearance 6.0     ;# rows above the sequence table for the retire registers

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        utl::error FLW 101 "no $master under $pattern"
    }
    return [lsort -dictionary $found]
}

proc macro_size {master} {
    set master [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc pin_span {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    if {$low eq ""} {
        utl::error FLW 102 "no pins match $pattern"
    }
    return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# PORT QUEUES
# Each pair stands on the south edge under its own batch port, pins facing a shared channel.
lassign [macro_size fakeregfile_64x64] queue_width queue_height
for {set port 0} {$port < 4} {incr port} {
    lassign [find_macros fakeregfile_64x64 *u_port_queue_${port}*] west_macro east_macro
    lassign [pin_span bat${port}_*] span_low span_high
    set centre [expr {($span_low + $span_high) / 2.0}]
    set left [expr {$centre - $queue_width - $channel_width / 2.0}]
    place_macro -macro_name $west_macro -location [list $left $core_bottom] -orientation MY
    place_macro -macro_name $east_macro -location [list [expr {$centre + $channel_width / 2.0}] $core_bottom] -orientation R0
    set mouth($port) [list [expr {$centre - $channel_width / 2.0}] [expr {$core_bottom + $queue_height}] \
                          [expr {$centre + $channel_width / 2.0}] [expr {$core_bottom + $queue_height + $queue_clearance}]]
}

# STACKS
# Stacked macros keep a gap of their two row halos (MACRO_ROWS_HALO_Y, flow/stages.mk), four rows. Abutted, the wire
# to rd_out[0], 0.048 um above a macro's lower edge on M4, broke M4 spacing to the macro below in all four stacks,
# and detailed routing left exactly those four violations after 64 iterations (runs/pass5.rst).
set stack_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

# STATE TABLE
# Stacked in the south-west corner, flush with the core edges, pins facing the state unit to the east.
lassign [macro_size fakeram7_128x64] state_width state_height
set y $core_bottom
foreach macro [find_macros fakeram7_128x64 *u_state_unit*] {
    place_macro -macro_name $macro -location [list $core_left $y] -orientation MY
    set y [expr {$y + $state_height + $stack_gap}]
}

# PAYLOAD STORE
# Back to back above the gap between the middle port queues, clear of their channel mouths,
# pins facing the distributor on either side.
lassign [macro_size fakeregfile_128x64] payload_width payload_height
lassign [find_macros fakeregfile_128x64 *u_payload*] west_macro east_macro
set centre [expr {([lindex $mouth(1) 0] + [lindex $mouth(1) 2] + [lindex $mouth(2) 0] + [lindex $mouth(2) 2]) / 4.0}]
set bottom [expr {$core_bottom + $queue_height + $queue_clearance}]
place_macro -macro_name $west_macro -location [list [expr {$centre - $payload_width}] $bottom] -orientation R0
place_macro -macro_name $east_macro -location [list $centre $bottom] -orientation MY

# SEQUENCE TABLE
# Stacked on the east edge below the retire pins, pins facing west.
lassign [macro_size fakeram7_256x32] sequence_width sequence_height
set y [expr {$core_top - $north_clearance - 2 * $sequence_height - $stack_gap}]
foreach macro [find_macros fakeram7_256x32 *u_retire*] {
    place_macro -macro_name $macro -location [list [expr {$core_right - $sequence_width}] $y] -orientation R0
    set y [expr {$y + $sequence_height + $stack_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the channel mouths, so the queue pins can escape northwards.
for {set port 0} {$port < 4} {incr port} {
    create_blockage -region $mouth($port) -soft
}
