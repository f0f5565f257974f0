# NET NAMES
# A net that bears a port's name without reaching that port is written to Verilog as the port's bit, and so joins
# the port in every netlist read from it. The scan stitch leaves such a net where the last flop of a chain fed its
# scan_out port directly and the repair then buffered that port: the port moves to a net of its own, and the
# functional net keeps the port's name. Each such net is renamed after the port with the suffix _net.
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    set renamed {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$bterm getNet] eq $net} continue
        set base "[string map {\[ _ \] {}} $name]_net"
        set new $base
        set suffix 0
        while {[$block findNet $new] ne "NULL"} {
            set new "${base}_[incr suffix]"
        }
        $net rename $new
        lappend renamed "$name -> $new"
    }
    return $renamed
}
