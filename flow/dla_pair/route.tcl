source flow/lib/flow.tcl
source flow/dla_pair/setup.tcl
set corners {slow fast}
flow_open 4_clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL ROUTE
# Metal2 carries the cell pins and crowds first. Holding back more of it
# and of Metal3 halves the detailed route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
flow_hook pre_route
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0.05
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30

# FILLER, DETAILED ROUTE, DECAP AND METAL FILL
flow_place_fillers
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $::env(REPORTS_DIR)/5_route.antenna.rpt
flow_place_decaps 5_route
flow_metal_fill 5_route

# The router's patches are lost in extraction, so the database is written
# first.
flow_save 5_route
flow_extract $::env(RESULTS_DIR)/5_route.spef
flow_report 5_route
