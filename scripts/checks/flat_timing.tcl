# INPUTS
set inputs [concat $::env(CHECK_LEFS) $::env(CHECK_LIBERTY) $::env(CHECK_NETLISTS) \
  [list $::env(CHECK_SDC) $::env(CHECK_SPEF_TOP) $::env(CHECK_SPEF_PARTITION)]]
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "TIMING ERROR: $file is missing"
    exit 1
  }
}

# The cell library's revision as its header gives it.
set revision unknown
set stream [open [lindex $::env(CHECK_LIBERTY) 0]]
while {[gets $stream line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
  if {[regexp {^\s*revision\s*:\s*"([^"]*)"} $line -> text]} {
    set revision [string trim [string map {$Revision: "" $ ""} $text]]
    break
  }
}
close $stream

# DESIGN
# The top's netlist with each partition's netlist linked in below its
# instance, so that paths through partition ports are timed whole.
foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
foreach file $::env(CHECK_NETLISTS) {
  read_verilog $file
}
link_design -hier $::env(CHECK_TOP)

# CONSTRAINTS
# The mode's own SDC, with port budgets counted from the mean arrival of
# the built tree. A clock-path slew limit is noted as the SDC sets it.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(CHECK_SPEF_TOP)
foreach instance $::env(CHECK_PARTITIONS) {
  read_spef -path $instance $::env(CHECK_SPEF_PARTITION)
}
set report $::env(CHECK_REPORT)
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {check_unannotated_drivers $report.annotation} unannotated]} {
  puts "TIMING ERROR: $unannotated"
  exit 1
}

# SLACK
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_tns -max -digits 3 >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set mode_corner "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
puts [format "TIMING %s %s setup %.3f hold %.3f unannotated %d revision %s" $mode_corner $::env(CHECK_REVISION) \
  $setup $hold $unannotated $revision]

# CLOCK MEANS
# The mean arrival of each clock of the mode at the top's own flops, macros
# and clock gates aside, as the layout flow counts it, for the records. Paths
# between clk and axi_clk are also reported alone.
foreach clock [get_clocks *] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [$pin instance]
    if {[string first / [string range $name 0 [string last / $name]-1]] >= 0
        || [get_property $cell is_macro] || [string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $name]
    if {[regexp {\([^ ]+ \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count} {
    puts [format "CLOCK MEAN %s %s %.3f ns over %d flops" $mode_corner [get_name $clock] [expr {$total / $count}] $count]
  }
}
if {[llength [get_clocks -quiet {clk axi_clk}]] == 2} {
  foreach {from to} {axi_clk clk clk axi_clk} {
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -fields {slew capacitance} \
      -digits 3 >> $report.crossings
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -digits 3 >> $report.crossings
  }
}

# CLOCK-PATH SLEW
# Where the SDC limits it, the slew at every pin of the clock network
# (buffers, gates, muxes and register clock pins) is read against the limit.
if {$clock_slew_limit eq ""} {
  puts "CLOCK SLEW $mode_corner not limited"
  exit 0
}
set worst 0.0
set worst_pin ""
set pins 0
set over 0
set stream [open $report.clock_slew w]
set boundary 0
foreach pin [get_pins -hierarchical *] {
  # A partition's own port is no node of the timing graph: its net is
  # measured at the leaf pins on either side.
  if {[catch {sta::is_clock $pin} clock]} {
    if {![regexp {^[^/]+/[^/]+$} [get_full_name $pin]]} {
      puts "TIMING ERROR: no clock state for [get_full_name $pin]"
      exit 1
    }
    incr boundary
    continue
  }
  if {!$clock} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_slew_limit} {
    incr over
    puts $stream [format "%.3f %s" $slew [get_full_name $pin]]
  }
}
close $stream
puts [format "CLOCK SLEW %s pins %d worst %.3f at %s over %d limit %.3f (%d partition ports passed by)" \
  $mode_corner $pins $worst $worst_pin $over $clock_slew_limit $boundary]
