set design dla_top
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}
set block_masters {dla_pair}
set corners {slow}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# ROUTING
# TopMetal1 carries signals at the top, and TopMetal2 is kept for power.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal2

# SCAN
# Chains 0 to 15 run inside the partitions, and the TAP stays off the
# chains.
set scan_chain_indices {16 17 18 19}
set scan_enable_port scan_en
set scan_excluded_clocks {tck}
set scan_sync_first_stage {*stage_1*}

# RING
# TopMetal2 lines over 5 um wide keep 5 um from a parallel neighbour (TM2.bR).
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0

# RESETS
# Each synchronizer's output gets a buffer tree built from its sinks.
set reset_synchronizers {u_clock_control.u_core_reset.rst_out_n* u_clock_control.u_axi_reset.rst_out_n*}

# CROSSING HOLD
# Delay cells for the endpoints of paths between clk and axi_clk, each with
# the setup slack that an endpoint needs to take it: about 0.6 and 0.25 ns
# of delay at slow, with at least 0.35 ns left.
set crossing_hold_cells {sg13g2_dlygate4sd3_1 1.0 sg13g2_dlygate4sd1_1 0.6}

# AXI CLOCK BALANCE
# Clock buffers go ahead of the functional leg of the AXI test clock mux
# while the mean arrival at the axi_clk flops is more than 50 ps before the
# core clock's at a corner of the session. The core clock's tree is mostly
# wire, whose delay grows more at slow than a buffer's, so one count of
# buffers can't balance both corners exactly: a buffer is taken back where
# it leaves the worse corner further out than before.
proc balance_axi_clock {parasitics report} {
  set axi_leg [get_pins u_clock_control.u_axi_mux.u_cell/A0]
  set before [axi_clock_offsets]
  set offsets $before
  set added 0
  while {$added < 24 && [tcl::mathfunc::min {*}$offsets] < -0.05} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $axi_leg -buffer_name axi_clock_delay \
      -net_name axi_clock_delay]
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
    set trial [axi_clock_offsets]
    if {[axi_clock_worst $trial] >= [axi_clock_worst $offsets]} {
      if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
      }
      set cells [get_cells $name]
      if {[llength $cells] != 1} {
        error "AXI clock balance: no single cell named $name"
      }
      remove_buffers $cells
      break
    }
    set offsets $trial
    incr added
  }
  foreach corner $::corners offset_before $before offset_after $offsets {
    puts $report [format "axi_clk at %s: mean minus core clock mean from %+.3f to %+.3f ns with %d buffers" \
      $corner $offset_before $offset_after $added]
  }
}

proc axi_clock_offsets {} {
  lmap corner $::corners {expr {[flow_mean_arrival axi_clk $corner] - [flow_mean_arrival clk $corner]}}
}

proc axi_clock_worst {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# In scan shift, tck reaches the AXI flops through the other leg of the same
# mux, and the AXI ports are timed against the mean of all tck flops. The
# AXI output registers sit early on their tree and the input registers late,
# so centring the mean of the AXI flops would only move the misses from the
# outputs to the inputs. Clock buffers go ahead of the tck leg instead while
# each raises the worst hold slack of the AXI ports at the worse corner.
proc balance_axi_test_clock {parasitics report} {
  set leg [get_pins u_clock_control.u_axi_mux.u_cell/A1]
  set before [axi_port_hold]
  set slacks $before
  set added 0
  while {$added < 24} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $leg -buffer_name axi_test_clock_delay \
      -net_name axi_test_clock_delay]
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
    set trial [axi_port_hold]
    if {[tcl::mathfunc::min {*}$trial] <= [tcl::mathfunc::min {*}$slacks]} {
      if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
      }
      remove_buffers [get_cells $name]
      break
    }
    set slacks $trial
    incr added
  }
  foreach corner $::corners slack_before $before slack_after $slacks {
    puts $report [format "tck at the AXI ports at %s: worst hold from %+.3f to %+.3f ns with %d buffers" \
      $corner $slack_before $slack_after $added]
  }
}

proc axi_port_hold {} {
  set inputs [get_ports -filter "direction == input" s_axi_*]
  set outputs [get_ports -filter "direction == output" {s_axi_* irq}]
  lmap corner $::corners {
    expr {min([flow_worst_slack [find_timing_paths -path_delay min -from $inputs -corner $corner]],
      [flow_worst_slack [find_timing_paths -path_delay min -to $outputs -corner $corner]])}
  }
}

# HOLD ON SCAN LINKS AND AXI INPUTS
# Scan links (Q to SCD) and the AXI input registers have setup slack to
# spare in every mode, so a hold miss there takes one delay cell on the
# endpoint's own pin. Repair would string buffers on the launching net,
# which the flop's functional loads share, or on the input's net, at about
# four cells an endpoint. Crossings keep their own repair.
proc repair_pin_hold {margin cell parasitics} {
  set scan_pins {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
      lappend scan_pins [get_pins "[$inst getName]/SCD"]
    }
  }
  set axi_inputs [get_ports -filter "direction == input" s_axi_*]
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach paths [list [find_timing_paths -path_delay min -to $scan_pins -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -from $axi_inputs -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]] {
      foreach path $paths {
        if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
          continue
        }
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] $pin
      }
    }
    if {![dict size $endpoints]} {
      break
    }
    dict for {name pin} $endpoints {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name pin_hold -net_name pin_hold
    }
    incr total [dict size $endpoints]
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
  }
  puts "hold on scan links and AXI inputs: $total delay cells"
}
