source /opt/signoff/sdc.tcl
set tap_outside [at_mean_arrival tck]

# TAP
# The tester changes tms and tdi on the falling edge of tck and reads tdo on
# the rising edge. 5 ns covers the board and the tester on each side.
set_input_delay {*}$tap_outside -clock_fall -max 5.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 5.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]
