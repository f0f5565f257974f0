# Units keep their own modules, so every cell can be counted against its unit after ABC has renamed it.
foreach unit {dbc_ingress dbc_state_unit dbc_window dbc_payload dbc_distributor dbc_port_queue dbc_retire dbc_regs} {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# REGISTER ARRAYS KEEP THEIR RTL NAMES
# The front end makes each unpacked array a memory, and the stock script joins words that are written and read
# together (memory_share, opt_mem_widen) before it maps them to flip-flops, which it names after the joined words:
# the distributor's outstanding, 4 words of 7 bits, became 2 words of 14, so that outstanding[1][0] of the netlist
# was outstanding[2][0] of the RTL, and the proof of the final netlist against the RTL paired the wrong registers
# (runs/pass4.rst). Mapping the words one by one instead (memory -nowiden) built a read multiplexer for each of the
# retire unit's 256 constant-address reads: 2.9 million cells in that unit before optimisation, and 20 GB for the
# design. So the arrays are mapped here by the stock memory passes, and the bits of each joined word are then given
# the names of the RTL words that they hold.
# proc, cd and rename are also Tcl's own commands, hence `yosys` before them.
yosys proc
memory_collect
set arrays {}
foreach path [split [string trim [tee -q -s result.string select -list t:\$mem_v2]] "\n"] {
    set slash [string first "/" $path]
    set module [string range $path 0 [expr {$slash - 1}]]
    set cell [string range $path [expr {$slash + 1}] end]
    set memid [string trimleft [rtlil::get_param -string $module $cell MEMID] "\\"]
    set width [rtlil::get_param -uint $module $cell WIDTH]
    set offset [rtlil::get_param -sint $module $cell OFFSET]
    if {$offset != 0} {
        error "register array $module/$memid starts at word $offset: its words cannot be renamed"
    }
    lappend arrays [list $module $memid $width]
}
memory
opt_clean

set renamed 0
foreach array $arrays {
    lassign $array module memid width
    yosys cd $module
    # The widths of the arrays' words as mapped, from the dump of their wires.
    set words {}
    foreach line [split [tee -q -s result.string dump w:$memid\[*\]] "\n"] {
        if {[regexp {^\s*wire\s+(?:width\s+(\d+)\s+)?(?:\S+\s+)*\\(\S+)$} $line -> bits name]} {
            if {$bits eq ""} { set bits 1 }
            if {[regexp "^[string map {. \\.} $memid]\\\[(\\d+)\\\]\$" $name -> word]} {
                dict set words $word $bits
            }
        }
    }
    dict for {word bits} $words {
        if {$bits == $width} continue
        if {$bits % $width != 0} {
            error "$module/$memid\[$word\] holds $bits bits, not a multiple of the array's $width"
        }
        set joined [expr {$bits / $width}]
        set scratch "synth_joined_${memid}_$word"
        yosys rename "$memid\[$word\]" $scratch
        splitnets w:$scratch
        for {set bit 0} {$bit < $bits} {incr bit} {
            set rtl_word [expr {$word * $joined + $bit / $width}]
            yosys rename "$scratch\[$bit\]" "$memid\[$rtl_word\]\[[expr {$bit % $width}]\]"
            incr renamed
        }
    }
    yosys cd ..
}
puts "synth_keep: [llength $arrays] register arrays mapped, $renamed bits of joined words renamed"
