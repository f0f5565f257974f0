set input_db $::env(FLOW_RESULTS)/1_synth.odb
source flow/load.tcl

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# TIE CELLS
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# PINS
# Every port is placed from the generated pin-order file, and a port missing from it stops the stage.
set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_length 0.5
set order [open flow/pin_order.csv r]
foreach line [split [read $order] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "order,*" $line]} continue
    lassign [split $line ,] index pin group edge layer x y
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    # The location is the pin's centre, half a pin length inside the die edge
    if {$edge eq "north"} {
        place_pin -pin_name $pin -layer $layer -location [list $x [expr {$y - $pin_length / 2}]] -pin_size [list $width $pin_length]
    } else {
        place_pin -pin_name $pin -layer $layer -location [list [expr {$x + $pin_length / 2}] $y] -pin_size [list $pin_length $width]
    }
}
close $order
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        utl::error FLW 103 "[$bterm getName] has no place in flow/pin_order.csv"
    }
}

source flow/macro_place.tcl

write_db $::env(FLOW_RESULTS)/2_1_floorplan.odb
