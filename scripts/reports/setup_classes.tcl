# DESIGN
# The top's netlist with each partition's linked in, as flat timing reads it.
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

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(CHECK_SPEF_TOP)
foreach instance $::env(CHECK_PARTITIONS) {
  read_spef -path $instance $::env(CHECK_SPEF_PARTITION)
}

# ENDPOINTS
# The worst setup path to each endpoint within the window, with its slack,
# start, end and clocks. The classes are drawn from these names afterwards.
set window 3.0
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $window -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "SETUP CLASSES ERROR: no path within $window ns"
  exit 1
}
set stream [open $::env(CHECK_REPORT) w]
puts $stream "# setup paths within $window ns at $::env(CHECK_CORNER), DLA_GRADE=$::env(DLA_GRADE)"
foreach path $paths {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $stream [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
}
close $stream
puts "SETUP CLASSES [llength $paths] endpoints"
