set input_db $::env(FLOW_RESULTS)/3_1_global_place.odb
source flow/load.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SETUP REPAIR
# Both corners are loaded, so the slow corner sets the setup repair and the fast one is reported.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $::env(FLOW_RESULTS)/3_2_detail_place.odb
source flow/place_report.tcl
