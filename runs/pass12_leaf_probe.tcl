# Probe of the clock-leaf measure on the twelfth pass's final database, outside the flow and CI (runs/pass12.rst).
# It compares the leaf buffers that flow/clock_leaves.tcl selected at 8527d46 (by name) with those that it selects
# from 4e128e7 on (by load), and lists every leaf over 40 ps on the final SPEF. Run from the repository root at
# commit 4e128e7 after
#     git show 8527d46:flow/clock_leaves.tcl > build/old_clock_leaves.tcl
# with the ORFS Makefile's `run` target (RUN_SCRIPT=runs/pass12_leaf_probe.tcl) and BACKEND_DIR naming the pass's
# build folder, as the flow's own stages are run (flow/backend.mk).
set input_db $::env(BACKEND_DIR)/6_final.odb
source flow/load.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BACKEND_DIR)/6_final.spef
}
source build/old_clock_leaves.tcl
set old [llength [leaf_buffers]]
set old_worst [worst_leaf_slew]
source flow/clock_leaves.tcl
set leaves [leaf_buffers]
set over 0
foreach inst $leaves {
    set slew [leaf_slew [[$inst findITerm Y] getNet]]
    if {$slew > 40.0} {
        incr over
        puts [format "leafprobe: %s %s %.1f ps" [$inst getName] [[$inst getMaster] getName] $slew]
    }
}
puts [format "leafprobe: name test %d leaves, worst %.1f ps; load test %d leaves, worst %.1f ps, %d over 40 ps" \
    $old $old_worst [llength $leaves] [worst_leaf_slew] $over]
