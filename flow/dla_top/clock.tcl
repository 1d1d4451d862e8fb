source flow/lib/flow.tcl
source flow/dla_top/setup.tcl
set corners {slow fast}
flow_open 3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CLOCK TREE
# The partitions' clock pins are sinks whose own insertion delay comes from
# their timing models, so the top's branch to them is built shorter than
# the one to the output flops. Leaf clusters keep the fanout of 8. A skew
# bound, which belongs to the tree builder, comes from the hook.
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

# PARTITION CLOCK PINS
# The tree builder balances the partitions' pins against the top's flops
# only roughly. Clock buffers go ahead of each partition's clk pin until its
# flops, by the insertion delay of its slow model, come within 50 ps of the
# mean of the top's flops.
set insertion [flow_block_insertion $::env(PNR_ROOT)/dla_pair/dla_pair_slow.lib]
set target [expr {[flow_mean_arrival clk slow] - $insertion}]
set report [open $::env(REPORTS_DIR)/4_clock.partitions.rpt w]
foreach partition [flow_instances_of dla_pair] {
  set pin [get_pins [$partition getName]/clk]
  set before [flow_clock_arrival $pin slow]
  set added 0
  while {$added < 12 && [flow_clock_arrival $pin slow] < $target - 0.05} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name partition_clock_delay \
      -net_name partition_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts $report [format "%s: clk pin from %.3f to %.3f ns with %d buffers, aim %.3f ns (insertion %.3f ns)" \
    [$partition getName] $before [flow_clock_arrival $pin slow] $added $target $insertion]
}
close $report

# AXI CLOCK
# axi_clk gets a tree of its own, 1.4 to 2.0 ns shorter at slow than the core
# clock's behind its gates, and every path between the two would pay that
# skew in hold buffers. Clock buffers go ahead of the functional leg of the
# AXI test clock mux until the mean of its flops comes within 50 ps of the
# core clock's at slow and fast, and the routing and ECO stages balance the
# two again on their own parasitics. The routing stage also balances the
# tck leg, in the shift mode.
set report [open $::env(REPORTS_DIR)/4_clock.partitions.rpt a]
balance_axi_clock placement $report
close $report

# PORT REGISTERS
# The output flops sit behind the root gate, the link and reference
# registers inside the partitions, the AXI and TAP registers on their own
# trees. Early port registers are padded to within 0.25 ns of their clock's
# mean, half the sign-off window, at slow and fast.
set report [open $::env(REPORTS_DIR)/4_clock.port_registers.rpt w]
foreach clock {clk axi_clk tck} {
  flow_pad_port_registers $clock {test_mode scan_en} 0.25 sg13g2_buf_2 $report
}
close $report
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# Each macro is clocked ahead of the flops that launch into it, by as much
# as hold into it needs at slow and fast, keeping 1 ns of setup slack into
# it. Its reads then start earlier as well.
set report [open $::env(REPORTS_DIR)/4_clock.macro_clocks.rpt w]
flow_advance_macro_clocks RM_IHPSG13_1P_* 0.05 1.0 placement $report
close $report

# PORT BUFFERS
# Setup repair would take the buffer off rst_n to gain on the reset path,
# and sign-off wants a buffer at every port that switches. The buffers that
# stand next to the ports are therefore kept from repair from here on.
set block [flow_block]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set iterms [[[$block findBTerm [get_name $port]] getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr port_buffers
  }
}
puts "port buffers kept: $port_buffers"

# TIMING REPAIR
flow_repair_crossing_hold 0.05 $crossing_hold_cells placement
repair_pin_hold 0.05 $pin_hold_cells placement all
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin 0.05 {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_clock.skew.rpt
report_clock_latency >> $::env(REPORTS_DIR)/4_clock.skew.rpt
set report [open $::env(REPORTS_DIR)/4_clock.resets.rpt w]
foreach flop $reset_synchronizers {
  flow_report_reset_tree $flop $report
}
close $report
flow_report 4_clock
flow_save 4_clock
