set constraints [file dirname [info script]]

# CLOCKS
# In scan shift the top's test clock mux puts the 25 MHz tck on the clk pin.
create_clock -name tck -period 40 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# TEST CONTROLS
# Scan shift: every flop shifts. The reset pin is held inactive, so the
# synchronizer, which is off the chains, keeps the partition out of reset.
set_case_analysis 1 [get_ports scan_en]

source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# SCAN CHAINS
set_input_delay {*}$outside -max 12.3 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 12.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The top's own flops shift on tck as well, so the partition sees the same
# register-to-register budgets as in func. Only the links come straight from
# top ports, which the tester drives.
set_input_delay {*}$outside -max 10.2 [get_ports {link_sample* link_valid* link_frame*}]
set_input_delay {*}$outside -min 0.0 [get_ports {link_sample* link_valid* link_frame*}]

set from_top [get_ports {ref_pulse cfg_* coef_* bist_run}]
set_input_delay {*}$outside -max 3.1 $from_top
set_input_delay {*}$outside -min 0.15 $from_top

set_output_delay {*}$outside -max 2.2 [get_ports {out_sample* out_valid*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_sample* out_valid*}]

set to_top [get_ports {sts_* bist_done bist_fail}]
set_output_delay {*}$outside -max 2.8 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

source $constraints/dla_pair.reset.sdc
