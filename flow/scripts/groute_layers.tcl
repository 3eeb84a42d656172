# GLOBAL ROUTING LAYER CAPACITY
# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL), and not at the
# floorplan, so that the placer's routability model keeps the stock figures.
# route-3's guides were 30% on M2 and 16% on M3 against 3% on M5 to M7, and
# its first detailed-routing iteration left 50,208 violations, most of them M2
# end-of-line keep-outs between short pin wires. Less global capacity on M2 and
# M3 sends longer connections up, leaving M2 to pin access.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
