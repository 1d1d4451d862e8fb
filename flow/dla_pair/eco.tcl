source flow/lib/flow.tcl
source flow/dla_pair/setup.tcl
set corners {slow fast}
flow_open 5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TIMING ON EXTRACTED WIRES
flow_extract $::env(RESULTS_DIR)/5_route.spef
flow_report 6_eco_before

# REPAIR ROUND
# Fillers make way for the new cells. Only nets whose pins moved are
# routed again.
remove_fillers
flow_remove_metal_fill
flow_hook pre_eco
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
repair_timing -setup
detailed_placement
global_route -end_incremental
flow_place_fillers
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $::env(REPORTS_DIR)/6_eco.antenna.rpt
flow_place_decaps 6_eco
flow_metal_fill 6_eco

flow_save 6_eco
write_verilog $::env(RESULTS_DIR)/6_eco.v
flow_extract $::env(RESULTS_DIR)/6_eco.spef
flow_report 6_eco
