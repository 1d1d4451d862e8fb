set constraints [file dirname [info script]]

# CLOCKS
# clk and axi_clk stand still in scan shift. The test clock muxes put tck on
# both clock roots, so every scan flop shifts at 25 MHz.
create_clock -name tck -period 40 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# TEST CONTROLS
# Scan shift: muxes on tck, every chained flop shifting. The reset pins are
# held inactive, so the synchronizers, which are off the chains, keep the core
# and the AXI side out of reset.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# SCAN AND FUNCTIONAL PORTS
# The tester drives every input up to 10 ns after the rising edge of tck and
# samples every output 10 ns before the next one.
set shifted_inputs [get_ports -filter "direction == input" {link_* ref_pulse s_axi_* scan_in*}]
set_input_delay {*}$outside -max 10.0 $shifted_inputs
set_input_delay {*}$outside -min 0.0 $shifted_inputs

set shifted_outputs [get_ports -filter "direction == output" {s_axi_* irq out_* scan_out*}]
set_output_delay {*}$outside -max 10.0 $shifted_outputs
set_output_delay {*}$outside -min 0.0 $shifted_outputs

source $constraints/dla_top.tap.sdc
source $constraints/dla_top.resets.sdc
