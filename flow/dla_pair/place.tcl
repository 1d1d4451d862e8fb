source flow/lib/flow.tcl
source flow/scan/scan.tcl
source flow/lib/spares.tcl
source flow/dla_pair/setup.tcl
flow_open 2_power

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set place_density 0.62

# FIRST PLACEMENT AND SCAN CHAINS
flow_hook pre_place
global_placement -density $place_density -skip_io
source flow/scan/stitch.tcl

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement

# Ports get buffers. The scan enable drives every scan flop and needs a
# buffer tree within the fanout of 8, which repair skips on a net held by
# case analysis, so the case is lifted for the repair and read back after.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports $scan_enable_port]
repair_design
flow_read_constraints
detailed_placement

# SPARE CELLS
# Clusters on a grid of at most 210 um over the core, so that no cell is
# more than 150 um from one. They go into free sites near each point once
# the placement is legal, so that the timing-driven placement never has to
# work round them and no placed cell moves. Points on the lane buffers move
# to the nearest free rows.
set core [[flow_block] getCoreArea]
set spare_area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {flow_microns $value}]
flow_place_spares [spare_grid [list [concat $spare_area 210]] 150] 150 $::env(REPORTS_DIR)/3_place.spares.rpt
check_placement -verbose

flow_check_supplies
flow_check_constraints 3_place

estimate_parasitics -placement
flow_report 3_place
flow_save 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
