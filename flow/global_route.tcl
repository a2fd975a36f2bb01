# ==============================================================================
#  global_route.tcl  Layer adjustments for global routing
# ==============================================================================

# The placer keeps the platform's 25 % on every layer. M5 to M7 hold no cell
# pins, and their straps are already taken out as blockages, so the router
# keeps back less of them. M6 is the only horizontal layer over the SRAMs.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
