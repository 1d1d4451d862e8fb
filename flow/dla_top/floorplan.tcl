source flow/lib/flow.tcl
source flow/scan/scan.tcl
source flow/dla_top/setup.tcl

flow_read_libraries
read_verilog $::env(NETLIST)
link_design $design
flow_read_constraints
remove_buffers

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [flow_microns [$site getWidth]]
set row_height [flow_microns [$site getHeight]]

# OUTLINE
# Four partitions and three channels of 20 um span the core, and the ring
# with its clearances takes the margin. The die is 2.2:1.
set partitions [flow_instances_of dla_pair]
set partition_width [flow_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [flow_microns [[[lindex $partitions 0] getMaster] getHeight]]
set channel [expr {ceil(20.0 / $site_width) * $site_width}]
set margin [expr {2 * $ring_offset + 2 * $ring_width + $ring_spacing}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]

# LINK BUFFER BAND
# Every link port gets a buffer in a band of rows between the partitions and
# the north edge of the core, centred over the partition pin that it drives.
# The pins stand closer than a buffer is wide, so neighbours take turns
# between the band's rows, and the band is as many rows as a buffer spans
# pin pitches.
set link_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set link_buffer_width [flow_microns [$link_buffer_master getWidth]]
set link_pin_x {}
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[string match link_* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend link_pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set link_pin_x [lsort -integer $link_pin_x]
set link_pitch ""
foreach left [lrange $link_pin_x 0 end-1] right [lrange $link_pin_x 1 end] {
  set gap [flow_microns [expr {$right - $left}]]
  if {$link_pitch eq "" || $gap < $link_pitch} {
    set link_pitch $gap
  }
}
set band_rows [expr {int(ceil($link_buffer_width / $link_pitch - 1e-6))}]
set band [expr {$band_rows * $row_height}]

# The band's lowest rail takes its vias from the TopMetal1 straps, which
# must reach 0.63 um past it, and the grid stops those straps 3.57 um short
# of a partition. The partitions therefore stand 4.2 um (ten track pitches
# along the rows) below the band. The chip floorplan fixes the outline, so
# band and clearance come out of the south strip.
set band_clearance 4.2

set count [llength $partitions]
set core_width [expr {$count * $partition_width + ($count - 1) * $channel}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {round(($die_width / 2.2 - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
flow_make_tracks

# PARTITIONS
# West to east under the band, all in R0.
set partition_y [expr {$core_ury - $band - $band_clearance - $partition_height}]
set x $core_llx
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0 -exact
  set x [expr {$x + $partition_width + $channel}]
}

# SOUTH STRIP MACROS
# Along the south edge in MX, so that their pins face north to the logic.
# From the west: west logic, the two coefficient macros, capture macro A,
# the output gap, capture macro B and the east logic. The capture macros
# are the ones that the output flops write, so their data pins share nets
# with out_sample. Macro A holds the lower channels.
set block [flow_block]
set output_nets {}
foreach port [get_ports out_sample*] {
  dict set output_nets [[$block findBTerm [get_name $port]] getNet] [get_name $port]
}
set coefficient_macros {}
set capture_macros {}
foreach macro [flow_instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
  set lowest ""
  foreach pin [$macro getITerms] {
    if {[dict exists $output_nets [$pin getNet]]} {
      regexp {\[(\d+)\]} [dict get $output_nets [$pin getNet]] -> bit
      if {$lowest eq "" || $bit < $lowest} {
        set lowest $bit
      }
    }
  }
  if {$lowest eq ""} {
    lappend coefficient_macros $macro
  } else {
    lappend capture_macros [list $lowest $macro]
  }
}
set capture_macros [lmap entry [lsort -integer -index 0 $capture_macros] {lindex $entry 1}]
set memories [concat $coefficient_macros $capture_macros]

set macro_gap [expr {ceil(20.0 / $site_width) * $site_width}]
set output_gap [expr {ceil(150.0 / $site_width) * $site_width}]
set east_logic [expr {ceil(120.0 / $site_width) * $site_width}]
set macro_width [flow_microns [[[lindex $memories 0] getMaster] getWidth]]
set west_logic [expr {$core_width - 4 * $macro_width - 2 * $macro_gap - $output_gap - $east_logic}]
if {[llength $coefficient_macros] != 2 || [llength $capture_macros] != 2 || $west_logic < 100.0} {
  error "the south strip does not hold two coefficient and two capture macros"
}
set x [expr {$core_llx + floor($west_logic / $site_width) * $site_width}]
foreach macro $memories gap [list $macro_gap $macro_gap $output_gap 0] {
  place_macro -macro_name [$macro getName] -location [list $x $core_lly] -orientation MX -exact
  set x [expr {$x + $macro_width + $gap}]
}
set output_gap_start [expr {$x - $macro_width - $output_gap}]
set output_gap_end [expr {$x - $macro_width}]
set east_start $x

# KEEP-OUTS
# The partitions' keep-out would also take the band. Its rows are noted as
# the floorplan laid them and put back whole after the cut, so that the
# buffers stand right against the partitions' north edge.
set band_bottom [flow_dbu [expr {$core_ury - $band}]]
set band_rows_laid {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $band_bottom} {
    lappend band_rows_laid [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
}
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $band_bottom} {
    odb::dbRow_destroy $row
  }
}
foreach row $band_rows_laid {
  odb::dbRow_create $block {*}$row
}
if {[llength $band_rows_laid] != $band_rows} {
  error "the band holds [llength $band_rows_laid] rows, not $band_rows"
}
flow_check_macros

# OUTPUT FLOPS
# The flops that drive out_* stay in the output gap beside the pins, since
# they have only 2.6 ns after the output delay.
set strip_top [expr {$partition_y - $macro_halo}]
set output_region [odb::dbRegion_create $block output_gap]
odb::dbBox_create $output_region [flow_dbu $output_gap_start] [flow_dbu $core_lly] \
  [flow_dbu $output_gap_end] [flow_dbu $strip_top]
set output_flops 0
foreach port [get_ports out_*] {
  foreach pin [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      $output_region addInst [$pin getInst]
      incr output_flops
    }
  }
}

# PINS
# Links enter the north edge straight above the partition pins that they
# feed. The AXI side, the reference and the core reset come in on the west
# edge, the aligned output and the clock leave the output gap on the south
# edge, and the TAP and scan pins use the east edge.
foreach port [get_ports link_*] {
  set net [[$block findBTerm [get_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dla_pair"} {
      set box [$iterm getBBox]
      set x [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [get_name $port] -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
    }
  }
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}
set_io_pin_constraint -pin_names [port_names {s_axi_* axi_clk axi_aresetn irq rst_n ref_pulse}] \
  -region left:$core_lly-$strip_top
set_io_pin_constraint -pin_names [port_names {out_* clk}] -region bottom:$output_gap_start-$output_gap_end
set_io_pin_constraint -pin_names [port_names {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}] \
  -region right:$core_lly-$strip_top
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 40

# LINK BUFFERS
# Each partition's link pins are taken west to east and their buffers go to
# the band's rows in turn. The buffers are fixed and kept from repair, so
# that they stay over their pins.
set band_rows_by_height [lsort -integer -index 3 $band_rows_laid]
set link_buffers 0
foreach partition $partitions {
  set pins {}
  foreach iterm [$partition getITerms] {
    if {[string match link_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry center iterm
    lassign [lindex $band_rows_by_height [expr {$index % $band_rows}]] name site row_x row_y orient
    set x [expr {$core_llx + round(([flow_microns $center] - $link_buffer_width / 2 - $core_llx) / $site_width) * $site_width}]
    set pin_name "[$partition getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin_name] \
      -buffer_name link_buffer -net_name link_buffered]
    place_inst -name [get_full_name $buffer] -location [list $x [flow_microns $row_y]] \
      -orientation $orient -status FIRM
    set_dont_touch $buffer
    incr index
    incr link_buffers
  }
}

# The south strip is full enough that global placement would spill logic
# into the band, over a millimetre from its neighbours. A soft blockage keeps
# the placer out, while repair can still legalize hold buffers of the link
# nets there.
set band_blockage [odb::dbBlockage_create $block [flow_dbu $core_llx] $band_bottom \
  [flow_dbu $core_urx] [flow_dbu $core_ury]]
$band_blockage setSoft

# SCAN FLOPS
source flow/scan/swap.tcl

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [flow_area_of [$inst getMaster]]}]
  }
}
set macro_area [expr {[llength $memories] * [flow_area_of [[lindex $memories 0] getMaster]]}]
set strip_area [expr {$core_width * $core_height - $count * $partition_width * $partition_height}]
set file [open $::env(REPORTS_DIR)/1_floorplan.rpt w]
puts $file [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $core_width $core_height]
puts $file [format "partitions %d of %.2f x %.2f um, channels %.2f um, south strip %.2f um high" $count \
  $partition_width $partition_height $channel [expr {$partition_y - $core_lly}]]
puts $file [format "link band %d rows, %.2f um high, for a pin pitch of %.2f um, with %d buffers" $band_rows \
  $band $link_pitch $link_buffers]
puts $file [format "west logic %.2f um, output gap %.2f-%.2f um with %d output flops, east logic from %.2f um" \
  $west_logic $output_gap_start $output_gap_end $output_flops $east_start]
puts $file [format "top cell area %.1f um2, top macro area %.1f um2, utilization outside the partitions %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $strip_area}]]
close $file

flow_save 1_floorplan
