set constraints [file dirname [info script]]
source $constraints/dla_top.clocks.sdc

# TEST CONTROLS
# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer keeps a mux arc open whatever the select holds, so tck would
# reach every core and AXI flop beside clk and axi_clk. With test_mode low the
# test clock muxes pass the functional clocks, and their tck legs are cut.
set test_clock_muxes [get_cells {u_clock_control.u_core_mux.u_cell u_clock_control.u_axi_mux.u_cell}]
set_disable_timing -from A1 -to X $test_clock_muxes

source $constraints/electrical.sdc
source $constraints/dla_top.core.sdc
source $constraints/dla_top.tap.sdc
source $constraints/dla_top.resets.sdc
