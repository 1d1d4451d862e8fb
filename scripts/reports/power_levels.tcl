source scripts/checks/power.tcl

# POWER BY LEVEL
# Every leaf cell counts under its partition or under the top, in the group
# that report_power gives it: memories as macros, and cells whose outputs
# all carry a clock (or that have no output) as the clock tree.
set scene [sta::cmd_scene]
set groups [dict create]
set sums [dict create]

foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  if {![dict exists $groups $cell]} {
    set library_cell [get_lib_cells -quiet -of_objects $instance]
    if {$library_cell eq ""} {
      dict set groups $cell none
    } elseif {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
      dict set groups $cell macro
    } elseif {[get_property $library_cell is_sequential]} {
      dict set groups $cell sequential
    } else {
      dict set groups $cell combinational
    }
  }
  set group [dict get $groups $cell]
  if {$group eq "none"} {
    continue
  }
  if {$group ne "macro"} {
    set clocked 1
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {![sta::is_clock $pin]} {
        set clocked 0
        break
      }
    }
    if {$clocked} {
      set group clock
    }
  }

  set level top
  set first [lindex [split [get_full_name $instance] /] 0]
  if {$first in $::env(CHECK_PARTITIONS)} {
    set level $first
  }
  set power [sta::instance_power $instance $scene]
  if {[dict exists $sums $level $group]} {
    set power [lmap old [dict get $sums $level $group] new $power {expr {$old + $new}}]
  }
  dict set sums $level $group $power
}

dict for {level by_group} $sums {
  dict for {group power} $by_group {
    puts [format "LEVEL %s %s %.6e %.6e %.6e %.6e" $level $group {*}$power]
  }
}
