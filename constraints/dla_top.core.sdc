source [file join [file dirname [info script]] grade.sdc]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# LINKS
set links [get_ports {link_sample* link_valid* link_frame*}]
set_input_delay {*}$core_outside -max [dict get $grade link_input] $links
set_input_delay {*}$core_outside -min 0.0 $links

# REFERENCE PULSE
set_input_delay {*}$core_outside -max [dict get $grade ref_input] [get_ports ref_pulse]
set_input_delay {*}$core_outside -min 0.0 [get_ports ref_pulse]

# ALIGNED OUTPUT
set samples [get_ports {out_sample* out_valid*}]
set_output_delay {*}$core_outside -max [dict get $grade out_output] $samples
set_output_delay {*}$core_outside -min 0.0 $samples

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -max [dict get $grade axi_input] $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs

# AXI REQUESTS ON THE CORE CLOCK
# The register file runs on the core root clock and moves only on AXI clock
# edges. It takes the slave's request, address and data on the core clock
# edge between two AXI clock edges, and reads them on the AXI clock edge half
# an AXI cycle later. On a core edge that is also an AXI clock edge these
# flops hold, so they keep their setup check from axi_clk and no hold check.
# An assertion in rtl/register_file.sv checks, on every AXI clock edge of the
# testbench, that the register file's enable is high there, which is the
# phase that holds these flops on those edges.
set slave_requests [get_pins -of_objects [get_cells {u_register_file.write_request* u_register_file.write_address*
  u_register_file.write_data* u_register_file.write_strobe* u_register_file.read_request*
  u_register_file.read_address*}] -filter "name == D"]
set_multicycle_path -hold -end 1 -from [get_clocks axi_clk] -to $slave_requests

# irq is a level on axi_clk and goes to the same interrupt controller as the
# AXI responses, so it gets their budget.
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_output_delay {*}$axi_outside -max [dict get $grade axi_output] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN CHAINS
# Outside shift the chains hold functional data. The scan ports are timed
# against clk with about a quarter of the period, so that nothing is left
# untimed.
set_input_delay {*}$core_outside -max [dict get $grade scan_port] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [dict get $grade scan_port] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# MEMORY BIST CROSSINGS
# tck is asynchronous to the core, and the BIST start and status bits are its
# only crossings. Each first synchronizer stage gets one core cycle and no
# hold check.
set core_synchronizer [get_pins u_mbist_controller.u_request_sync.stage_1*/D]
# The run request enters the core through a two-flop synchronizer.
set_max_delay [dict get $grade clk_period] -ignore_clock_latency -from [get_clocks tck] -to $core_synchronizer
set_false_path -hold -from [get_clocks tck] -to $core_synchronizer

set tap_synchronizers [get_pins {u_tap.u_done_sync.stage_1*/D u_tap.u_refused_sync.stage_1*/D}]
# Done and refused enter the TAP through two-flop synchronizers of their own.
set_max_delay [dict get $grade clk_period] -ignore_clock_latency -from [get_clocks clk] -to $tap_synchronizers
set_false_path -hold -from [get_clocks clk] -to $tap_synchronizers

set tap_status [get_pins u_tap.dr_shift*/D]
# The fail flags are held from before done rises until the request falls, and
# the TAP shifts them out only while its synchronized done is high. They get
# the same bound into the MBIST_STAT shift register, without a hold check.
set_max_delay [dict get $grade clk_period] -ignore_clock_latency -from [get_clocks clk] -to $tap_status
set_false_path -hold -from [get_clocks clk] -to $tap_status
