# DESIGN
foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
foreach file $::env(CHECK_NETLISTS) {
  read_verilog $file
}
link_design -hier $::env(CHECK_TOP)

# Drivers and loads come from the functional constraints, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The top's own nets first, then each partition under its instance.
read_spef $::env(CHECK_SPEF_TOP)
foreach instance $::env(CHECK_PARTITIONS) {
  read_spef -path $instance $::env(CHECK_SPEF_PARTITION)
}
source [file join [file dirname [info script]] annotation.tcl]
check_unannotated_drivers $::env(CHECK_REPORT).annotation

# ACTIVITY
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation
report_power -digits 6
