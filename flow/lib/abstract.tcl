source flow/lib/flow.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set corners [list $corner]

# HAND-OFF
# The hand-off's models read sign-off's SPEF (ABSTRACT_SPEF) and the
# partitions' hand-off models (ABSTRACT_BLOCK_VIEWS). They are written to a
# file of their own (ABSTRACT_LIBERTY), because the top's flow reads the
# partition's layout models.
set liberty $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(ABSTRACT_LIBERTY)]} {
  set liberty $::env(ABSTRACT_LIBERTY)
}
set blocks $block_masters
if {[info exists ::env(ABSTRACT_BLOCK_VIEWS)]} {
  set block_masters {}
}

# LIBRARIES AND LAYOUT
flow_read_libraries
if {[info exists ::env(ABSTRACT_BLOCK_VIEWS)]} {
  foreach block $blocks {
    read_lef $::env(PNR_ROOT)/$block/$block.lef
    read_liberty $::env(ABSTRACT_BLOCK_VIEWS)/$block/${block}_$corner.lib
  }
  set block_masters $blocks
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
if {$::env(ABSTRACT_STAGE) ni {1_floorplan 2_power 3_place}} {
  set ::clock_tree_built 1
}

# The ports' driving cell would be counted into every arc of the model, so
# set_driving_cell is passed over while the constraints are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
flow_read_constraints

# PARASITICS
switch -glob $::env(ABSTRACT_STAGE) {
  *_place {
    estimate_parasitics -placement
  }
  *_clock {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  default {
    # Make names the file (ABSTRACT_SPEF), which is read as it is. The view
    # never looks for a file by its name, since one kept from an earlier
    # layout would then change it.
    set_propagated_clock [all_clocks]
    set spef [expr {[info exists ::env(ABSTRACT_SPEF)] ? $::env(ABSTRACT_SPEF) : ""}]
    if {$spef eq "" || ![file exists $spef]} {
      error "no parasitics for the $corner corner: ABSTRACT_SPEF is '$spef'"
    }
    read_spef $spef
  }
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

# The hand-off copies the layout's LEF, so only the layout's own slow
# session writes one.
if {$corner eq "slow" && ![info exists ::env(ABSTRACT_LIBERTY)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
