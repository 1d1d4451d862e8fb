set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_VIEWS)/$level.v
set spef $::env(HANDOFF_VIEWS)/${level}_$corner.spef
set report $::env(HANDOFF_REPORT)

foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBERTY) [list $netlist $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL: $level $corner: missing view $file"
    exit 1
  }
}

# NETLIST
foreach file $::env(HANDOFF_LEFS) {
  read_lef $file
}
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $netlist
link_design $level

# PARASITICS
# Every driver of the level must take its net from the corner's SPEF.
read_spef $spef
report_parasitic_annotation -report_unannotated > $report
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "FAIL: $level $corner: no parasitic annotation report"
  exit 1
}

# Spare cells and the unused revision cells leave their outputs open. A
# driver with no net or no load has nothing to extract and is not counted.
set unannotated 0
set open 0
set section [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $text] 1]
foreach pin [split $section "\n"] {
  set pin [string trim $pin]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength [get_pins -quiet $pin]] == 0 && [llength [get_ports -quiet $pin]] == 0} {
    puts "FAIL: $level $corner: unread line '$pin' in $report"
    exit 1
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr unannotated
  } else {
    incr open
  }
}
if {$unannotated + $open != $listed} {
  puts "FAIL: $level $corner: $listed unannotated drivers reported, [expr {$unannotated + $open}] read in $report"
  exit 1
}
set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output"]]
incr drivers [llength [get_ports -quiet -filter "direction == input"]]
if {!$drivers} {
  puts "FAIL: $level $corner: no driver found in [file tail $netlist]"
  exit 1
}
if {$unannotated || $partial} {
  puts "FAIL: $level $corner: [file tail $spef] leaves $unannotated unannotated and $partial partially\
    annotated drivers of $drivers (listed in $report)"
  exit 1
}
puts "HANDOFF PARASITICS $level $corner PASS drivers=$drivers unannotated=$unannotated partial=$partial open=$open"
