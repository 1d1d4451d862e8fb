set constraints [file dirname [info script]]

source $constraints/grade.sdc

# CLOCKS
create_clock -name clk -period [dict get $grade clk_period] [get_ports clk]
set_clock_uncertainty -setup [dict get $grade clk_setup] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source $constraints/electrical.sdc
source $constraints/dla_pair.core.sdc
source $constraints/dla_pair.reset.sdc

# TEST CONTROLS
# Layout times scan_en as data, so that the scan paths get setup and hold
# repair at the core clock. It comes from a top port on the east edge, like
# the scan inputs.
set test_controls [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 4.3 $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $test_controls

# Layout times scan_en only so that the scan paths are repaired. Sign-off
# checks it on tck: shift holds it at 1, and capture times it as data from
# the tester. At 150 MHz its own paths into the clock gates' scan enables
# stayed the worst the repair saw, at +0.07 ns, and the repair stopped there
# with 950 endpoints under its margin, the FIR sums among them. They keep
# their hold check.
set_false_path -setup -from [get_ports scan_en]
