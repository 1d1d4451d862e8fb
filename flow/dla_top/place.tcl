source flow/lib/flow.tcl
source flow/scan/scan.tcl
source flow/dla_top/setup.tcl
flow_open 2_power

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set place_density 0.60

# FIRST PLACEMENT AND SCAN CHAINS
flow_hook pre_place
global_placement -density $place_density -skip_io
source flow/scan/stitch.tcl

# RESET TREES
# Built and kept from repair before timing-driven placement, whose repair
# would otherwise string buffers along each synchronized reset. Placement
# still moves the tree's buffers with their sinks.
foreach flop $reset_synchronizers prefix {core_reset_tree axi_reset_tree} {
  flow_reset_tree $flop $prefix
  flow_keep_reset_tree $flop
}

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement

# The link ports already drive their buffers in the band, so port buffering
# leaves them alone.
set link_nets [get_nets -of_objects [get_ports link_*]]
set_dont_touch $link_nets
buffer_ports -inputs -outputs

# The scan enable needs a buffer tree within the fanout of 8, which repair
# skips on a net held by case analysis, so the case is lifted for the
# repair and read back after.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
unset_dont_touch $link_nets
flow_read_constraints
detailed_placement
check_placement -verbose

flow_check_supplies
flow_check_constraints 3_place

estimate_parasitics -placement
flow_report 3_place
flow_save 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
