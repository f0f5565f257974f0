# Threshold swaps listed by the hold ECO stage (flow/eco_hold.tcl), applied to its output database in a session of
# their own. The resizer's swap in the stage's session removed the routed wires of the nets on the swapped cell in the
# seventh pass, and the sign-off run found those three nets open (runs/pass7.rst); swapMaster on the database alone,
# with no timing or global route loaded, keeps them. A swap changes only the threshold flavour: the kit's LEF views
# of the three flavours differ only in the implant layers, so each pin stays where it was.
read_db $::env(BACKEND_DIR)/5_hold.odb
set block [ord::get_db_block]
set list [open $::env(BACKEND_DIR)/5_hold_swaps.txt]
set swaps [split [string trim [read $list]] "\n"]
close $list
set applied 0
foreach line $swaps {
    if {$line eq ""} continue
    # Instance names can hold backslashes before brackets, which reading the line as a list would drop.
    set fields [split $line " "]
    if {[llength $fields] != 2} {
        utl::error FLW 542 "unparsed line in 5_hold_swaps.txt: $line"
    }
    lassign $fields name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 543 "no instance $name or master $master_name for a threshold swap"
    }
    set old [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $master_name ""]} {
        utl::error FLW 544 "$name: $old -> $master_name is not a threshold swap"
    }
    $inst swapMaster $master
    # Every signal net on the cell must keep its routed wire.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 545 "$name: net [$net getName] lost its wire in the threshold swap"
        }
    }
    utl::info FLW 546 "threshold swap applied: $name $old -> $master_name"
    incr applied
}
utl::info FLW 547 "$applied threshold swaps applied"
if {$applied > 0} {
    write_db $::env(BACKEND_DIR)/5_hold.odb
}
