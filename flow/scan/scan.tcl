# SCAN TWINS
# Plain flops and the scan flops that replace them. The pins they share keep
# their names, so that a swap only adds SCD and SCE.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# CLOCK TRACE
# Follows a clock pin back through buffers, inverters, clock gates and the
# functional leg (A0) of clock muxes to the port it comes from. Returns the
# port, whether the edge is inverted, whether a mux was passed, and the
# number of clock gates passed.
proc scan_clock_root {iterm} {
  set inverted 0
  set muxed 0
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $muxed $gates]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set input A
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set input A
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        incr gates
        set input CLK
      }
      sg13g2_mux2_* {
        set muxed 1
        set input A0
      }
      default {
        break
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list "" $inverted $muxed $gates]
}

# RESET SYNCHRONIZERS
# True when the flop's output reaches an asynchronous reset pin through
# buffers alone, which marks the last stage of a reset synchronizer.
proc scan_drives_reset {inst} {
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    return 0
  }
  set nets [list [$output getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          return 1
        }
        set sink [$iterm getInst]
        set buffer_output [$sink findITerm X]
        if {[string match sg13g2_buf_* [[$sink getMaster] getName]] && $buffer_output ne "NULL"} {
          lappend next [$buffer_output getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# True for a stage of a reset synchronizer: the last stage itself, or a flop
# whose output feeds only the D pin of a last stage.
proc scan_is_reset_stage {inst} {
  if {[scan_drives_reset $inst]} {
    return 1
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  set sinks [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}
  }] ""]
  if {[llength $sinks] != 1} {
    return 0
  }
  set sink [lindex $sinks 0]
  return [expr {[[$sink getMTerm] getName] eq "D" && [scan_drives_reset [$sink getInst]]}]
}

# Flops that stay off the chains: those clocked straight from an excluded
# port such as the TAP clock, with no test mux on the way, and the reset
# synchronizers, which must hold the resets inactive while the chains shift.
proc scan_is_excluded {inst} {
  if {[scan_is_reset_stage $inst]} {
    return 1
  }
  lassign [scan_clock_root [$inst findITerm CLK]] root inverted muxed
  return [expr {!$muxed && $root in $::scan_excluded_clocks}]
}

# PLAN
# Pairs of instance and scan master for every flop that the swap replaces.
proc scan_plan {} {
  set plan {}
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master] || [scan_is_excluded $inst]} {
      continue
    }
    lappend plan $inst [dict get $::scan_twins $master]
  }
  return $plan
}

# Cell area of the design as it will stand after the swap.
proc scan_planned_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  set swapped [dict create]
  foreach {inst twin} [scan_plan] {
    dict set swapped [$inst getName] $twin
  }
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $swapped [$inst getName]]} {
      set master [$db findMaster [dict get $swapped [$inst getName]]]
    }
    set area [expr {$area + [flow_area_of $master]}]
  }
  return $area
}
