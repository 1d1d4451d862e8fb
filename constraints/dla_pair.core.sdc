source [file join [file dirname [info script]] grade.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LINKS
# The top's budget (3.4 ns at 133, 3.03 ns at 150), plus 0.2 ns for its port
# buffer and the short wire to the north pins.
set links [get_ports {link_sample* link_valid* link_frame*}]
set_input_delay {*}$outside -max [dict get $grade pair_link_input] $links
set_input_delay {*}$outside -min 0.0 $links

# INPUTS FROM TOP REGISTERS
# Launched by top flops up to 3 mm away, with the top's repeaters on the way.
# None arrives sooner than its flop's clock-to-output after the clock, about
# 0.2 ns at fast, so the hold budget counts 0.15 ns of it. Flat timing of the
# whole block checks the real paths.
set from_top [get_ports {ref_pulse cfg_* coef_* bist_run}]
set_input_delay {*}$outside -max 3.1 $from_top
set_input_delay {*}$outside -min 0.15 $from_top

# ALIGNED OUTPUT
# Captured by the top's output flops at the south edge, up to 2.2 mm away.
set samples [get_ports {out_sample* out_valid*}]
set_output_delay {*}$outside -max 2.2 $samples
set_output_delay {*}$outside -min 0.0 $samples

# STATUS AND BIST RESULTS
# Captured by top registers up to 3 mm away.
set to_top [get_ports {sts_* bist_done bist_fail}]
set_output_delay {*}$outside -max 2.8 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# SCAN CHAINS
# Outside shift the chains hold functional data. Their pins are timed like
# the top's scan ports plus 3 mm of wire, so that nothing is left untimed.
set_input_delay {*}$outside -max 4.3 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
