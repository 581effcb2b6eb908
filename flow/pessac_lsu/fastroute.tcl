source $::env(PLATFORM_DIR)/fastroute.tcl

# LAYER RESERVE
# The side pins stand on 86% of the M4 and M6 tracks of the spine's stretch of each edge, and the
# platform's reserve of 25% leaves less capacity there than the pins themselves need, although
# each pin has a track of its own. M4, M6 and M7 carry no cell pins at the top, so they keep a
# reserve of 10% for the router. M2, M3 and M5 keep the platform's reserve.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
