set constraints [file dirname [info script]]
source $constraints/dla_top.clocks.sdc

# TEST CLOCK MUXES
# Layout leaves test_mode free but holds the two test clock muxes on clk and
# axi_clk, and cuts their tck legs, which the timer would keep open. The trees
# are built and repaired from the functional roots, and tck takes the same
# branches in shift, so scan hold is repaired on them.
set test_clock_muxes [get_cells {u_clock_control.u_core_mux.u_cell u_clock_control.u_axi_mux.u_cell}]
set_case_analysis 0 [get_pins -of_objects $test_clock_muxes -filter "name == S"]
set_disable_timing -from A1 -to X $test_clock_muxes

source $constraints/electrical.sdc
source $constraints/dla_top.core.sdc
source $constraints/dla_top.tap.sdc
source $constraints/dla_top.resets.sdc

# TEST CONTROLS
# test_mode and scan_en are timed as data from the east edge, so that the
# scan paths get setup and hold repair.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival clk] -max [dict get $grade scan_port] $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $test_controls

# Layout times scan_en only so that the scan paths are repaired. scan_en
# changes only while tck clocks both roots, and sign-off checks it there:
# shift holds it at 1, and capture times it as data from the tester, setup
# and hold. Its paths into the axi_clk flops keep no hold check here, so that
# the crossing allowance between clk and axi_clk puts no delay on their scan
# enables.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks axi_clk]
