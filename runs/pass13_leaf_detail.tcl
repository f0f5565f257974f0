# Probe of the three worst clock leaves of runs/pass13_leaf_probe.tcl, outside the flow and CI (runs/pass13.rst):
# slew at the leaf buffer's input and output and at each sink, with each pin's place, on the route's extraction.
# Run as runs/pass13_leaf_probe.tcl is, at the same commit, on the same copy of 5_route_clean.odb.
set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_route_clean.odb
source flow/load.tcl
read_spef -corner slow $::env(BACKEND_DIR)/5_route.spef
read_spef -corner fast $::env(BACKEND_DIR)/5_route.spef
source flow/clock_leaves.tcl
foreach name [list {clkbuf_3_7__f_u_distributor\/g_queue_entry\[2\].entry_clk} {clkbuf_3_7__f_u_distributor\/b_clk} {clkbuf_3_6__f_u_distributor\/g_queue_entry\[6\].entry_clk}] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { puts "DETAIL missing $name"; continue }
    set ipin [get_pins -quiet $name/A]
    set opin [get_pins -quiet $name/Y]
    puts "DETAIL $name in=[get_property $ipin slew_max_rise] out=[get_property $opin slew_max_rise]"
    set net [[$inst findITerm Y] getNet]
    set w [$net getWire]
    puts "DETAIL net [$net getName] wire=[expr {$w eq "NULL" ? "none" : [catch {$w getLength} l] ? "?" : $l}]"
    set innet [[$inst findITerm A] getNet]
    puts "DETAIL input net [$innet getName] loads=[llength [$innet getITerms]]"
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] f x y
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set s [expr {$pin eq "" ? "?" : [get_property $pin slew_max_rise]}]
        puts [format "DETAIL   %s/%s at %.1f %.1f slew %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] $s]
    }
}
