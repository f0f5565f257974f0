set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_route_clean.odb
source flow/load.tcl

# EXTRACTION
# A session of its own, which writes the SPEF and no database: extract_parasitics drops the router's patches from
# the database in memory (237,799 in 5_route.odb, 4 in the database written after extraction; runs/pass3.rst).
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BACKEND_DIR)/5_route.spef
