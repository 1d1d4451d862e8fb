source flow/lib/flow.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
set corners [list $::env(ABSTRACT_CORNER)]
flow_read_libraries
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
if {$::env(ABSTRACT_STAGE) ni {1_floorplan 2_power 3_place}} {
  set ::clock_tree_built 1
}

# The ports' driving cell would be counted into every arc of the model, so
# set_driving_cell is passed over while the constraints are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
flow_read_constraints

switch -glob $::env(ABSTRACT_STAGE) {
  *_place {
    estimate_parasitics -placement
  }
  *_clock {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  default {
    # A corner whose scale is 1 may read the nominal extraction. The slow
    # and fast models must read their own corner's file, or fail.
    set_propagated_clock [all_clocks]
    set nominal $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
    set spef [flow_corner_spef $nominal $::env(ABSTRACT_CORNER)]
    if {![file exists $spef] && [dict get $::rc_corner_scale $::env(ABSTRACT_CORNER)] == 1.0} {
      set spef $nominal
    }
    if {![file exists $spef]} {
      error "no parasitics for the $::env(ABSTRACT_CORNER) corner: $spef"
    }
    read_spef $spef
  }
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib

if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
