# Usage: openroad -exit render_layout.tcl, with LAYOUT_DEF, LAYOUT_IMAGE and
# LAYOUT_LEFS (technology first) in the environment. LAYOUT_WIDTH in pixels
# and LAYOUT_AREA {x0 y0 x1 y1} in microns are optional.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps would hide the cells at this scale, so they are dropped
# from the session before the picture is taken.
foreach net [[[[ord::get_db] getChip] getBlock] getNets] {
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

set options [list -width 1200]
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set options [list -width $::env(LAYOUT_WIDTH)]
}
if {[info exists ::env(LAYOUT_AREA)]} {
  lappend options -area $::env(LAYOUT_AREA)
}
save_image {*}$options $::env(LAYOUT_IMAGE)
