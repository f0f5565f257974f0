# Each stage sets input_db, and may set sdc_file, then sources this file from the repository root

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

read_db $input_db
if {![info exists sdc_file]} {
    set sdc_file $::env(SDC_FILE)
}
read_sdc $sdc_file

source $::env(SET_RC_TCL)
# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use $::env(PLACE_DONT_USE)
