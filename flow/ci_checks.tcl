set input_db $::env(FLOW_RESULTS)/3_1_global_place.odb
set mode $::env(CHECK_MODE)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/maracal_dbc_$mode.sdc"}]
set failures {}

# UNMATCHED CONSTRAINTS
# Every OpenSTA warning about an object that is not found is counted while the constraints are read.
set ::unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "*no valid objects*" $message]} {
        incr ::unmatched
    }
    ::sta::sta_warn_counted $id $message
}
source flow/load.tcl
if {$::unmatched} {
    lappend failures "$::unmatched constraints in $sdc_file match nothing"
}

# GATED CLOCKS IN SHIFT MODE
# OpenSTA passes no edge through an ICG whose test enable is held at 1, which would leave every gated flop untimed.
# Sign-off times them, so the check holds the scan flops' SE pins at 1 in place of the port and leaves the gates free.
# The gates' own SE pins then show as unconstrained, and are passed over because the mode holds them constant.
set constant_endpoints {}
if {$mode eq "shift"} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
        lappend constant_endpoints [get_full_name $pin]
    }
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    utl::info FLW 140 "[llength $scan_enables] scan enables held at 1 for the shift-mode check"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
puts $text
# An endpoint that only a set_max_delay from an unclocked port reaches, such as a reset synchroniser, is timed by it.
set unconstrained 0
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {There (?:are|is) \d+ unconstrained endpoint} $line]} continue
    if {[string match "Warning:*" $line]} {
        lappend failures "check_setup printed a line that is not understood: $line"
        continue
    }
    if {$line in $constant_endpoints} continue
    set endpoint [get_pins -quiet $line]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $line]
    }
    set bounded 0
    if {$endpoint ne ""} {
        foreach path [find_timing_paths -to $endpoint -path_delay max] {
            if {[get_property $path slack] < 1e20} {
                set bounded 1
                utl::info FLW 141 "$line is timed by set_max_delay from [get_full_name [get_property $path startpoint]]"
            }
        }
    }
    if {!$bounded} {
        incr unconstrained
    }
}
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints in mode $mode"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "$name is placed [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] != 16} {
    lappend failures "[llength $macros] macros, expected 16"
}

# SUPPLIES
# Every supply pin is on a net of its kind, and each grid reaches the macros and taps.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    lappend failures "$open supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CI CHECK FAIL: $failure"
    }
    exit 1
}
puts "CI CHECK PASS: mode $mode, [llength $macros] macros"
