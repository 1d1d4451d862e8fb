source flow/lib/flow.tcl
source flow/$::env(DESIGN_NAME)/setup.tcl

# One mode's constraints as the final layout resolves them, so that the
# port delays count from a real register and nothing else is sourced.
set corners {slow}
flow_read_libraries
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_eco"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/${stage}_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$::env(HANDOFF_NAME).sdc
