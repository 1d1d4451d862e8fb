# METAL-ONLY ECO
# A patch is a Tcl file of eco_disconnect, eco_connect and eco_rename_net
# calls on the routed design. Each call notes the nets that it touches and
# the pins that left them, so that only those nets are routed again.
set eco_touched [dict create]
set eco_dropped [dict create]
set eco_removed {}

# Names come from the Verilog netlist. The DEF escapes bus brackets, so a
# name that is not found as it is, is looked up escaped.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set net [[flow_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[flow_block] findNet [eco_escaped $name]]
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[flow_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[flow_block] findInst [eco_escaped $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_pin_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

proc eco_net {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is on no net"
  }
  return [$net getName]
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set name [$net getName]
  dict set ::eco_touched $name 1
  dict lappend ::eco_dropped $name {*}[eco_pin_shapes $iterm]
  $iterm disconnect
  puts "eco: $inst_name/$pin off $name"
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set block [flow_block]
  eco_disconnect $inst_name $pin
  set net [eco_find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_escaped $net_name]]
    puts "eco: new net $net_name"
  }
  if {[$net isSpecial]} {
    error "eco: $net_name is a supply net"
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
  puts "eco: $inst_name/$pin on [$net getName]"
}

proc eco_rename_net {old_name new_name} {
  set net [[flow_block] findNet $old_name]
  if {$net eq "NULL"} {
    error "eco: no net $old_name"
  }
  $net rename $new_name
  lappend ::eco_removed $old_name
  dict set ::eco_touched $new_name 1
  if {[dict exists $::eco_dropped $old_name]} {
    dict set ::eco_dropped $new_name [dict get $::eco_dropped $old_name]
    dict unset ::eco_dropped $old_name
  }
  dict unset ::eco_touched $old_name
  puts "eco: net $old_name renamed $new_name"
}

# Writes the touched nets with the pins that they keep and the pins that
# they lost, and drops nets that the patch left without any pin.
proc eco_write_nets {file} {
  set block [flow_block]
  set out [open $file w]
  foreach name [lsort [dict keys $::eco_touched]] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      lappend ::eco_removed $name
      puts "eco: net $name has no pin left and is removed"
      continue
    }
    puts $out "net $name"
    foreach iterm [$net getITerms] {
      foreach shape [eco_pin_shapes $iterm] {
        puts $out "keep $shape"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out "keep [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    if {[dict exists $::eco_dropped $name]} {
      foreach shape [dict get $::eco_dropped $name] {
        puts $out "drop $shape"
      }
    }
  }
  foreach name $::eco_removed {
    puts $out "removed $name"
  }
  close $out
}

# Scratch sessions read the DEF, with the views of the cells and blocks.
proc eco_read_layout {def} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach master $::macro_masters {
    read_lef $::env(SRAM_DIR)/lef/$master.lef
  }
  foreach block $::block_masters {
    read_lef $::env(PNR_ROOT)/$block/$block.lef
  }
  read_def $def
}

proc eco_instance_count {} {
  return [llength [[flow_block] getInsts]]
}
