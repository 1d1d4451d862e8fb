source flow/lib/flow.tcl
source flow/scan/scan.tcl
source flow/dla_pair/setup.tcl

flow_read_libraries
read_verilog $::env(NETLIST)
link_design $design
flow_read_constraints

# Synthesis buffered nets before any cell had a place. Placement buffers
# them again where the wires need it.
remove_buffers

# OUTLINE
# The core was sized at RTL freeze for standard cells, counted as scan
# flops, and macros to fill 53% of it at a width to height of 1:1.4, which
# gave 743.04 x 1,043.28 um. The top's floorplan and the die area limit are
# built on that outline, so it stays as it was, and a netlist synthesized
# for another clock only changes the utilization that the report gives.
set utilization 0.53
set aspect 1.4
set core_width 743.04
set core_height 1043.28
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [flow_microns [$site getWidth]]
set row_height [flow_microns [$site getHeight]]

set lane_buffers [flow_instances_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set macro_area 0.0
foreach macro $lane_buffers {
  set macro_area [expr {$macro_area + [flow_area_of [$macro getMaster]]}]
}
set cell_area [scan_planned_cell_area]

# Pins need a short free margin outside the rows.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
flow_make_tracks

# LANE BUFFERS
# Stacked in the north-west corner: the upper in R0 and the lower in MX, so
# that both pin edges face the channel between them, which holds the lane
# buffer control.
set lane_channel 100.0
set upper [lindex $lane_buffers 0]
set lower [lindex $lane_buffers 1]
set macro_height [flow_microns [[$upper getMaster] getHeight]]
set macro_width [flow_microns [[$upper getMaster] getWidth]]
set upper_y [expr {$core_ury - $macro_height}]
set lower_y [expr {$upper_y - $lane_channel - $macro_height}]
place_macro -macro_name [$upper getName] -location [list $core_llx $upper_y] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $core_llx $lower_y] -orientation MX -exact

# KEEP-OUTS
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
flow_check_macros

# PINS
# Links enter the north edge east of the lane buffers, channel by channel.
# Every other port leaves the south edge, and no pin sits east or west.
set link_pins {}
for {set channel 0} {$channel < [llength [get_ports link_valid*]]} {incr channel} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend link_pins "link_sample\[[expr {12 * $channel + $bit}]\]"
  }
  lappend link_pins "link_valid\[$channel\]" "link_frame\[$channel\]"
}
set south_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $link_pins} {
    lappend south_pins $name
  }
}
set link_start [expr {$core_llx + $macro_width + $macro_halo}]
set_io_pin_constraint -pin_names $link_pins -region top:$link_start-$core_urx
set_io_pin_constraint -pin_names $link_pins -group -order
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20

# SCAN FLOPS
source flow/scan/swap.tcl

set file [open $::env(REPORTS_DIR)/1_floorplan.rpt w]
puts $file [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]]
puts $file [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%% (%.0f%% at RTL freeze, 1:%.1f)" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $utilization}] $aspect]
close $file

flow_save 1_floorplan
