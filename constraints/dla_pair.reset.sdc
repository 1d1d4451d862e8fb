# RESET
# rst_n comes from the top's core reset synchronizer and is taken again by the
# partition's own, since the partition clock runs behind the root gate. It is
# bounded so that, with the 3.1 ns that the top may take to bring it here, it
# stays inside the core period.
source [file join [file dirname [info script]] grade.sdc]
set_max_delay [dict get $grade pair_reset] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
