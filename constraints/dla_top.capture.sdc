set constraints [file dirname [info script]]

# CLOCKS
# clk and axi_clk stand still in scan capture as in shift. The test clock
# muxes keep tck on both clock roots, so every scan flop, the TAP and the
# memory BIST synchronizers run on the one 25 MHz clock, and the paths that
# cross between clk, axi_clk and tck in func are timed inside tck here.
create_clock -name tck -period 40 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# TEST CONTROLS
# Scan capture: muxes on tck and the reset pins held inactive, as in shift.
# scan_en is left free and timed as data from the tester below, so the turn
# from shift to capture and back is timed at every scan enable and clock gate.
set_case_analysis 1 [get_ports test_mode]

source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# SCAN AND FUNCTIONAL PORTS
# The tester drives every input, scan_en too, up to 10 ns after the rising
# edge of tck and samples every output 10 ns before the next one.
set tester_inputs [get_ports -filter "direction == input" {link_* ref_pulse s_axi_* scan_in* scan_en}]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs

set tester_outputs [get_ports -filter "direction == output" {s_axi_* irq out_* scan_out*}]
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

source $constraints/dla_top.tap.sdc
source $constraints/dla_top.resets.sdc
