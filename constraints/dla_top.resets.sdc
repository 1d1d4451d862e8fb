# RESETS
# rst_n and axi_aresetn are released through reset synchronizers in their own
# domains. trst_n resets the TAP directly, as IEEE 1149.1 allows, and is
# released with tms high so that the controller stays in Test-Logic-Reset.
# The core and AXI resets get one period of their clocks, trst_n half a tck
# period for the TAP flops that take the falling edge. None has a hold check.
source [file join [file dirname [info script]] grade.sdc]
set_max_delay [dict get $grade clk_period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [dict get $grade axi_period] -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
