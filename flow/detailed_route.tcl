# Detailed routing for the routing stages (flow/route.tcl, flow/route_clean.tcl, flow/eco.tcl).
#
# On a database that already holds wires, the router can stop with DRT-1231 when it rips up a net whose pin got no
# access point: the second routing stage of the fourth pass's route stopped so 26 minutes into its second
# iteration, on u_payload/write_data_q[109]$_SDFF_PP0_/D, a net that it had not been asked to reroute
# (runs/pass5.rst). route_detailed runs detailed_route with the log captured, and on that error removes the wires
# of each net that the error names and runs it again, at most four times. Any other error stops the stage.
proc route_detailed {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 5} {
            error $message
        }
        set destroyed 0
        foreach {line pin} $pins {
            # The log prints the name as the database holds it, with its brackets escaped; a first version that
            # removed the backslashes found no instance (FLW-0521 in the fifth pass's repair round).
            set slash [string last "/" $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 521 "DRT-1231 names $pin, whose instance the database does not hold"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 522 "DRT-1231 names $pin, which has no net in the database"
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        if {$destroyed == 0} {
            utl::error FLW 523 "DRT-1231 names pins whose nets hold no wires: $message"
        }
        utl::warn FLW 520 "detailed route stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins:\
            wires of $destroyed nets removed, attempt [expr {$attempt + 1}] of 5"
    }
}
