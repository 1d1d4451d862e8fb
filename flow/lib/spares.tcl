# SPARE CELLS
# A cluster holds scan flops of the kind the design uses and the gates that
# the final netlists use most, close together. Every input is tied low, so the
# flops sit in reset with their clock pin held, and every output is open. The
# tie-high cell is spare as well, for a flop that a change needs with a
# synchronous reset.
set spare_flops {sg13g2_sdfrbpq_1 2}
set spare_gates {
  sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
  sg13g2_a22oi_1 1 sg13g2_xnor2_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1
}
set spare_tie_fanout 8

# FREE SPANS
# For cells that are fixed before a placement, such as the revision cells.
# Fixed cells, macros and hard blockages are obstacles. Cells that are still
# movable give way in the next placement, and a region's members give way
# as well.
proc spare_obstacles {} {
  set boxes {}
  foreach inst [[flow_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [[flow_block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_rows {} {
  set rows {}
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  return [lsort -integer -index 0 $rows]
}

proc spare_span_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

# Places rows of instances (a list of lists, bottom row first) in adjacent
# rows with their centre as near the target as the obstacles allow, within
# the search reach. Returns the centre, or fails.
proc spare_place_group {group target_x target_y reach} {
  set site [[lindex [[flow_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_count [llength $group]
  set width 0
  foreach members $group {
    set row_width 0
    foreach inst $members {
      incr row_width [[$inst getMaster] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  set rows [spare_rows]
  set reach_dbu [flow_dbu $reach]
  set boxes {}
  foreach box [spare_obstacles] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $target_x - $reach_dbu - $width && $bx0 < $target_x + $reach_dbu + $width &&
        $by1 > $target_y - $reach_dbu - 20000 && $by0 < $target_y + $reach_dbu + 20000} {
      lappend boxes $box
    }
  }
  set step [expr {10 * $site_width}]
  set best {}
  foreach base $rows {
    if {abs([lindex $base 0] - $target_y) > $reach_dbu + $row_count * [lindex $base 4]} {
      continue
    }

    # Rows are split around macros, so each row of the stack is the segment
    # just above the last that overlaps it.
    set stack [list $base]
    set left [lindex $base 1]
    set right [lindex $base 2]
    while {[llength $stack] < $row_count} {
      set below [lindex $stack end]
      set next {}
      foreach row $rows {
        if {[lindex $row 0] == [lindex $below 4] && [lindex $row 1] < $right && [lindex $row 2] > $left} {
          set next $row
          break
        }
      }
      if {$next eq ""} {
        break
      }
      lappend stack $next
      set left [expr {max($left, [lindex $next 1])}]
      set right [expr {min($right, [lindex $next 2])}]
    }
    if {[llength $stack] < $row_count} {
      continue
    }
    set bottom [lindex $stack 0 0]
    set top [lindex $stack end 4]
    set centre_y [expr {($bottom + $top) / 2}]
    if {abs($centre_y - $target_y) > $reach_dbu} {
      continue
    }
    set start [expr {$left + (($target_x - $width / 2 - $left) / $site_width) * $site_width}]
    for {set offset 0} {$offset <= $reach_dbu} {incr offset $step} {
      foreach x0 [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        set x1 [expr {$x0 + $width}]
        if {$x0 < $left || $x1 > $right} {
          continue
        }
        set distance [expr {hypot($x0 + $width / 2 - $target_x, $centre_y - $target_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        if {[spare_span_free $boxes $x0 $bottom $x1 $top]} {
          set best [list $distance $x0 $stack]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free span of [flow_microns $width] um in $row_count rows within $reach um of\
      ([flow_microns $target_x], [flow_microns $target_y])"
  }
  lassign $best distance x0 stack
  foreach members $group row $stack {
    set x $x0
    foreach inst $members {
      $inst setOrient [lindex $row 3]
      $inst setLocation $x [lindex $row 0]
      $inst setPlacementStatus LOCKED
      incr x [[$inst getMaster] getWidth]
    }
  }
  return [list [expr {$x0 + $width / 2}] [expr {([lindex $stack 0 0] + [lindex $stack end 4]) / 2}]]
}

# CLUSTERS
# Each area is {x0 y0 x1 y1 pitch} in microns. Cluster points stand on an
# even grid over it, no more than the pitch apart, and a point with no
# standard cell within the radius is dropped. An area with a pitch of 0 is a
# thin band, whose cells are taken from west to east in runs no longer than
# the radius, with a point in the middle of each run. Cells added later by
# the tree and repair then still fall within reach of it.
proc spare_grid {areas radius} {
  set centres {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      set box [$inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set radius_dbu [flow_dbu $radius]
  set points {}
  foreach area $areas {
    lassign [lmap value [lrange $area 0 3] {flow_dbu $value}] x0 y0 x1 y1
    set pitch [lindex $area 4]
    if {$pitch == 0} {
      set inside [lsort -integer -index 0 [lmap centre $centres {
        lassign $centre x y
        expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 ? $centre : [continue]}
      }]]
      set first {}
      set last {}
      foreach centre [concat $inside {{end}}] {
        set x [lindex $centre 0]
        if {$first ne "" && ($x eq "end" || $x - $first > $radius_dbu)} {
          lappend points [list [expr {($first + $last) / 2}] [expr {($y0 + $y1) / 2}]]
          set first {}
        }
        if {$x ne "end"} {
          if {$first eq ""} {
            set first $x
          }
          set last $x
        }
      }
      continue
    }
    set columns [expr {int(ceil(($x1 - $x0) / double([flow_dbu $pitch])))}]
    set lines [expr {int(ceil(($y1 - $y0) / double([flow_dbu $pitch])))}]
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {$y0 + round(($j + 0.5) * ($y1 - $y0) / $lines)}]
        foreach centre $centres {
          if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius_dbu} {
            lappend points [list $x $y]
            break
          }
        }
      }
    }
  }
  return $points
}

proc spare_cluster {number} {
  set block [flow_block]
  set db [ord::get_db]
  set prefix [format spare_%02d $number]
  set flops {}
  set gates {}
  foreach {master count} $::spare_flops {
    for {set k 0} {$k < $count} {incr k} {
      lappend flops [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[string range $master 7 end]_$k]
    }
  }
  foreach {master count} $::spare_gates {
    for {set k 0} {$k < $count} {incr k} {
      lappend gates [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[string range $master 7 end]_$k]
    }
  }

  # Ties within the fanout limit, each input in turn.
  set inputs {}
  foreach inst [concat $flops $gates] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  set nets {}
  set tie_count [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$k]
    set net [odb::dbNet_create $block ${prefix}_tie_$k]
    [$tie findITerm L_LO] connect $net
    lappend ties $tie
    lappend nets $net
  }
  set k 0
  foreach iterm $inputs {
    $iterm connect [lindex $nets [expr {$k / $::spare_tie_fanout}]]
    incr k
  }
  lappend ties [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi_0]

  # Repair leaves the gates, ties and tie nets alone. The flops stay free,
  # because the tree builder stops on a kept flop, and no repair reaches
  # them with the clock pin tied.
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }

  return [concat $flops $gates $ties]
}

# FREE SITES
# The spares go in once the placement is legal, into sites that no cell
# takes, so that the timing-driven placement never sees them and no placed
# cell moves. Every placed instance, macro halo and hard blockage is an
# obstacle, and each row segment keeps a sorted list of its free gaps,
# trimmed to whole sites.
proc spare_free_gaps {} {
  set block [flow_block]
  set ::spare_row_list {}
  set row_index [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    dict lappend row_index [$box yMin] [llength $::spare_row_list]
    lappend ::spare_row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] $site]
  }
  set row_ys [lsort -integer [dict keys $row_index]]

  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } elseif {[dict exists $row_index [$box yMin]] && [$box dy] <= [lindex $::spare_row_list 0 1] - [lindex $::spare_row_list 0 0]} {
      foreach index [dict get $row_index [$box yMin]] {
        dict lappend taken $index [list [$box xMin] [$box xMax]]
      }
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach y $row_ys {
      foreach index [dict get $row_index $y] {
        if {$by0 < [lindex $::spare_row_list $index 1] && $by1 > $y} {
          dict lappend taken $index [list $bx0 $bx1]
        }
      }
    }
  }

  array unset ::spare_gaps
  set index 0
  foreach row $::spare_row_list {
    lassign $row y0 y1 x0 x1 orient site
    set intervals [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    set gaps {}
    set start $x0
    foreach interval [concat $intervals [list [list $x1 $x1]]] {
      lassign $interval left right
      set left [expr {min($left, $x1)}]
      set gap_start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set gap_end [expr {$x0 + (($left - $x0) / $site) * $site}]
      if {$gap_end > $gap_start} {
        lappend gaps [list $gap_start $gap_end]
      }
      set start [expr {max($start, $right)}]
    }
    set ::spare_gaps($index) $gaps
    incr index
  }
}

# Puts one instance into the free gap whose nearest site brings its centre
# closest to the target, within the reach, and takes that span out of the
# gap. Returns the distance, or fails.
proc spare_place_in_gap {inst target_x target_y reach_dbu} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set index 0
  set nearest {}
  foreach row $::spare_row_list {
    lappend nearest [list [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $target_y)}] $index]
    incr index
  }
  foreach entry [lsort -real -index 0 $nearest] {
    lassign $entry row_distance index
    if {$row_distance > $reach_dbu || ($best ne "" && $row_distance >= [lindex $best 0])} {
      break
    }
    lassign [lindex $::spare_row_list $index] y0 y1 x0 x1 orient site
    set gap_number 0
    foreach gap $::spare_gaps($index) {
      lassign $gap gap_start gap_end
      if {$gap_end - $gap_start >= $width} {
        set x [expr {$x0 + round(($target_x - $width / 2.0 - $x0) / $site) * $site}]
        set x [expr {min(max($x, $gap_start), $gap_end - $width)}]
        set distance [expr {hypot($x + $width / 2.0 - $target_x, $row_distance)}]
        if {$distance <= $reach_dbu && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $index $gap_number $x]
        }
      }
      incr gap_number
    }
  }
  if {$best eq ""} {
    error "no free gap of [flow_microns $width] um within [flow_microns $reach_dbu] um of\
      ([flow_microns $target_x], [flow_microns $target_y]) for [$inst getName]"
  }
  lassign $best distance index gap_number x
  lassign [lindex $::spare_row_list $index] y0 y1 x0 x1 orient site
  lassign [lindex $::spare_gaps($index) $gap_number] gap_start gap_end
  set pieces {}
  if {$x > $gap_start} {
    lappend pieces [list $gap_start $x]
  }
  if {$gap_end > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $gap_end]
  }
  set ::spare_gaps($index) [lreplace $::spare_gaps($index) $gap_number $gap_number {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus LOCKED
  return $distance
}

# Points come from spare_grid, in dbu. The report gives each cluster's
# centre, its point and the distance from the point to its farthest cell.
proc flow_place_spares {points reach report_file} {
  spare_free_gaps
  set reach_dbu [flow_dbu $reach]
  set report [open $report_file w]
  puts $report [format "%-9s %10s %10s %10s %10s %10s" cluster x y target_x target_y spread]
  set number 0
  foreach point $points {
    lassign $point x y
    set group [spare_cluster $number]

    # Widest cells first, since the gaps that fit them are the fewest.
    set members [lsort -integer -decreasing -index 0 [lmap inst $group {
      list [[$inst getMaster] getWidth] $inst
    }]]
    set spread 0.0
    set box {}
    foreach member $members {
      set inst [lindex $member 1]
      set spread [expr {max($spread, [spare_place_in_gap $inst $x $y $reach_dbu])}]
      set inst_box [$inst getBBox]
      if {$box eq ""} {
        set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      } else {
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($bx0, [$inst_box xMin])}] [expr {min($by0, [$inst_box yMin])}] \
          [expr {max($bx1, [$inst_box xMax])}] [expr {max($by1, [$inst_box yMax])}]]
      }
    }
    lassign $box bx0 by0 bx1 by1
    puts $report [format "%-9s %10.2f %10.2f %10.2f %10.2f %10.2f" [format spare_%02d $number] \
      [flow_microns [expr {($bx0 + $bx1) / 2}]] [flow_microns [expr {($by0 + $by1) / 2}]] \
      [flow_microns $x] [flow_microns $y] [flow_microns $spread]]
    incr number
  }

  # Inventory
  set counts [dict create]
  set area 0.0
  foreach inst [[flow_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
      set area [expr {$area + [flow_area_of [$inst getMaster]]}]
    }
  }
  puts $report ""
  puts $report [format "%-24s %6s" cell count]
  set total 0
  dict for {master count} $counts {
    puts $report [format "%-24s %6d" $master $count]
    incr total $count
  }
  puts $report [format "%-24s %6d" total $total]
  puts $report [format "%-24s %6d" clusters $number]
  puts $report [format "%-24s %9.1f um2" area $area]
  close $report
  global_connect
  puts "spares: $number clusters, $total cells, [format %.1f $area] um2"
}

# REVISION CELLS
# The tie-high and tie-low cell of each revision bit stand side by side in
# one row near the register file, bit 0 first, and are kept with their nets.
proc flow_place_revision_cells {cell_pattern anchor_pattern reach report_file} {
  set cells [lmap pair [lsort -dictionary -index 0 [lmap inst [flow_instances_of_name $cell_pattern] \
    {list [$inst getName] $inst}]] {lindex $pair 1}]
  if {[llength $cells] == 0} {
    error "no revision cells match $cell_pattern"
  }
  set sum_x 0
  set sum_y 0
  set anchors [flow_instances_of_name $anchor_pattern]
  foreach inst $anchors {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$sum_x / [llength $anchors]}]
  set target_y [expr {$sum_y / [llength $anchors]}]
  lassign [spare_place_group [list $cells] $target_x $target_y $reach] centre_x centre_y
  set report [open $report_file w]
  puts $report [format "revision cells near the centre of %d cells of %s at (%.2f, %.2f)" [llength $anchors] \
    $anchor_pattern [flow_microns $target_x] [flow_microns $target_y]]
  foreach inst $cells {
    $inst setDoNotTouch 1
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set net_name open
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      set net_name [$net getName]
    }
    set box [$inst getBBox]
    puts $report [format "%-28s %-14s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [flow_microns [$box xMin]] [flow_microns [$box yMin]] $net_name]
  }
  close $report
}
