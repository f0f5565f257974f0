set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_1_grt.odb
source flow/load.tcl

# The guides of the global route are kept in the database, so detailed routing starts from them in a stage of its
# own and can be run again without the global route and its repair. set_routing_layers in route_layers.tcl
# gives the detailed router its layers too.
source flow/route_layers.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(BACKEND_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $::env(BACKEND_DIR)/5_route.odb
