set constraints [file dirname [info script]]

source $constraints/grade.sdc

# CLOCKS
create_clock -name clk -period [dict get $grade clk_period] [get_ports clk]
set_clock_uncertainty -setup [dict get $grade clk_setup] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

source $constraints/electrical.sdc
source $constraints/dla_pair.core.sdc
source $constraints/dla_pair.reset.sdc
