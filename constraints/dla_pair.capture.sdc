set constraints [file dirname [info script]]

# CLOCKS
# In scan capture the top's test clock mux keeps the 25 MHz tck on the clk
# pin, as in shift.
create_clock -name tck -period 40 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# TEST CONTROLS
# Scan capture: the reset pin is held inactive as in shift. scan_en is left
# free and timed as data, so the turn from shift to capture and back is timed
# at every scan enable and clock gate.

source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# SCAN CHAINS
# scan_en comes from the tester through the top's buffer tree and gets the
# chains' budget.
set scan_ports [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max 12.3 $scan_ports
set_input_delay {*}$outside -min 0.0 $scan_ports
set_output_delay {*}$outside -max 12.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The top's flops capture on tck as well, so the partition keeps the
# register-to-register budgets of shift. Only the links come straight from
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
