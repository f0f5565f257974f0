set ::clock_tree_built 1
set input_db $::env(VIEWS_DB)
set output $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

if {[info exists ::env(VIEWS_MODE)]} {
    # SDC AND ABSTRACT
    # The port delays refer to the register nearest the mean clock arrival at both corners, so the mode is loaded
    # as in every flow stage and written with that register resolved.
    set mode $::env(VIEWS_MODE)
    set sdc_file constraints/$::env(DESIGN_NAME)_$mode.sdc
    source flow/load.tcl
    write_sdc -no_timestamp ${output}_$mode.sdc

    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $output.lef
    }
} else {
    # ONE CORNER
    # Each corner is timed in a session of its own. With both corners loaded, write_timing_model gave the fast
    # model the slow corner's clock-to-output, which would hide hold misses at the top.
    set corner $::env(VIEWS_CORNER)
    set reports [info exists ::env(VIEWS_REPORTS)]
    source $::env(PLATFORM_TCL)
    define_corners $corner
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
    read_db $input_db

    if {$reports} {
        # The reports time the block against its own functional constraints, port electricals included.
        set sdc_file constraints/$::env(DESIGN_NAME)_func.sdc
    } else {
        # CONSTRAINTS WITHOUT PORT ELECTRICALS
        # write_timing_model counts the port driving cells into the arcs (10 to 20 ps at SS, the clock port's into
        # every arc) and the input load into each input's capacitance, where the chip would count them again. The
        # model is therefore written from a run-time copy of the functional constraints without set_driving_cell and
        # set_load.
        set channel [open constraints/$::env(DESIGN_NAME)_common.sdc]
        set common [read $channel]
        close $channel
        regsub -all -line {^[ \t]*(set_driving_cell|set_load)\M.*$} $common {} common
        set channel [open constraints/$::env(DESIGN_NAME)_func.sdc]
        set constraints [string map [list "source constraints/$::env(DESIGN_NAME)_common.sdc" $common] [read $channel]]
        close $channel
        if {[regexp {set_driving_cell|set_load|source constraints/} $constraints]} {
            error "the model constraints still set port electricals or source a committed file"
        }
        set sdc_file $::env(BACKEND_DIR)/views_${corner}.sdc
        set channel [open $sdc_file w]
        puts -nonewline $channel $constraints
        close $channel
    }
    read_sdc $sdc_file

    # PARASITICS
    # An empty VIEWS_SPEF times the database on placement estimates, for a trial on a stage before extraction.
    if {$::env(VIEWS_SPEF) eq ""} {
        source $::env(SET_RC_TCL)
        estimate_parasitics -placement
        set parasitics "placement estimates, not for hand-off"
        utl::warn FLW 600 "$corner views on $parasitics"
    } else {
        read_spef -corner $corner $::env(VIEWS_SPEF)
        set parasitics "extracted, [file tail $::env(VIEWS_SPEF)]"
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    if {$reports} {
        # CLOCK AND TIMING REPORTS
        proc write_report {file title commands} {
            close [open $file w]
            tee -quiet -append -file $file [list utl::report $title]
            foreach command $commands {
                tee -quiet -append -file $file $command
            }
        }
        set title "$::env(DESIGN_NAME), $corner corner, functional mode, [file tail $input_db], parasitics $parasitics"

        # Macro clock pins count with the internal latency of their run-time views.
        write_report ${output}_${corner}_clock.rpt $title {
            {report_clock_properties}
            {report_clock_latency -include_internal_latency -digits 1}
            {report_clock_skew -setup -include_internal_latency -digits 1}
            {report_clock_skew -hold -include_internal_latency -digits 1}
            {report_clock_min_period}
        }

        write_report ${output}_${corner}_timing.rpt $title {
            {report_wns -max -digits 1}
            {report_tns -max -digits 1}
            {report_wns -min -digits 1}
            {report_tns -min -digits 1}
            {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded
                -fields {slew capacitance fanout} -digits 1}
            {report_checks -path_delay min -group_path_count 20 -format full_clock_expanded
                -fields {slew capacitance fanout} -digits 1}
        }
    } else {
        write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) ${output}_$corner.lib
    }
}
