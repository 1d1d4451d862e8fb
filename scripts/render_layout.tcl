# LAYOUT_LEFS lists the technology LEF first.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [[[ord::get_db] getChip] getBlock]

# The supply straps would hide the cells at this scale, so they are dropped
# from the session before the picture is taken.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# LABELS
# LAYOUT_LABELS pairs instance names with the text drawn on them. The
# instances are renamed in this session only.
if {[info exists ::env(LAYOUT_LABELS)]} {
  foreach {name label} $::env(LAYOUT_LABELS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name to label"
    }
    $inst rename $label
  }
}

# PICTURE
# LAYOUT_WIDTH in pixels, LAYOUT_AREA {x0 y0 x1 y1} in microns. The view
# "placement" hides the signal wires and the fill cells, so that macros,
# regions and cells show.
set options [list -width 1200]
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set options [list -width $::env(LAYOUT_WIDTH)]
}
if {[info exists ::env(LAYOUT_AREA)]} {
  lappend options -area $::env(LAYOUT_AREA)
}
if {[info exists ::env(LAYOUT_VIEW)]} {
  switch $::env(LAYOUT_VIEW) {
    routing {}
    placement {
      lappend options -display_option {{Shape Types/Routing/*} false} \
        -display_option {{Instances/Physical/*} false}
    }
    default {
      error "unknown LAYOUT_VIEW $::env(LAYOUT_VIEW): routing or placement"
    }
  }
}
save_image {*}$options $::env(LAYOUT_IMAGE)

# COMMENT
# LAYOUT_COMMENT goes into a text chunk ahead of the PNG's end chunk, so that
# the picture names the target that drew it.
if {[info exists ::env(LAYOUT_COMMENT)]} {
  set file [open $::env(LAYOUT_IMAGE) rb]
  set data [read $file]
  close $file
  if {[string range $data end-7 end-4] ne "IEND"} {
    error "$::env(LAYOUT_IMAGE) does not end in a PNG end chunk"
  }
  set text "Comment\0$::env(LAYOUT_COMMENT)"
  set chunk "[binary format I [string length $text]]tEXt$text[binary format I [zlib crc32 tEXt$text]]"
  set file [open $::env(LAYOUT_IMAGE) wb]
  puts -nonewline $file "[string range $data 0 end-12]$chunk[string range $data end-11 end]"
  close $file
}
