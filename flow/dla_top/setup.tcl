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

# SPARE CELLS
# With the hold cells gone the top holds about 17,800 cells, so its 22
# clusters of 17 would be 2.1% of them, over the 2% limit. Each cluster here
# keeps both flops and one of each gate but the xnor2, with one inverter:
# 15 cells, four tie-low cells for its 27 inputs and the tie-high.
set spare_gates {
  sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
  sg13g2_a22oi_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1
}

# RESETS
# Each synchronizer's output gets a buffer tree built from its sinks.
set reset_synchronizers {u_clock_control.u_core_reset.rst_out_n* u_clock_control.u_axi_reset.rst_out_n*}

# CROSSING HOLD
# Delay cells for the endpoints of paths between clk and axi_clk, each with
# the setup slack that an endpoint needs to take it and its delay at fast:
# about 0.6 and 0.25 ns of delay at slow, with at least 0.45 ns left. At 150
# MHz the slave's read data ends the worst setup paths of the top, and the
# fill takes up to 0.15 ns off them, so an endpoint with less room is left
# to the general repair, which delays its short paths alone.
set crossing_hold_cells {sg13g2_dlygate4sd3_1 1.1 0.25 sg13g2_dlygate4sd1_1 0.7 0.1}

# TIMING REPAIR
# Repair at the tree aims for 0.5 ns of setup slack at the 150 MHz grade,
# where sign-off wants about 0.3 ns so that the fill's loss leaves 0.1 ns.
# Aimed at zero, it leaves weak drivers on the long nets between the
# register file and the core access. Global routes read those nets about
# 0.5 ns better than the extraction after detailed routing, so the repair on
# them aims 0.5 ns further.
set setup_margin 0.5
set global_route_setup_margin 1.0

# OWN-PIN HOLD
# Cells for hold on an endpoint's own pin, with the setup slack that an
# endpoint needs to take each and its delay at fast: about 0.3 and 0.08 ns
# of delay at slow.
set pin_hold_cells {sg13g2_dlygate4sd1_1 0.5 0.1 sg13g2_buf_1 0.15 0.03}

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

# HOLD ON THE ENDPOINT'S OWN PIN
# A hold miss takes delay cells on the endpoint's own pin, or for an output
# on the input of its port buffer, one a round, each chosen like the
# crossing delay cells by the setup slack that the endpoint has for it.
# The general repair would string buffers on the launching net, which the
# flop's other loads share, or on an input's net, and it also pads
# endpoints that already meet hold: in shift it took over 400 buffers for
# 13 AXI outputs, and 422 more where the worst hold was already 51 ps. With
# the scope "ports" only scan links (Q to SCD), the AXI input registers and
# the AXI outputs are taken, with "all" every endpoint. Paths between
# clocks are left to the crossing repair, and endpoints without the room
# to the general repair, which is listed.
proc repair_pin_hold {margin cells parasitics {scope ports}} {
  set scan_pins {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
      lappend scan_pins [get_pins "[$inst getName]/SCD"]
    }
  }
  set axi_inputs [get_ports -filter "direction == input" s_axi_*]
  set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
  set search {-path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1}
  set total 0
  set skipped {}
  for {set round 0} {$round < 4} {incr round} {
    if {$scope eq "all"} {
      set found [list [find_timing_paths {*}[subst $search]]]
    } else {
      set found [list [find_timing_paths -to $scan_pins {*}[subst $search]] \
        [find_timing_paths -from $axi_inputs {*}[subst $search]] \
        [find_timing_paths -to $axi_outputs {*}[subst $search]]]
    }
    set endpoints {}
    foreach paths $found {
      foreach path $paths {
        if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
          continue
        }
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
          set pin [port_buffer_input $pin]
          if {$pin eq ""} {
            continue
          }
        }
        dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
      }
    }

    # A port buffer is kept from repair, which would refuse the new cell,
    # so the mark is lifted for the insertion alone.
    set inserted 0
    dict for {name found} $endpoints {
      lassign $found pin slack
      set chosen [flow_delay_cell $cells [get_property $pin slack_max] [expr {$margin - $slack}]]
      if {$chosen eq ""} {
        dict set skipped $name 1
        continue
      }
      set load [[flow_block] findInst [get_full_name [$pin instance]]]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name pin_hold -net_name pin_hold
      $load setDoNotTouch $kept
      incr inserted
    }
    incr total $inserted
    if {!$inserted} {
      break
    }
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
  }
  puts "hold on the endpoints' own pins ($scope): $total delay cells, [dict size $skipped] endpoints without setup room"
  foreach name [dict keys $skipped] {
    puts "  left to the general repair: $name"
  }
}

# The input pin of the buffer that drives an output port, or nothing where a
# port has no buffer of its own.
proc port_buffer_input {port} {
  set terminal [[flow_block] findBTerm [get_name $port]]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
    return ""
  }
  set net [$terminal getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [get_pins "[$inst getName]/A"]
      }
    }
  }
  return ""
}
