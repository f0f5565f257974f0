# The functional constraints with one exception whose port name is misspelt
source constraints/maracal_dbc_func.sdc
# Deliberately unmatched, for the expected failure of the CI checks
set_false_path -from [get_ports cmd_vaild]
