source flow/lib/flow.tcl
source flow/dla_pair/setup.tcl
set corners {slow fast}
flow_open 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters
# take eight sinks at most. The partition, channel and enable gates are
# balanced against the free branches. A skew bound, which belongs to the
# tree builder, comes from the hook.
set clock_tree_options {}
flow_hook pre_clock
clock_tree_synthesis {*}$clock_tree_options -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50

# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again behind the tree.
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
# Ungated, once-gated and twice-gated port registers reach their clock at
# different times. The early ones are padded to within 0.25 ns of the mean,
# half the sign-off window, at slow and fast.
set report [open $::env(REPORTS_DIR)/4_clock.port_registers.rpt w]
flow_pad_port_registers clk {scan_en} 0.25 sg13g2_buf_2 $report
close $report
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_clock.skew.rpt
report_clock_latency >> $::env(REPORTS_DIR)/4_clock.skew.rpt
flow_report 4_clock
flow_save 4_clock
