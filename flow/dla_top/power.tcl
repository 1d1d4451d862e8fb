source flow/lib/flow.tcl
source flow/dla_top/setup.tcl
flow_open 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries power only: the ring's north and south sides and the
# straps across the die, which land on the partitions' TopMetal1 pins and
# on the top's own TopMetal1 straps.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# A VDD and VSS pair also runs down the middle of each channel between the
# partitions, which the regular TopMetal1 pitch misses. The pair goes in
# ahead of the regular straps, so that where one of those falls into a
# channel it is the regular strap that is cut. Added after them, the pair
# lost its VSS strap in the third channel and its VDD ends in the first.
set partitions [flow_instances_of dla_pair]
set partition_width [flow_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_pitch [flow_microns [expr {[lindex [[lindex $partitions 1] getLocation] 0] \
  - [lindex [[lindex $partitions 0] getLocation] 0]}]]
set channel [expr {$partition_pitch - $partition_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 2.0 -pitch $partition_pitch \
  -offset [expr {$partition_width + $channel / 2 - 3.5}] -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.0 -extend_to_core_ring

# TopMetal2 straps alternate VSS and VDD 25 um apart. The last VDD strap of
# the pattern would fill the band between the partitions and the inner ring
# alone, and give VDD a second line beside its ring along the three north
# taps. That band is shared instead: VDD keeps a strap of half the width at
# the same lower edge, and VSS gets a strap on its ring below (VSS BAND
# STRAP).
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 30.0 -nets VSS -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 55.0 -nets VDD -number_of_straps 26 \
  -extend_to_core_ring
set band_offset [expr {55.0 + 26 * 50.0 - 2.5}]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset $band_offset -nets VDD -number_of_straps 1 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The straps are kept sparse: over the macros Metal5 is the only layer left
# for signals running east to west.
define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# PARTITIONS
# Their supply pins are TopMetal1 straps, and the top only adds the vias
# from its TopMetal2 straps.
define_pdn_grid -name partitions -macro -cells dla_pair -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# VSS BAND STRAP
# The strap lies outside the core, where the grid places none, so it is
# drawn onto the lower edge of the north VSS ring line, one ring spacing
# (TM2.bR) above the VDD band strap. It joins the ring along its length and
# takes no vias of its own.
proc top_topmetal2 {net_name shape_type} {
  set found ""
  foreach shape [[lindex [[[flow_block] findNet $net_name] getSWires] 0] getWires] {
    if {[$shape isVia] || [$shape getWireShapeType] ne $shape_type || [[$shape getTechLayer] getName] ne "TopMetal2"} {
      continue
    }
    if {$found eq "" || [$shape yMax] > [$found yMax]} {
      set found $shape
    }
  }
  return $found
}
set ring_line [top_topmetal2 VSS RING]
set band_strap [top_topmetal2 VDD STRIPE]
odb::dbSBox_create [lindex [[[flow_block] findNet VSS] getSWires] 0] [$ring_line getTechLayer] [$ring_line xMin] \
  [expr {[$band_strap yMax] + [flow_dbu $ring_spacing]}] [$ring_line xMax] [$ring_line yMin] STRIPE

check_power_grid -net VDD
check_power_grid -net VSS
flow_check_supplies

# TOPMETAL2 ROWS OVER THE PARTITIONS
# Each partition fills TopMetal2 between the rows that PAIR_TM2_ROWS gives
# (first centre, pitch and width, in um from its lower edge), so every
# TopMetal2 shape of the top that crosses a partition must be a strap of
# that width centred on one of those rows.
lassign $::env(PAIR_TM2_ROWS) row_centre row_pitch row_width
set crossing 0
foreach net_name {VDD VSS} {
  foreach swire [[[flow_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      foreach partition $partitions {
        set box [$partition getBBox]
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] ||
            [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
          continue
        }
        set centre [flow_microns [expr {([$shape yMin] + [$shape yMax]) / 2 - [$box yMin]}]]
        set offset [expr {fmod($centre - $row_centre, $row_pitch)}]
        set height [flow_microns [expr {[$shape yMax] - [$shape yMin]}]]
        if {abs($offset) > 0.001 && abs($offset - $row_pitch) > 0.001 || abs($height - $row_width) > 0.001} {
          error "$net_name TopMetal2 shape over [$partition getName] at $centre um from its edge, $height um tall, is not on the partition's rows"
        }
        incr crossing
      }
    }
  }
}
puts "TopMetal2 over the partitions: $crossing strap crossings, all on the partitions' rows"

# FEED POINTS
# Each rail is fed at five TopMetal2 taps on its ring: at 1/6, 1/2 and 5/6
# of the width on the north side and at 1/4 and 3/4 on the south side. The
# list is written in the form that the IR analysis takes as its sources.
set die [[flow_block] getDieArea]
set width [flow_microns [$die dx]]
set file [open $::env(REPORTS_DIR)/feed_points.rpt w]
foreach net_name {VDD VSS} {
  set north ""
  set south ""
  foreach swire [[[flow_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [flow_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      if {$north eq "" || $y > $north} {
        set north $y
      }
      if {$south eq "" || $y < $south} {
        set south $y
      }
    }
  }
  set points {}
  foreach share {0.1666667 0.5 0.8333333} {
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$share * $width}] $north]
  }
  foreach share {0.25 0.75} {
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$share * $width}] $south]
  }
  puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file

flow_save 2_power
