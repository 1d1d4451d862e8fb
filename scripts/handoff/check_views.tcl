set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set tag "$level $corner"
set level_lef $views/$level.lef
set level_liberty $views/${level}_$corner.lib
set cell_liberty $::env(HANDOFF_CELL_LIBERTY)
set clock_sdc $views/$level.func.sdc

proc fail {message} {
  puts "FAIL: $::tag: $message"
  exit 1
}

proc liberty_header {file} {
  set name ""
  set voltage ""
  set temperature ""
  set in [open $file]
  while {[gets $in line] >= 0 && ($name eq "" || $voltage eq "" || $temperature eq "")} {
    regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name
    regexp {^\s*nom_voltage\s*:\s*([-+0-9.eE]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*([-+0-9.eE]+)} $line -> temperature
  }
  close $in
  return [list $name $voltage $temperature]
}

# Bus bits as name[first..last], other pins by name.
proc pin_groups {pins} {
  set buses {}
  set singles {}
  foreach pin $pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend singles $pin
    }
  }
  set groups $singles
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    lappend groups "$base\[[lindex $bits 0]..[lindex $bits end]\]"
  }
  return [lsort -dictionary $groups]
}

# VIEWS
foreach file [list $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_CELL_LEF) $level_lef $cell_liberty $level_liberty $clock_sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing view $file"
  }
}

# CORNER
# The level's Liberty must be this corner's by name and by its nominal
# voltage and temperature, which must be those of the kit cells read with it.
lassign [liberty_header $cell_liberty] cell_library cell_voltage cell_temperature
lassign [liberty_header $level_liberty] level_library level_voltage level_temperature
if {$level_library ne "${level}_$corner"} {
  fail "[file tail $level_liberty] holds library '$level_library', not ${level}_$corner"
}
if {$level_voltage eq "" || $cell_voltage eq "" || $level_voltage != $cell_voltage || $level_temperature != $cell_temperature} {
  fail "[file tail $level_liberty] is at ${level_voltage} V and ${level_temperature} C,\
    the kit's $cell_library at ${cell_voltage} V and ${cell_temperature} C"
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_CELL_LEF)
read_lef $level_lef
read_liberty $cell_liberty
read_liberty $level_liberty
foreach library [list $cell_library $level_library] {
  if {[llength [get_libs -quiet $library]] != 1} {
    fail "library $library was not read"
  }
}

# PINS
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "[file tail $level_lef] has no macro $level"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
set liberty_pins {}
foreach pin [get_lib_pins -quiet $level_library/$level/*] {
  set direction [get_property $pin direction]
  if {$direction in {input output inout}} {
    dict set liberty_pins [get_name $pin] $direction
  }
}
if {![dict size $liberty_pins]} {
  fail "[file tail $level_liberty] has no cell $level with pins"
}

set mismatches 0
dict for {pin direction} $lef_pins {
  if {![dict exists $liberty_pins $pin]} {
    puts "FAIL: $tag: $pin is in the LEF but not in the Liberty"
    incr mismatches
  } elseif {[dict get $liberty_pins $pin] ne $direction} {
    puts "FAIL: $tag: $pin is an $direction in the LEF and an [dict get $liberty_pins $pin] in the Liberty"
    incr mismatches
  }
}
dict for {pin direction} $liberty_pins {
  if {![dict exists $lef_pins $pin]} {
    puts "FAIL: $tag: $pin is in the Liberty but not in the LEF"
    incr mismatches
  }
}
if {$mismatches} {
  fail "$mismatches pins differ between [file tail $level_lef] and [file tail $level_liberty]"
}

# WRAPPER
# One port a pin, so that the level sits in a netlist of its own as a macro.
set buses {}
set bus_direction {}
set ports {}
set declarations {}
dict for {pin direction} $lef_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    lappend declarations "  $direction $pin;"
    lappend ports $pin
  }
}
dict for {base bits} $buses {
  set bits [lsort -integer $bits]
  lappend declarations "  [dict get $bus_direction $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
  lappend ports $base
}
set wrapper $work/${level}_$corner.wrapper.v
file mkdir $work
set out [open $wrapper w]
puts $out "module ${level}_wrapper ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  $level u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design ${level}_wrapper
set linked [get_property [get_property [get_cells u_block] liberty_cell] library]
if {[get_name $linked] ne $level_library} {
  fail "u_block is timed with library [get_name $linked], not $level_library"
}

# CLOCKS
# The clock definitions of the level's func SDC name only ports, which the
# wrapper shares.
set in [open $clock_sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in
foreach line [split $text \n] {
  if {[regexp {^\s*create_(generated_)?clock\s} $line]} {
    eval $line
  }
}
set_propagated_clock [all_clocks]
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
}

# Every input is driven and every output loaded as the level's constraints
# do, so that the arcs are read at the slews that the level was closed at.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ARCS
# The macro's checks and clock-to-output edges, by its own pins. Only the
# transitions that an arc has are counted. Recovery and removal count as
# setup and hold.
set roles {setup setup recovery setup hold hold removal hold {Reg Clk to Q} launch combinational through}
set arcs {}
set clock_pins {}
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
  set role [$edge role]
  if {![dict exists $roles $role]} {
    continue
  }
  set kind [dict get $roles $role]
  set from [get_name [get_property $edge from_pin]]
  set to [get_name [get_property $edge to_pin]]
  foreach arc [$edge timing_arcs] {
    set transition [$arc to_edge_name]
    set late [get_property $edge delay_max_$transition]
    set early [get_property $edge delay_min_$transition]
    dict lappend arcs $to [list $kind $from $late $early]
  }
  if {$kind ne "through"} {
    dict set clock_pins $from 1
  }
}

# Worst value of one kind at one pin: the largest setup, hold and late
# clock-to-output, the smallest early clock-to-output.
proc arc_value {pin kind {early 0}} {
  set values {}
  set from ""
  if {[dict exists $::arcs $pin]} {
    foreach arc [dict get $::arcs $pin] {
      lassign $arc arc_kind arc_from late min
      if {$arc_kind eq $kind} {
        lappend values [expr {$kind eq "hold" || $early ? $min : $late}]
        set from $arc_from
      }
    }
  }
  if {![llength $values]} {
    return {}
  }
  set sorted [lsort -real $values]
  return [list $from [expr {$early ? [lindex $sorted 0] : [lindex $sorted end]}]]
}

set inputs {}
set outputs {}
dict for {pin direction} $lef_pins {
  if {$direction eq "input" && ![dict exists $clock_pins $pin]} {
    lappend inputs $pin
  } elseif {$direction eq "output"} {
    lappend outputs $pin
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]

set report [open $::env(HANDOFF_REPORT) w]
puts $report "$level at $corner: [file tail $level_lef], [file tail $level_liberty] ($level_library,\
  $level_voltage V, $level_temperature C) with $cell_library"
puts $report "Arcs in ns from the macro's own clock pin, inputs driven by sg13g2_buf_4, outputs loaded with 20 fF."
puts $report ""
puts $report [format "%-28s %-10s %8s %8s" input clock setup hold]

set timed_inputs 0
set setup_only {}
set untimed {}
set worst_setup ""
set worst_hold ""
foreach pin $inputs {
  set setup [arc_value $pin setup]
  set hold [arc_value $pin hold]
  if {![llength $setup]} {
    lappend untimed $pin
    continue
  }
  set clock_pin [lindex $setup 0]
  set setup_ns [lindex $setup 1]
  if {$worst_setup eq "" || $setup_ns > $worst_setup} {
    set worst_setup $setup_ns
  }
  if {[llength $hold]} {
    incr timed_inputs
    set hold_ns [lindex $hold 1]
    if {$worst_hold eq "" || $hold_ns > $worst_hold} {
      set worst_hold $hold_ns
    }
    puts $report [format "%-28s %-10s %8.3f %8.3f" $pin $clock_pin $setup_ns $hold_ns]
  } else {
    lappend setup_only $pin
    puts $report [format "%-28s %-10s %8.3f %8s" $pin $clock_pin $setup_ns -]
  }
}

puts $report ""
puts $report [format "%-28s %-10s %8s %8s" output from late early]
set timed_outputs 0
set latest ""
set earliest ""
foreach pin $outputs {
  set kind launch
  set late [arc_value $pin launch]
  if {![llength $late]} {
    set kind through
    set late [arc_value $pin through]
  }
  if {![llength $late]} {
    lappend untimed $pin
    continue
  }
  incr timed_outputs
  set early [arc_value $pin $kind 1]
  if {$kind eq "launch"} {
    if {$latest eq "" || [lindex $late 1] > $latest} {
      set latest [lindex $late 1]
    }
    if {$earliest eq "" || [lindex $early 1] < $earliest} {
      set earliest [lindex $early 1]
    }
  }
  puts $report [format "%-28s %-10s %8.3f %8.3f" $pin [lindex $late 0] [lindex $late 1] [lindex $early 1]]
}

# TIMED PORTS
# Ports that the level's budgets name must carry their arcs in the model.
set missing {}
foreach pin [concat $inputs $outputs] {
  foreach pattern $::env(HANDOFF_TIMED) {
    if {[string match $pattern $pin] && ($pin in $untimed || $pin in $setup_only)} {
      lappend missing $pin
      break
    }
  }
}
if {[llength $missing]} {
  close $report
  fail "no setup and hold or clock-to-output arc at [join [pin_groups $missing] {, }]"
}
if {$latest eq "" || $worst_setup eq "" || $worst_hold eq ""} {
  close $report
  fail "the model lacks clock-to-output, setup or hold arcs"
}

# PORT PATHS
# Each port gets a zero delay against the clock of its arc, for a few port
# paths in the report.
foreach pin [concat $inputs $outputs] {
  set arc [arc_value $pin setup]
  if {![llength $arc]} {
    set arc [arc_value $pin launch]
  }
  if {![llength $arc] || ![dict exists $clock_of_port [lindex $arc 0]]} {
    continue
  }
  set clock [dict get $clock_of_port [lindex $arc 0]]
  if {$pin in $inputs} {
    set_input_delay 0 -clock $clock [get_ports $pin]
  } else {
    set_output_delay 0 -clock $clock [get_ports $pin]
  }
}
foreach pin [dict keys $clock_pins] {
  if {![dict exists $clock_of_port $pin]} {
    close $report
    fail "clock pin $pin has arcs but the func SDC defines no clock on it"
  }
}
close $report

proc names {pins} {
  if {![llength $pins]} {
    return none
  }
  return [join [pin_groups $pins] ,]
}

set file $::env(HANDOFF_REPORT)
set out [open $file a]
puts $out ""
puts $out "Port paths with zero external delays: a setup slack is the period less the macro's"
puts $out "requirement, and a hold slack below zero is the delay that the chip must add at the pin."
puts $out ""
close $out
report_checks -path_delay max -from [get_ports $inputs] -group_path_count 3 -digits 3 >> $file
report_checks -path_delay min -from [get_ports $inputs] -group_path_count 2 -digits 3 >> $file
report_checks -path_delay max -to [get_ports $outputs] -group_path_count 2 -digits 3 >> $file

puts [format "HANDOFF CHECK %s %s PASS library=%s pins=%d inputs=%d/%d outputs=%d/%d setup=%.3f hold=%.3f\
  clock_to_output=%.3f:%.3f setup_only=%s untimed=%s" $level $corner $level_library [dict size $lef_pins] \
  $timed_inputs [llength $inputs] $timed_outputs [llength $outputs] $worst_setup $worst_hold \
  $earliest $latest [names $setup_only] [names $untimed]]
