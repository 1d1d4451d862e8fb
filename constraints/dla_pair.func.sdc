set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

source $constraints/electrical.sdc
source $constraints/dla_pair.core.sdc
source $constraints/dla_pair.reset.sdc
