# Stage settings that break the floorplan targets: a square outline and signals allowed onto M9
export DIE_AREA = 0 0 150.000 150.000
export CORE_AREA = 2.052 2.160 147.960 147.960
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M9
