set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_1_grt.odb
source flow/load.tcl

# The guides of the global route are kept in the database, so detailed routing starts from them in a stage of its
# own and can be run again without the global route and its repair. set_routing_layers in route_layers.tcl
# gives the detailed router its layers too.
source flow/route_layers.tcl
source flow/detailed_route.tcl

# DETAILED ROUTE
# ROUTE_ITERATIONS (backend.mk, 64 by default) bounds the router's iterations. A bounded run ends with the
# violations that are left, so that every later stage and the sign-off run can be taken on a route that is not
# yet clean; its figures are then those of a dirty route.
set iterations $::env(ROUTE_ITERATIONS)
utl::info FLW 510 "detailed route: at most $iterations iterations"
route_detailed -output_drc $::env(BACKEND_DIR)/5_route_drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas

write_db $::env(BACKEND_DIR)/5_route.odb
