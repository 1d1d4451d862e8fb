source [file join [file dirname [info script]] grade.sdc]

# CORE CLOCK
create_clock -name clk -period [dict get $grade clk_period] [get_ports clk]
set_clock_uncertainty -setup [dict get $grade clk_setup] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI CLOCK
# The chip's divider drives axi_clk in phase with every other clk edge, so the
# AXI clock is a divided clk at its own port.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup [dict get $grade axi_setup] [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# PIN SKEW BETWEEN clk AND axi_clk
# axi_clk comes from the chip's divider and clk from its own tree, so the two
# pins see matching edges up to 0.5 ns apart, either way, by corner. The
# paths between the two clocks carry that skew on top of the capturing
# clock's own uncertainty, for setup and hold, in both directions; paths
# inside each clock keep the uncertainty above. An inter-clock uncertainty
# replaces the per-clock one on the paths that it names, so each value below
# is the capturing clock's own plus 0.5 ns, at either speed grade.
set pin_skew 0.5
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup [expr {[dict get $grade clk_setup] + $pin_skew}]
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold [expr {0.05 + $pin_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup [expr {[dict get $grade axi_setup] + $pin_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold [expr {0.05 + $pin_skew}]

# TAP CLOCK
create_clock -name tck -period 40 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
