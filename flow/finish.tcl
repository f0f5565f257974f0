set ::clock_tree_built 1
set input_db $::env(BACKEND_DIR)/5_hold.odb
source flow/load.tcl
set output $::env(BACKEND_DIR)/6_final

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# NET NAMES
# No net may bear a port's name without reaching it (flow/net_names.tcl). The scan stage leaves such nets at the
# ends of chains whose scan_out port the placement repair had buffered; they are renamed here, ahead of every
# view, so that the stages before keep their databases.
source flow/net_names.tcl
set renamed [rename_port_named_nets]
foreach line $renamed {
    utl::info FLW 520 "net renamed off a port's name: $line"
}
utl::info FLW 521 "[llength $renamed] nets renamed off port names"

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $output.odb
write_def $output.def
write_verilog $output.v
write_sdc $output.sdc

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $output.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# GDS
# Streamed from the DEF with the platform's layer map, the cells kept as instances of the kit's GDS.
# The technology file finds its LEFs relative to the DEF, so it is made for this folder.
# The fakeram and fakeregfile views have no GDS, so they stay empty cells.
set lyt $::env(BACKEND_DIR)/klayout.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py --template $::env(KLAYOUT_TECH_FILE) \
    --output $lyt --lef-files $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir [file normalize $::env(BACKEND_DIR)] >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$output.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$output.gds -rd tech_file=$lyt -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
