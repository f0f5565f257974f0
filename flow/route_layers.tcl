# Routing layers and global-route capacity, shared by the global route, the routed repair and any later round.
#
# With the platform's 0.25 on every layer, global routing of the third pass used M2 at 48% and M3 at 45%, but M7 at
# 2% and M6 at 19%; detailed routing then found 55,148 violations after its first iteration, 80% of them on M2
# and M3, and needed three iterations of 38 to 45 minutes to reach 10,000 (runs/pass3.rst). Less room on the pin
# layers and more above moves wires up before the detailed router has to.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Signals and clocks stay on M7 and below, since M8 and M9 carry the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
