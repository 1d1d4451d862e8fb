# STITCH CHAINS
# Scan flops are cut into balanced chains by location: sorted west to east
# into one slice a chain, then run up the west half of the slice and back
# down its east half, so that both ends lie near the scan ports on the south
# edge. Within a chain falling-edge flops come first, then each clock branch
# in turn, and a lock-up latch joins two branches.
#
# Within a branch the flops behind the most clock gates come first. Each gate
# puts a cell and usually a buffer level on the way to its flops, which the
# tree builder balances only roughly, so a link from a flop behind fewer
# gates into one behind more would be launched early and captured late (the
# ungated registers of u_core_config into the enable-gated ones of
# u_core_access, for example). Taken in this order a link only ever passes to
# a flop behind as many gates or fewer, where its capture is not the later.
set block [flow_block]
set db [ord::get_db]
set band_height 40.0

proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orders flops up the west half of their slice and down the east half, in
# bands that alternate direction.
proc stitch_order {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lsort -real [lmap flop $flops {lindex [dict get $::flop_info $flop] 2}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $flops {
    lassign [dict get $::flop_info $flop] domain inverted x y
    set band [expr {int(floor($y / $::band_height))}]
    if {$x < $middle} {
      set leg 0
      set along [expr {$band % 2 ? -$x : $x}]
    } else {
      set leg 1
      set band [expr {-$band}]
      set along [expr {$band % 2 ? $x : -$x}]
    }
    lappend keyed [list $leg $band $along $flop]
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 3}]
}

proc stitch_output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [flow_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# FLOPS AND THEIR CLOCK BRANCHES
set flop_info [dict create]
foreach inst [$block getInsts] {
  if {![scan_is_scan_flop $inst]} {
    continue
  }
  lassign [scan_clock_root [$inst findITerm CLK]] root inverted muxed gates
  if {!$muxed && $root in $scan_excluded_clocks} {
    continue
  }
  dict set flop_info $inst [list $root $inverted {*}[stitch_center $inst] $gates]
}
set flops [lsort -real -index 1 [lmap flop [dict keys $flop_info] {
  list $flop [lindex [dict get $flop_info $flop] 2]
}]]
set flops [lmap entry $flops {lindex $entry 0}]
set domains [lsort -unique [lmap flop $flops {lindex [dict get $flop_info $flop] 0}]]
set depths [lsort -integer -decreasing -unique [lmap flop $flops {lindex [dict get $flop_info $flop] 4}]]

# CHAINS
set chain_count [llength $scan_chain_indices]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members {}
  foreach inverted {1 0} {
    foreach domain $domains {
      foreach depth $depths {
        set group {}
        foreach flop [lrange $flops $first $last] {
          lassign [dict get $flop_info $flop] flop_domain flop_inverted flop_x flop_y flop_depth
          if {$flop_domain eq $domain && $flop_inverted == $inverted && $flop_depth == $depth} {
            lappend group $flop
          }
        }
        lappend members {*}[stitch_order $group]
      }
    }
  }

  # A chain must not end on the first stage of a synchronizer: such a flop
  # trades places with the nearest one before it that is not.
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match $scan_sync_first_stage [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index >= 0 && $index != $end} {
    set swap [lindex $members $index]
    lset members $index [lindex $members $end]
    lset members $end $swap
  }
  lappend chains $members
}

# WIRING
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latches 0
foreach members $chains index $scan_chain_indices {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  puts $report "chain [$scan_in getName] [$scan_out getName] [llength $members]"

  set data_net [$scan_in getNet]
  if {$data_net eq "NULL"} {
    set data_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $data_net
  }
  set previous ""
  foreach flop $members {
    lassign [dict get $flop_info $flop] domain inverted x y
    if {$previous ne "" && $domain ne [lindex [dict get $flop_info $previous] 0]} {
      set clock_net [[$previous findITerm CLK] getNet]
      set name "scan_lockup_$index\_$latches"
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $clock_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
        $cell setPlacementStatus PLACED
      }
      puts $report "latch $name [lindex [dict get $flop_info $previous] 0]"
      set data_net $latch_net
      incr latches
    }
    set input [$flop findITerm SCD]
    $input disconnect
    $input connect $data_net
    puts $report "flop [$flop getName] $domain $inverted [format "%.2f %.2f" $x $y]"
    set data_net [stitch_output_net $flop]
    set previous $flop
  }

  # The scan output leaves whatever tied it in the netlist, and a tie cell
  # left without loads goes too.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    } else {
      $old_net rename "[$old_net getName]_tied"
    }
  }

  # The port gets a buffer of its own, so that a flop that also drives an
  # output port never shares that net with the scan output.
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
  set net_name [$scan_out getName]
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name "scan_out_$index"
  }
  set port_net [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
  $buffer setPlacementStatus PLACED
  $scan_out connect $port_net
}
close $report

puts "scan: [llength $flops] flops in $chain_count chains\
  ([join [lmap members $chains {llength $members}] {, }]), $latches lock-up latches"
