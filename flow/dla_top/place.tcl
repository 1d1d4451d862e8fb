source flow/lib/flow.tcl
source flow/scan/scan.tcl
source flow/lib/spares.tcl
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
# The core reset reaches its nearest flops 0.08 ns after the synchronizer
# at fast, where removal kept only 0.06 ns at the clock stage at 150 MHz,
# and the repair can't buffer a kept reset net. A delay cell at its root
# gives every flop more removal slack, out of recovery slack, which is near
# 3 ns at slow.
foreach flop $reset_synchronizers prefix {core_reset_tree axi_reset_tree} root_delay {sg13g2_dlygate4sd1_1 {}} {
  flow_reset_tree $flop $prefix $root_delay
  flow_keep_reset_tree $flop
}

# SPARE CELLS
# The standard cells stand west of the memories, above them, east of them, in
# the output gap between them and in the link band. The area above the
# memories is 160 um high and takes one line of clusters, 230 um apart, so
# that a cell at its edge is within 140 um of a point, and within 150 um of
# a cluster that stands up to 10 um off its point. The others take a grid
# of 210 um, and the band a cluster only where its cells need one. The
# points are found here, from the cells of the first placement, and the
# clusters go into free sites near them once the placement is legal, so
# that the timing-driven placement never sees them.
set core [[flow_block] getCoreArea]
set memories [lsort -integer -index 0 [lmap inst [flow_instances_of RM_IHPSG13_1P_*] {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMax]
}]]
set memory_west [lindex $memories 0 0]
set memory_east [lindex $memories end 1]
set memory_top [lindex $memories 0 2]
set strip_top 0
set band_bottom [$core yMax]
foreach row [[flow_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [$core yMax] / 2} {
    set strip_top [expr {max($strip_top, [$box yMax])}]
  } else {
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
  }
}
set spare_areas {}
foreach west [lrange $memories 0 end-1] east [lrange $memories 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > [flow_dbu 100]} {
    lappend spare_areas [list [lindex $west 1] [$core yMin] [lindex $east 0] $memory_top 210]
  }
}
lappend spare_areas [list [$core xMin] [$core yMin] $memory_west $strip_top 210] \
  [list $memory_west $memory_top $memory_east $strip_top 230] \
  [list $memory_east [$core yMin] [$core xMax] $strip_top 210] \
  [list [$core xMin] $band_bottom [$core xMax] [$core yMax] 0]
set spare_areas [lmap area $spare_areas {
  concat [lmap value [lrange $area 0 3] {flow_microns $value}] [lindex $area 4]
}]
set spare_points [spare_grid $spare_areas 150]

# REVISION CELLS
flow_place_revision_cells u_revision*.u_cell_* u_register_file.* 100 $::env(REPORTS_DIR)/3_place.revision.rpt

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

# SPARE CELLS IN FREE SITES
flow_place_spares $spare_points 150 $::env(REPORTS_DIR)/3_place.spares.rpt
check_placement -verbose

flow_check_supplies
flow_check_constraints 3_place

estimate_parasitics -placement
flow_report 3_place
flow_save 3_place
write_verilog $::env(RESULTS_DIR)/3_place.v
