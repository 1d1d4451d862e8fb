# The touched nets' new wiring keeps to the ECO's layers through each net's
# own layer range, since the router's top layer stays at the flow's.
set_net_routing -layers $::min_routing_layer-$::metal_eco_top_layer $::metal_eco_touched

# No cell may be added, so antennas are cured by metal bridges alone, and
# the scratch session has no timing to route by.
lappend ::metal_eco_route_options -bridge_antennas -no_timing
