# PARASITIC ANNOTATION
# Spare cells and the unused cell of each revision bit leave their outputs
# open. A driver with no net or no load has nothing to extract, so it is
# counted apart.
# Prints the count of drivers without parasitics in the tool's own words.
proc check_unannotated_drivers {scratch} {
  report_parasitic_annotation -report_unannotated > $scratch
  set stream [open $scratch]
  set lines [split [read $stream] "\n"]
  close $stream
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    error "no parasitic annotation report in $scratch"
  }
  set missing 0
  set open 0
  set partial {}
  foreach line [lrange $lines 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    if {[string match Found* $pin]} {
      lappend partial $pin
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
      incr open
    } else {
      incr missing
    }
  }
  if {$missing + $open < $listed} {
    error "$listed unannotated drivers reported, [expr {$missing + $open}] read in $scratch"
  }
  puts "Found $missing unannotated drivers."
  puts "Open outputs without a load, not counted: $open"
  foreach line $partial {
    puts $line
  }
  return $missing
}
