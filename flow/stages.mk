# FLOORPLAN
# Outline from scripts/size_floorplan.py, derived in doc/floorplan.rst
export DIE_AREA = 0.000 0.000 251.481 167.654
export CORE_AREA = 2.052 2.160 249.480 165.510
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export TAP_DISTANCE = 25

# POWER GRID
export PDN_MESH_PITCH = 21.6

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Scan flops and clock gates may be resized once placed
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PLACE_DENSITY_MARGIN = 0.10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
