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
  set ::cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set ::cut_resistance [$layer getName] [$layer getResistance]
    }
  }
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
# A named mode replaces the one before it, and the session's corners and
# parasitics carry over to it.
proc flow_read_constraints {{sdc ""} {mode ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_dont_use $::dont_use_cells
}

# EXTRACTION
# The platform's wire settings give each via 2 ohms for estimates, which
# extraction would take as well, so extraction takes the technology LEF's
# cut resistances (20 ohms for Via1 to Via4). The kit's extraction rules are
# nominal: the slow corner is timed on 12% more capacitance and the fast one
# on 12% less, as sign-off times them, and the timer reads each corner's
# SPEF back, since it keeps its estimates otherwise.
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}

proc flow_extract {spef} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $::cut_resistance {
    [$tech findLayer $name] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::corners {
    set file [flow_corner_spef $spef $corner]
    flow_scale_spef $spef $file [dict get $::rc_corner_scale $corner]
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}

proc flow_corner_spef {spef corner} {
  return "[file rootname $spef]_$corner.spef"
}

# Scales every capacitance of a SPEF file: net totals and the entries of
# its CAP sections, grounded and coupling alike.
proc flow_scale_spef {source target factor} {
  set in [open $source]
  set out [open $target w]
  set in_caps 0
  while {[gets $in line] >= 0} {
    if {[string range $line 0 6] eq "*D_NET "} {
      set fields [split $line]
      lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
      set line [join $fields]
    } elseif {$line eq "*CAP"} {
      set in_caps 1
    } elseif {[string index $line 0] eq "*"} {
      set in_caps 0
    } elseif {$in_caps && $line ne ""} {
      set fields [split $line]
      lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
      set line [join $fields]
    }
    puts $out $line
  }
  close $in
  close $out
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
# Spare flops hold their clock pin low until a change uses them, so they
# are the only unclocked registers allowed.
proc flow_check_constraints {stage} {
  set file $::env(REPORTS_DIR)/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $file
  set stream [open $file]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  set spares [llength [lsearch -all -regexp $lines {^\s+spare_\d+_\S+/CLK$}]]
  if {$spares > 0 && [llength $lines] == $spares + 1 &&
      [regexp "^Warning: There are $spares unclocked register/latch pins\\.$" [lindex $lines 0]]} {
    return
  }
  if {[file size $file] > 0} {
    error "unconstrained endpoints or unclocked registers, see $file"
  }
}

# STAGES
# Behind the clock tree, port delays count from the mean clock arrival at
# the registers, which the constraints give only once the tree is flagged.
proc flow_open {stage {sdc ""}} {
  flow_read_libraries
  read_db $::env(RESULTS_DIR)/$stage.odb
  if {$stage in {4_clock 5_route 6_eco 7_metal_eco}} {
    set ::clock_tree_built 1
  }
  flow_read_constraints $sdc
  flow_hook repair
}

# Options that the layout tool adds to every hold repair, from its hook.
set hold_repair_options {}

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

# CLOCK ARRIVALS
# The mid arrival (early and late averaged) of the rising clock edge at a
# register clock pin, as the timer reports it for one corner.
proc flow_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
  if {[regexp {\([^ ]+ \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the flops that one clock's tree feeds: macros and clock
# gates aside.
proc flow_tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      continue
    }
    dict set sinks [get_full_name $pin] $pin
  }
  return $sinks
}

# Mean mid arrival over one clock's flops at one corner.
proc flow_mean_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [dict values [flow_tree_sinks $clock]] {
    set arrival [flow_clock_arrival $pin $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

# The clock tree delay inside a hardened block, from the first entries of
# its model's min and max clock tree paths, averaged.
proc flow_block_insertion {liberty_file} {
  set file [open $liberty_file]
  set text [read $file]
  close $file
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;[^"]*values\("([0-9.]+)}]
    if {[regexp $pattern $text -> delay]} {
      lappend delays $delay
    }
  }
  if {[llength $delays] != 2} {
    error "$liberty_file gives no clock tree delay"
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Instances that capture from an input port or launch to an output port.
# The test controls reach every scan flop and are left out.
proc flow_port_instances {excluded_ports} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in $excluded_ports} {
      continue
    }
    foreach inst [get_fanout -from $port -endpoints_only -only_cells] {
      dict set found [get_full_name $inst] 1
    }
  }
  foreach port [all_outputs] {
    foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
      dict set found [get_full_name $inst] 1
    }
  }
  return $found
}

# PORT REGISTER PADDING
# Port registers sit at different gate depths, so after the tree some reach
# their clock well before the mean of all flops. Each round puts one clock
# buffer ahead of the early ones on each leaf net, and the arrivals are read
# again, until every port register of the clock lies within the window at
# every corner.
proc flow_pad_port_registers {clock excluded_ports window buffer_cell report} {
  set ports [flow_port_instances $excluded_ports]
  for {set round 0} {$round < 6} {incr round} {
    set sinks [flow_tree_sinks $clock]
    if {![dict size $sinks]} {
      return
    }
    set early {}
    foreach corner $::corners {
      set total 0.0
      set arrivals {}
      dict for {name pin} $sinks {
        set arrival [flow_clock_arrival $pin $corner]
        if {$arrival ne ""} {
          dict set arrivals $name $arrival
          set total [expr {$total + $arrival}]
        }
      }
      set mean [expr {$total / max(1, [dict size $arrivals])}]
      set count 0
      set lowest 0.0
      set highest 0.0
      dict for {name arrival} $arrivals {
        if {![dict exists $ports [string range $name 0 [string last / $name]-1]]} {
          continue
        }
        incr count
        set offset [expr {$arrival - $mean}]
        set lowest [expr {min($lowest, $offset)}]
        set highest [expr {max($highest, $offset)}]
        if {$offset < -$window} {
          dict set early $name [dict get $sinks $name]
        }
      }
      puts $report [format "%s round %d %s: mean %.3f ns, %d port registers from %+.3f to %+.3f ns, %d early" \
        $clock $round $corner $mean $count $lowest $highest [dict size $early]]
    }
    if {![dict size $early]} {
      return
    }
    set by_net {}
    foreach pin [dict values $early] {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $by_net {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name port_clock_pad -net_name port_clock_pad
    }
    estimate_parasitics -placement
  }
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

# RESET TREES
# A synchronized reset reaches over a thousand flops. Left to repair, it
# becomes a serial string of buffers, so the tree is built from the placed
# sinks up: the sinks are cut in halves across the longer side of their box
# until each group holds at most eight, a buffer stands at the member
# nearest the centre of each group, and the buffers are grouped the same way
# until one is left beside the synchronizer.
proc flow_split_groups {points size} {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {($groups / 2) * $size}]
  return [concat [flow_split_groups [lrange $sorted 0 $cut-1] $size] \
    [flow_split_groups [lrange $sorted $cut end] $size]]
}

proc flow_reset_tree {flop_pattern prefix {root_delay ""}} {
  set block [flow_block]
  set flops [flow_instances_of_name $flop_pattern]
  if {[llength $flops] != 1} {
    error "reset tree $prefix: [llength $flops] instances match $flop_pattern"
  }
  set root_net [[[lindex $flops 0] findITerm Q] getNet]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set sink_count [llength $sinks]
  set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set level 0
  while {[llength $sinks] > 1} {
    incr level
    set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, 3) - 1}]]]
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "reset tree $prefix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      lappend points [list $iterm $x $y]
    }
    set next {}
    set index 0
    foreach group [flow_split_groups $points 8] {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best ""
      foreach point $group {
        set distance [expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
      set net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root_net
      $buffer setLocation [lindex $best 1] [lindex $best 2]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
    }
    puts "reset tree $prefix: level $level, [llength $next] buffers of [$master getName]"
    set sinks $next
  }

  # An optional delay cell between the synchronizer and the tree's root.
  if {$root_delay ne ""} {
    set root [[lindex $sinks 0] getInst]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay] ${prefix}_delay]
    set net [odb::dbNet_create $block ${prefix}_net_delay]
    [lindex $sinks 0] disconnect
    [lindex $sinks 0] connect $net
    [$delay findITerm X] connect $net
    [$delay findITerm A] connect $root_net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    puts "reset tree $prefix: $root_delay ahead of the root"
  }
  puts "reset tree $prefix: $sink_count sinks, $level levels"
}

proc flow_instances_of_name {pattern} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Every buffer below a reset synchronizer's output, the delay cell at the
# root if there is one, and every net that reaches only those and reset pins. A net that also feeds logic or a data
# pin stays open to repair, which may need to delay that load for hold.
proc flow_keep_reset_tree {flop_pattern} {
  set nets 0
  set open_nets 0
  set buffers 0
  set flops [flow_instances_of_name $flop_pattern]
  set queue [list [[[lindex $flops 0] findITerm Q] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set reset_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match *reset_tree_delay [$inst getName]]} {
        $inst setDoNotTouch 1
        incr buffers
        lappend queue [[$inst findITerm X] getNet]
      } elseif {$pin ni {RESET_B rst_n}} {
        set reset_only 0
      }
    }
    if {$reset_only} {
      $net setDoNotTouch 1
      incr nets
    } else {
      incr open_nets
    }
  }
  puts "reset tree below $flop_pattern kept: $nets nets, $buffers buffers; $open_nets nets with other loads left to repair"
}

# Stages, the spread of arrivals at the flops' reset pins behind the
# synchronizer's output, and the worst recovery and removal slack, at each
# corner of the session.
proc flow_report_reset_tree {flop_pattern stream} {
  set flop [lindex [flow_instances_of_name $flop_pattern] 0]
  set depth 0
  set level [list [[$flop findITerm Q] getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([string match sg13g2_buf_* [[$inst getMaster] getName]]
            || [string match *reset_tree_delay [$inst getName]])} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  set name [$flop getName]
  foreach corner $::corners {
    set launch [flow_data_arrival [get_pins "$name/Q"] $corner]
    set arrivals {}
    foreach {delay kind} {max recovery min removal} {
      with_output_to_variable text [list report_checks -from [get_cells $name] -path_delay $delay \
        -corner $corner -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4]
      set worst ""
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+/(RESET_B|rst_n))\s+\(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin - required arrival slack]} {
          lappend arrivals [expr {$arrival - $launch}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        error "no $kind check below $name at $corner"
      }
      dict set slacks $kind $worst
    }
    puts $stream [format "%s %s: %d buffer stages, reset pins %.3f to %.3f ns after the output, recovery %+.3f ns, removal %+.3f ns" \
      $name $corner $depth [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [dict get $slacks recovery] [dict get $slacks removal]]
  }
}

proc flow_data_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
  if {[regexp {\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
    return $late
  }
  error "no arrival at [get_full_name $pin] at $corner"
}

# The first pin after the launching register on the worst hold path into
# an endpoint from the other clock, or nothing where that path starts at a
# port.
proc flow_launch_branch {endpoint margin} {
  set paths [find_timing_paths -path_delay min -to $endpoint -slack_max $margin \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  if {[llength $points] < 3 || [get_property [get_property [lindex $points 0] pin] is_port]} {
    return ""
  }
  return [get_property [lindex $points 1] pin]
}

# HOLD DELAY CELLS
# Each entry of a list of delay cells gives the cell, the setup slack that
# an endpoint needs to take it and its delay at the fast corner, about. Of
# the cells that the endpoint has room for, the one that covers the missing
# hold with the least delay is taken, else the longest.
proc flow_delay_cell {cells setup missing} {
  set chosen ""
  set longest ""
  foreach {cell room delay} $cells {
    if {$setup < $room} {
      continue
    }
    if {$delay >= $missing && ($chosen eq "" || $delay < $chosen_delay)} {
      set chosen $cell
      set chosen_delay $delay
    }
    if {$longest eq "" || $delay > $longest_delay} {
      set longest $cell
      set longest_delay $delay
    }
  }
  return [expr {$chosen ne "" ? $chosen : $longest}]
}

# CROSSING HOLD
# Paths between clk and axi_clk carry the pin skew allowance in their hold
# uncertainty. Repair would put the delay on the launching register's net,
# which the long branches of the same register share, so each failing
# endpoint of a crossing first gets delay cells on its own pin, chosen by
# flow_delay_cell; an endpoint without the setup slack for any is left to the
# general repair, and listed.
proc flow_repair_crossing_hold {margin cells parasitics} {
  for {set round 0} {$round < 6} {incr round} {
    set endpoints {}
    foreach {from to} {axi_clk clk clk axi_clk} {
      set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
      foreach path $paths {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
      }
    }
    set inserted 0
    set skipped {}
    dict for {name found} $endpoints {
      lassign $found pin slack
      set chosen [flow_delay_cell $cells [get_property $pin slack_max] [expr {$margin - $slack}]]
      if {$chosen eq ""} {
        # An endpoint whose long paths leave no setup slack for the cell
        # takes it on the branch of its worst hold path instead: the first
        # pin after the launching register.
        set branch [flow_launch_branch $pin $margin]
        if {$branch ne ""} {
          set chosen [flow_delay_cell $cells [get_property $branch slack_max] [expr {$margin - $slack}]]
        }
        if {$chosen eq ""} {
          lappend skipped $name
          continue
        }
        set pin $branch
      }
      insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name crossing_hold -net_name crossing_hold
      incr inserted
    }
    puts "crossing hold round $round: [dict size $endpoints] endpoints under $margin ns,\
      $inserted delay cells, [llength $skipped] without setup room"
    foreach name $skipped {
      puts "  left to the general repair: $name"
    }
    if {!$inserted} {
      return
    }
    if {$parasitics ne ""} {
      estimate_parasitics -$parasitics
    }
  }
}

# MACRO CLOCK ADVANCE
# An SRAM's hold times are long (A_DIN about 1.0 ns at slow and 0.37 ns at
# fast) while its input setup times are small or negative, and its read
# path binds setup out of it. Clocking the macro ahead of the flops around
# it therefore serves both hold into it and setup out of it. The buffer
# that drives each clock pin of a macro (the tree's own leaf buffer where it
# drives that pin alone) is hung off an earlier net of the same branch, one
# buffer further up at a time, until hold into the macro from its own clock
# clears the margin at every corner. The climb stops below the first cell
# that is not a buffer, so the macro stays behind its clock gate, skips nets
# that would pass the fanout of 8, and never takes more than the setup slack
# into the macro (less setup_room) or the hold slack out of it leave.
# Crossings into a macro keep their own repair.
proc flow_advance_macro_clocks {master_pattern margin setup_room parasitics report} {
  foreach inst [flow_instances_of $master_pattern] {
    set name [$inst getName]
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend clock_iterms $iterm
      }
    }
    set clock_pins [lmap iterm $clock_iterms {get_pins "$name/[[$iterm getMTerm] getName]"}]
    if {![llength $clock_pins]} {
      continue
    }

    set need {}
    set room {}
    foreach corner $::corners {
      set worst $margin
      foreach path [find_timing_paths -path_delay min -to $inputs -corner $corner -slack_max $margin \
          -group_path_count 10000 -endpoint_path_count 1] {
        if {[get_name [get_property $path startpoint_clock]] eq [get_name [get_property $path endpoint_clock]]} {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
      set setup [flow_worst_slack [find_timing_paths -path_delay max -to $inputs -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]]
      set hold_out [flow_worst_slack [find_timing_paths -path_delay min -from $clock_pins -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]]
      lappend need [expr {$margin - $worst}]
      lappend room [expr {min($setup - $setup_room, $hold_out - $margin)}]
    }
    if {[tcl::mathfunc::max {*}$need] <= 0.0} {
      puts $report "$name: hold into the macro met, clock left in place"
      continue
    }

    foreach iterm $clock_iterms pin $clock_pins {
      set before [lmap corner $::corners {flow_clock_arrival $pin $corner}]
      set net [$iterm getNet]
      set tap [flow_net_driver $net]
      if {[llength [$net getITerms]] != 2 || $tap eq "" || ![string match sg13g2_buf_* [[$tap getMaster] getName]]} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name macro_clock_tap \
          -net_name macro_clock_tap]
        if {[catch {get_full_name $buffer} buffer_name]} {
          set buffer_name [$buffer getName]
        }
        set tap [[flow_block] findInst $buffer_name]
      }
      set tap_input [$tap findITerm A]
      set net [$tap_input getNet]
      set placed $net
      set advance [lmap value $before {expr 0.0}]
      set levels 0
      while {[set parent [flow_clock_parent $net]] ne ""} {
        set net $parent
        if {[llength [$net getITerms]] > 8} {
          continue
        }
        $tap_input disconnect
        $tap_input connect $net
        if {$parasitics ne ""} {
          estimate_parasitics -$parasitics
        }
        set trial {}
        set over 0
        set short 0
        foreach corner $::corners value $before limit $room wanted $need {
          set gained [expr {$value - [flow_clock_arrival $pin $corner]}]
          lappend trial $gained
          set over [expr {$over || $gained > $limit}]
          set short [expr {$short || $gained < $wanted}]
        }
        if {$over} {
          $tap_input disconnect
          $tap_input connect $placed
          if {$parasitics ne ""} {
            estimate_parasitics -$parasitics
          }
          break
        }
        set placed $net
        set advance $trial
        incr levels
        if {!$short} {
          break
        }
      }
      puts $report [format "%s: %d levels up onto %s, advance %s ns for a need of %s ns (room %s ns)" \
        [get_full_name $pin] $levels [$placed getName] [flow_join_ns $advance] [flow_join_ns $need] \
        [flow_join_ns $room]]
    }
  }
}

proc flow_join_ns {values} {
  join [lmap value $values {format %.3f $value}] /
}

proc flow_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net ahead of the buffer that drives a clock net, or nothing where the
# driver is not a buffer.
proc flow_clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
      return ""
    }
  }
  return ""
}

proc flow_worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# FILLER CELLS
# The rows are filled with plain filler of four sites at most before
# detailed routing. Decap cells replace the four-site fillers after routing
# (flow_place_decaps), where each one is checked against the routed Metal1.
# The kit's eight-site decap cell is only seven sites wide, and the gap that
# it leaves breaks the pSD rules (pSD.b, pSD.k) against its neighbours.
proc flow_place_fillers {} {
  filler_placement {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

# DECAP CELLS
# Decap cells carry Activ and GatPoly in the rows' free space: with plain
# filler the kit's global Activ density (AFil.g, 35% at least) read 34.5% in
# the partition and 31.3% at the top of release 1.1. On a routed layout
# each four-site filler becomes sg13g2_decap_4, and the router's own check
# is run. A decap cell near a marker goes back to filler, since its Metal1
# can break M1.b against a wire that the router laid over the filler, and
# the check is run again until it is clean.
proc flow_place_decaps {stage} {
  set block [flow_block]
  set decap [[ord::get_db] findMaster sg13g2_decap_4]
  set filler [[ord::get_db] findMaster sg13g2_fill_4]
  set rows {}
  set candidates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_fill_4"} {
      continue
    }
    $inst swapMaster $decap
    dict lappend rows [[$inst getBBox] yMin] $inst
    incr candidates
  }
  global_connect

  set report $::env(REPORTS_DIR)/$stage.decap_drc.rpt
  set margin [flow_dbu 0.5]
  set kept_out 0
  for {set round 0} {$round < 4} {incr round} {
    drt::check_drc -output_file $report
    set category [$block findMarkerCategory DRC]
    set markers [expr {$category eq "NULL" ? {} : [$category getAllMarkers]}]
    if {![llength $markers]} {
      break
    }
    set reverted 0
    foreach marker $markers {
      set box [$marker getBBox]
      set x1 [expr {[$box xMin] - $margin}]
      set x2 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMin] - $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      dict for {row cells} $rows {
        if {$row > $y2 || $row + [$decap getHeight] < $y1} {
          continue
        }
        foreach inst $cells {
          set cell [$inst getBBox]
          if {[$inst getMaster] eq $decap && [$cell xMin] < $x2 && [$cell xMax] > $x1} {
            $inst swapMaster $filler
            incr reverted
          }
        }
      }
    }
    puts "decap round $round: [llength $markers] markers, $reverted decap cells back to filler"
    if {!$reverted} {
      error "$stage: [llength $markers] router markers lie at no decap cell, see $report"
    }
    incr kept_out $reverted
    global_connect
  }
  if {$round == 4} {
    error "$stage: decap cells still leave router markers, see $report"
  }
  puts "decap cells in place of filler: [expr {$candidates - $kept_out}] of $candidates four-site fillers,\
    $kept_out left as filler beside routed Metal1"
}

# METAL FILL
# Floating fill on Metal1 to Metal5 and TopMetal1, in the database, so that
# the GDS, the router's checks and every extraction see it. flow/lib/fill.json
# holds the kit's fill rules: shapes no wider than 5 um on Metal1 to Metal5
# (MFil.a2), 0.45 um from any other shape (MFil.c: 0.42), 0.6 um between
# fill shapes (MFil.b); 5 to 10 um on TopMetal1, 3.05 um from any shape
# (TM1Fil.b, .c: 3.0), which also holds at the die edge against the
# parent's wires. Shapes down to 1 um fill the gaps between routes:
# the platform's configuration (2 x 5 um only) and the kit's own KLayout
# filler both left Metal2 of release 1.1's partition at 18.5% to 18.6%,
# under the 35% of Mn.j. TopMetal2 is filled in the partition's GDS alone,
# between the rows that the top's straps take (flow/lib/stream.py); at the
# top its straps give it 40%.
# The whole die is filled, the band between core and die edge too, which
# the fill leaves out by default.
#
# Fill next to a wire loads it, and in release 1.4 it took 0.37 ns from a
# partition path and 0.31 ns from a capture macro's address pin. Fill is
# therefore kept fill_keepout from the wires of sensitive nets on their own
# layer, and fill_keepout_across from their footprint on the layers above
# and below, by fill obstructions that live for the fill alone. The
# sensitive nets are the clock nets, so that fill moves no clock arrival and
# costs no hold, the nets at macro and partition pins, the nets whose setup
# slack is under fill_slack_floor, and the nets of every path whose slack
# the fill itself cuts by more than fill_loss_budget. The last are found by
# the timer: each endpoint's slack is read on an extraction without fill and
# again with it, and the stage fills again with the new keep-outs until no
# path loses more or a round adds no net. The keep-outs are kept narrow: at
# 2 um on the own layer and 1 um across, with a budget of 0.08 ns, the
# partition's Metal2 fill fell to 19.8% of the die, about 32% with its
# wires, under the 35% of Mn.j.
set fill_keepout 1.0
set fill_keepout_across 0.0
set fill_slack_floor 0.6
set fill_loss_budget 0.15
set fill_rounds 4

proc flow_metal_fill {stage} {
  set block [flow_block]
  set die [$block getDieArea]
  set area [list [flow_microns [$die xMin]] [flow_microns [$die yMin]] \
    [flow_microns [$die xMax]] [flow_microns [$die yMax]]]
  set scratch $::env(RESULTS_DIR)/fill_rounds
  file mkdir $scratch
  set report [open $::env(REPORTS_DIR)/$stage.fill_nets.rpt w]

  flow_remove_metal_fill
  flow_extract $scratch/$stage.spef
  puts $report [format "without fill: worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  set before [flow_endpoint_slacks]
  set nets [flow_fill_sensitive_nets $report]

  for {set round 0} {$round < $::fill_rounds} {incr round} {
    set kept [dict size $nets]
    set keepouts [flow_fill_keepouts [dict values $nets]]
    density_fill -rules flow/lib/fill.json -area $area
    foreach keepout $keepouts {
      odb::dbObstruction_destroy $keepout
    }
    flow_extract $scratch/$stage.spef
    set after [flow_endpoint_slacks]

    set worst 0.0
    set worst_pin ""
    set losing {}
    dict for {name entry} $before {
      if {![dict exists $after $name]} {
        continue
      }
      set loss [expr {[lindex $entry 0] - [lindex [dict get $after $name] 0]}]
      if {$loss > $worst} {
        set worst $loss
        set worst_pin $name
      }
      if {$loss > $::fill_loss_budget} {
        lappend losing [lindex [dict get $after $name] 1]
      }
    }
    set added 0
    foreach path $losing {
      foreach net [flow_path_nets $path] {
        set name [$net getName]
        if {![dict exists $nets $name]} {
          dict set nets $name $net
          incr added
        }
      }
    }
    puts $report [format "round %d: %d nets kept clear, %d keep-outs, largest loss %.3f ns at %s,\
      %d endpoints lose over %.3f ns, %d nets added" $round $kept [llength $keepouts] $worst \
      $worst_pin [llength $losing] $::fill_loss_budget $added]
    if {!$added || $round == $::fill_rounds - 1} {
      break
    }
    flow_remove_metal_fill
  }
  puts $report [format "with fill: worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  close $report
  puts [exec cat $::env(REPORTS_DIR)/$stage.fill_nets.rpt]
  flow_report_metal_fill $::env(REPORTS_DIR)/$stage.fill.rpt
}

# Each endpoint's worst setup slack over the session's corners, with the
# path that gives it.
proc flow_endpoint_slacks {} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $path]
    }
  }
  return $slacks
}

proc flow_path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      set net [[flow_block] findNet [get_full_name $pin]]
    } else {
      set net [sta::sta_to_db_net [$pin net]]
    }
    if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Clock nets, nets at macro and partition pins, and nets of low setup
# slack, by name.
proc flow_fill_sensitive_nets {report} {
  set nets {}
  set counts {clock 0 macro 0 slack 0}
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set kind ""
    if {[$net getSigType] eq "CLOCK"} {
      set kind clock
    }
    foreach iterm [$net getITerms] {
      if {$kind ne ""} {
        break
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set kind macro
      } elseif {[$iterm isClocked]} {
        set kind clock
      }
    }
    if {$kind eq ""} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
        if {$slack ne "INF" && $slack < $::fill_slack_floor} {
          set kind slack
        }
      }
    }
    if {$kind ne ""} {
      dict set nets [$net getName] $net
      dict incr counts $kind
    }
  }
  puts $report [format "nets kept clear of fill: %d clock, %d at macro or partition pins,\
    %d under %.2f ns of setup slack" {*}[dict values $counts] $::fill_slack_floor]
  return $nets
}

# Fill obstructions over the wires of the given nets, grown by fill_keepout,
# on each wire's layer and the routing layers next to it.
proc flow_fill_keepouts {nets} {
  set block [flow_block]
  set tech [ord::get_db_tech]
  set grow [flow_dbu $::fill_keepout]
  set grow_across [flow_dbu $::fill_keepout_across]
  set filled {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set neighbours {}
  foreach name $filled {
    set index [lsearch $filled $name]
    set layers {}
    foreach other [lrange $filled [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
      lappend layers [$tech findLayer $other]
    }
    dict set neighbours $name $layers
  }
  set keepouts {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $neighbours $layer]} {
        continue
      }
      foreach target [dict get $neighbours $layer] {
        set margin [expr {[$target getName] eq $layer ? $grow : $grow_across}]
        set keepout [odb::dbObstruction_create $block $target [expr {[$shape xMin] - $margin}] \
          [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        $keepout setFillObstruction 1
        lappend keepouts $keepout
      }
    }
  }
  return $keepouts
}

proc flow_remove_metal_fill {} {
  set count 0
  foreach fill [[flow_block] getFills] {
    odb::dbFill_destroy $fill
    incr count
  }
  puts "metal fill removed: $count shapes"
}

proc flow_report_metal_fill {file} {
  set block [flow_block]
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set count [dict create]
  set area [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr count $layer
    dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {[dict get $area $layer] + double([$rect dx]) * [$rect dy]}]
  }
  set out [open $file w]
  puts $out "metal fill: shapes and their share of the die area"
  foreach layer [dict keys $count] {
    puts $out [format "%-10s %8d shapes %6.2f%%" $layer [dict get $count $layer] \
      [expr {100.0 * [dict get $area $layer] / $die_area}]]
  }
  close $out
  puts [exec cat $file]
}
