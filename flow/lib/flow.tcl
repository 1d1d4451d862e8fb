# LIBRARY VIEWS
proc flow_liberty_files {corner} {
  set stdcell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${stdcell_suffix}.lib]
  foreach master $::macro_masters {
    lappend files $::env(SRAM_DIR)/lib/${master}_${sram_suffix}.lib
  }
  foreach block $::block_masters {
    lappend files $::env(PNR_ROOT)/$block/${block}_${corner}.lib
  }
  return $files
}

proc flow_read_libraries {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach master $::macro_masters {
    read_lef $::env(SRAM_DIR)/lef/$master.lef
  }
  foreach block $::block_masters {
    read_lef $::env(PNR_ROOT)/$block/$block.lef
  }

  # One session reads one corner unless a stage asks for more, because a
  # second corner mixes into generated clock latencies and written views.
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
    foreach corner $::corners {
      foreach file [flow_liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [flow_liberty_files [lindex $::corners 0]] {
      read_liberty $file
    }
  }
}

# TIMING SET-UP
proc flow_read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_dont_use $::dont_use_cells
}

# CHECKS
# Every macro and partition lies inside the core, on the manufacturing grid,
# fixed, and clear of the others.
proc flow_check_macros {} {
  set block [flow_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach {other llx lly urx ury} $boxes {
      if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Every supply pin of every cell is on a supply net.
proc flow_check_supplies {} {
  global_connect
  set open 0
  foreach inst [[flow_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# Every endpoint is constrained and every register has a clock.
proc flow_check_constraints {stage} {
  set file $::env(REPORTS_DIR)/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $file
  if {[file size $file] > 0} {
    error "unconstrained endpoints or unclocked registers, see $file"
  }
}

# STAGES
# Behind the clock tree, port delays count from the mean clock arrival at
# the registers, which the constraints give only once the tree is flagged.
proc flow_open {stage} {
  flow_read_libraries
  read_db $::env(RESULTS_DIR)/$stage.odb
  if {$stage in {4_clock 5_route 6_eco}} {
    set ::clock_tree_built 1
  }
  flow_read_constraints
}

proc flow_save {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}

proc flow_report {stage} {
  set file $::env(REPORTS_DIR)/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts "$stage: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
    worst hold slack [format %.3f [sta::worst_slack -min]] ns"
}

# HOOKS
# Settings that belong to one tool rather than to the design are kept apart
# and sourced at named points of the flow when PNR_HOOKS names their folder.
proc flow_hook {point} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$point.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$point.tcl]
  }
}

# QUERIES
proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_microns {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {microns} {
  return [expr {round($microns * [[flow_block] getDbUnitsPerMicron])}]
}

proc flow_instances_of {master_pattern} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc flow_area_of {master} {
  return [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
}

# TRACKS
# Metal1 to Metal5 take the cells' own grid (0.48 um across, 0.42 um along
# the rows). The platform's pitches miss it and slow the router.
proc flow_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
