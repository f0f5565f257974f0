set input_db $::env(FLOW_RESULTS)/2_3_pdn.odb
source flow/load.tcl

# SYNTHESIS BUFFERS
# ABC's buffers are removed so that the timing-driven passes rebuffer from the placed wires.
# Left in, the placer's rebuffering pass over them ran for more than 30 minutes.
remove_buffers

# GLOBAL PLACEMENT
# Target density sits a fixed margin above the uniform density that the cells need.
set density [expr {[gpl::get_global_placement_uniform_density] + $::env(PLACE_DENSITY_MARGIN)}]
utl::info FLW 120 "global placement density [format %.3f $density]"
global_placement -timing_driven -routability_driven -density $density
global_connect

source flow/scan_stitch.tcl

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1

write_db $::env(FLOW_RESULTS)/3_1_global_place.odb
