source flow/lib/flow.tcl
source flow/dla_top/setup.tcl

# The partition's outputs reach the top's output stage with less hold at the
# typical corner than at either end (+0.021 ns at sign-off against +0.098 ns
# at fast), because the partition's model and the top's tree scale apart, so
# the last repairs time all three corners.
set corners {slow typ fast}

# SCAN SHIFT HOLD
# The earlier stages time the functional mode alone, where the test clock
# muxes pass clk and axi_clk. In shift, tck reaches the AXI flops through
# the other leg of their mux, about 0.28 ns at fast before the mean of all
# flops, and the outputs that they launch would miss hold against that
# mean. The routing stage balances that leg, and what hold is left in
# shift is repaired here before the functional round.
flow_open 5_route constraints/dla_top.shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fillers and metal fill make way for the new cells, and only nets whose
# pins moved are routed again. The repairs read an extraction without the
# fill, as sign-off's does: with the fill every data path read slower, and
# crossing hold that the flow had repaired to 0.03 ns came out at 0.005 ns
# at sign-off.
remove_fillers
flow_remove_metal_fill
flow_extract $::env(RESULTS_DIR)/6_eco_repair.spef
set report [open $::env(REPORTS_DIR)/6_eco.clocks.rpt w]
foreach corner $corners slack [axi_port_hold] {
  puts $report [format "tck at the AXI ports at %s: worst hold %+.3f ns" $corner $slack]
}
close $report
flow_report 6_eco_shift_before
flow_hook pre_eco
global_route -start_incremental
set before_shift [lmap inst [[flow_block] getInsts] {$inst getName}]

# Flat timing counts the input budgets from the mean clock arrival at every
# flop of both levels, which comes up to 80 ps before the top's own mean, so
# the inputs are repaired 0.1 ns further, their minimum input delay lowered
# for the repair alone. The margin is 0.1 ns, as in the functional round:
# the kit's cells 0.1.4 time the slave's requests into the register file
# about 0.04 ns faster than the flow's cells.
set shifted_inputs [get_ports -filter "direction == input" {link_* ref_pulse s_axi_* scan_in*}]
set_input_delay {*}[at_mean_arrival tck] -min -0.10 $shifted_inputs
repair_pin_hold 0.1 $pin_hold_cells "" all
repair_timing -hold -hold_margin 0.1 {*}$hold_repair_options
set_input_delay {*}[at_mean_arrival tck] -min 0.0 $shifted_inputs
flow_report 6_eco_shift

# The cells that the shift round added are listed for the hold-cell report.
set stream [open $::env(REPORTS_DIR)/6_eco.shift_round.txt w]
set known [dict create {*}[concat {*}[lmap name $before_shift {list $name 1}]]]
foreach inst [[flow_block] getInsts] {
  if {![dict exists $known [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream

# FUNCTIONAL ROUND
flow_read_constraints $::env(SDC_FILE) func
set_propagated_clock [all_clocks]
flow_report 6_eco_before

# The extracted core clock tree comes out later at slow than its global
# routes gave, so the AXI clock is balanced against it once more.
set report [open $::env(REPORTS_DIR)/6_eco.clocks.rpt a]
balance_axi_clock "" $report
close $report

# The partition's model reads hold at its link pins about 60 ps better than
# flat timing does, and at fast the mean of all flops, which the flat check
# counts the link budget from, comes about 80 ps before the top's own. The
# link paths are therefore repaired to 0.2 ns, with their minimum input
# delay lowered for the repair alone and set back to the budget after it.
# Crossing endpoints keep 0.1 ns of hold: the kit's cell library 0.1.4,
# which flat timing also reads, times the paths from
# u_core_access.acknowledge into axi_clk 0.06 ns faster than the flow's.
# The other inputs are repaired 0.1 ns further as in the shift round, and
# so is scan_en, which scan capture times as data from the tester into the
# scan enables: its latest capture branches behind the macros' BIST logic
# read +0.027 ns of flat hold with the kit's cells 0.1.4 when it kept only
# the 0.1 ns margin.
set core_inputs [get_ports {link_sample* link_valid* link_frame* ref_pulse scan_in* scan_en}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
# The kit's cells 0.1.4 also read the register file's paths into the
# slave's response flops faster, which left +0.046 ns of flat hold at fast
# with the crossings repaired to 0.1 ns. The paths between the clocks are
# therefore repaired with 0.05 ns more than the SDC's 0.55 ns of hold
# uncertainty, which is set back after the repairs.
set_input_delay {*}[at_mean_arrival clk] -min -0.10 $core_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min -0.10 $axi_inputs
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 0.6
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 0.6
flow_repair_crossing_hold 0.1 $crossing_hold_cells ""
repair_pin_hold 0.1 $pin_hold_cells "" all
repair_timing -hold -hold_margin 0.1 {*}$hold_repair_options
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_inputs
set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 $axi_inputs

# Setup keeps 0.35 ns in hand. Flat timing reads the phase extractor's
# paths about 0.27 ns worse than sign-off does, and a small change of load
# on the long nets across the south strip moves the slack most. The setup
# repair speeds up some short paths too, so hold is repaired once more
# after it.
repair_timing -setup -setup_margin 0.35
repair_pin_hold 0.1 $pin_hold_cells "" all
repair_timing -hold -hold_margin 0.1 {*}$hold_repair_options
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 0.55
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 0.55

# UNGATED TO GATED HOLD
# The flops behind the core root gate take their clock 0.1 to 0.3 ns after
# the ungated ones, from a branch that parts from theirs at the root, so
# about 1 ns of tree on each side is not shared. The kit's cells 0.1.4,
# which flat timing also reads, give every input pin a capacitance range
# whose low end loads early arrivals and whose high end loads late ones.
# On the paths from ungated to gated flops that takes 29 to 41 ps of hold
# at fast (30 ps from u_core_config.cfg_delay[77] to
# u_core_access.sum_register[77]), where the median path elsewhere inside
# clk loses 7 ps. These endpoints therefore keep 0.13 ns, in delay cells on
# their own pins.
set gated_clock_pins {}
foreach pin [get_fanout -from [get_pins u_clock_control.u_root_gate.u_cell/GCLK] -endpoints_only -flat] {
  dict set gated_clock_pins [get_full_name $pin] 1
}
set ungated_flops {}
set gated_flops {}
dict for {name pin} [flow_tree_sinks clk] {
  if {[dict exists $gated_clock_pins $name]} {
    lappend gated_flops [$pin instance]
  } else {
    lappend ungated_flops [$pin instance]
  }
}
set inserted 0
set skipped {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -from $ungated_flops -to $gated_flops -slack_max 0.13 \
    -group_path_count 100000 -endpoint_path_count 1]
  set before $inserted
  foreach path $paths {
    set pin [get_property $path endpoint]
    set cell [flow_delay_cell $pin_hold_cells [get_property $pin slack_max] [expr {0.13 - [get_property $path slack]}]]
    if {$cell eq ""} {
      dict set skipped [get_full_name $pin] 1
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name pin_hold -net_name pin_hold
    incr inserted
  }
  if {$inserted == $before} {
    break
  }
}
puts "ungated to gated hold: $inserted delay cells, [dict size $skipped] endpoints without setup room"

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

# RESET TREES AND CLOCK MEANS
set report [open $::env(REPORTS_DIR)/6_eco.resets.rpt w]
foreach flop $reset_synchronizers {
  flow_report_reset_tree $flop $report
}
close $report

set report [open $::env(REPORTS_DIR)/6_eco.clocks.rpt a]
foreach corner $corners {
  set core_mean [flow_mean_arrival clk $corner]
  set axi_mean [flow_mean_arrival axi_clk $corner]
  puts $report [format "%s: clk mean %.3f ns, axi_clk mean %.3f ns, difference %+.3f ns" \
    $corner $core_mean $axi_mean [expr {$axi_mean - $core_mean}]]
}
close $report
