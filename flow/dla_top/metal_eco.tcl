source flow/lib/flow.tcl
source flow/dla_top/setup.tcl
set corners {slow fast}

# PATCHED LAYOUT
# The spliced DEF holds the start's cells, supplies and fill, and every net
# as it was but the touched ones, whose wiring comes from the routing
# session.
set work $::env(METAL_ECO_DIR)
flow_read_libraries
read_def $work/spliced.def
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE) func
set_propagated_clock [all_clocks]

# METAL FILL OF THE CHANGED LAYERS
# Only the metal layers whose wiring changed lose their fill and are filled
# again, over the whole die. Fill is deterministic: refilled on an unchanged
# layer, it comes back shape for shape.
set stream [open $work/layers.txt]
set changed_layers [split [string trim [read $stream]]]
close $stream
set stream [open $work/fill.layers]
set fill_layers [split [string trim [read $stream]]]
close $stream
set removed 0
foreach fill [[flow_block] getFills] {
  if {[[$fill getTechLayer] getName] in $fill_layers} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "metal ECO: wiring changed on $changed_layers; $removed fill shapes removed from $fill_layers"
if {[llength $fill_layers]} {
  set die [[flow_block] getDieArea]
  density_fill -rules $work/fill.json -area [list [flow_microns [$die xMin]] \
    [flow_microns [$die yMin]] [flow_microns [$die xMax]] [flow_microns [$die yMax]]]
}
flow_report_metal_fill $::env(REPORTS_DIR)/7_metal_eco.fill.rpt

# CHECKS
# The router's own count of violations over the whole die, fill included,
# and the antenna check of every net, then of each touched net alone.
drt::check_drc -output_file $::env(REPORTS_DIR)/7_metal_eco.drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/7_metal_eco.antenna.rpt
set report [open $::env(REPORTS_DIR)/7_metal_eco.nets.rpt w]
set stream [open $work/nets.txt]
foreach line [split [read $stream] "\n"] {
  set words [split $line " "]
  if {[lindex $words 0] eq "net"} {
    set net [lindex $words 1]
    puts $report [format "%-40s antenna violations %d" $net [check_antennas -net $net]]
  }
}
close $stream
close $report

flow_save 7_metal_eco
write_verilog $::env(RESULTS_DIR)/7_metal_eco.v
flow_extract $::env(RESULTS_DIR)/7_metal_eco.spef
flow_report 7_metal_eco
