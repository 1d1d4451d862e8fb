source flow/lib/flow.tcl
source flow/dla_pair/setup.tcl
set corners {slow fast}
flow_open 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters
# take eight sinks at most.
flow_hook pre_clock
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50

# TIMING REPAIR
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again behind the tree.
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_clock.skew.rpt
flow_report 4_clock
flow_save 4_clock
