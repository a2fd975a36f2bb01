# ==============================================================================
#  global_route.tcl  Layer adjustments for global routing
# ==============================================================================

# The placer keeps the platform's 25 % on every layer. M5 to M7 hold no cell
# pins, and their straps are already taken out as blockages, so the router
# keeps back less of them. M6 is the only horizontal layer over the SRAMs.
# The router keeps back 20 % of M2 to M4. At 25 % its last places were each
# one track over the adjusted capacity with free tracks left, which
# detailed routing cleared.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
