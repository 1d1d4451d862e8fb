source flow/lib/flow.tcl
source flow/dla_top/setup.tcl
set corners {slow fast}
flow_open 4_clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PARTITION ANTENNAS
# The partition abstracts carry no antenna figures, so a wire of the top
# that ends on a partition pin is unprotected. A diode goes beside every
# partition input and beside every gate that a partition output drives.
set block [flow_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach partition [flow_instances_of dla_pair] {
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$pin isInputSignal]} {
      set targets [list $pin]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    # A reset tree's net is kept from repair, which would also refuse the
    # diode, so the mark is lifted for the connection alone.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $kept
  }
}
puts "antenna diodes at partition pins: $diodes"
global_connect
detailed_placement

# GLOBAL ROUTE
# The south strip is crowded east to west, and over the macros only Metal5
# runs that way, so Metal3 keeps more of its capacity than in a partition.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
flow_hook pre_route
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The core clock's long branches gain more on global routes than the AXI
# clock's short tree, so the two are balanced again before any repair.
estimate_parasitics -global_routing
global_route -start_incremental
set report [open $::env(REPORTS_DIR)/5_route.clocks.rpt w]
balance_axi_clock global_routing $report

# The tck leg of the same mux is balanced here, in the shift mode, so that
# its buffers are routed and extracted before the ECO times shift.
flow_read_constraints constraints/dla_top.shift.sdc shift
set_propagated_clock [all_clocks]
balance_axi_test_clock global_routing $report
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
close $report

# Sign-off's extraction read 300.8 fF on a coefficient bank read register's
# output, against the 300 fF limit, where global routes had left it under.
# The margin keeps every net 10% clear of its capacitance limit.
repair_design -cap_margin 10
flow_repair_crossing_hold 0.05 $crossing_hold_cells global_routing
repair_pin_hold 0.05 $pin_hold_cells global_routing all
repair_timing -setup -hold -setup_margin $global_route_setup_margin -hold_margin 0.05 {*}$hold_repair_options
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
