# ===========================================================================
# global_route_prepare.tcl : routing layer adjustment
# ===========================================================================

# The platform's 25% left a few gcell edges over their derated capacity in
# the 1 um strip below the stack buffer. At 20% global routing ends with
# no overflow, and detailed routing still closes in six passes.
set_global_routing_layer_adjustment M2-M7 0.20
