# ARGUMENTS
lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out

# LIBRARIES
# Slow corner only. The standard cells come first, since the first library
# sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# SETTINGS
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
set boxes {}
foreach box $blackboxes {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $sources
read_sdc -read_dir /opt/signoff $sdc

# The hand-placed clock gates and test clock muxes stay as written, so that
# the flow finds them by name and no buffer is put between them.
set_dont_touch [get_cells -hierarchical *.u_cell*]

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt

# CELL COUNT
# A flop is gated when its clock pin is reached from the output of a clock
# gate through buffers and inverters only.
proc driver_cell {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return [get_cells -of_objects $other]
    }
    return {}
}

proc behind_gate {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set cell [driver_cell $pin]
        if {$cell eq ""} {
            return 0
        }
        set kind [get_property $cell ref_name]
        if {$kind eq "sg13g2_slgcp_1"} {
            return 1
        }
        if {![string match sg13g2_buf_* $kind] && ![string match sg13g2_inv_* $kind]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return 0
}

set flops 0
set gated 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $clock_pin] ref_name]]} {
        continue
    }
    incr flops
    incr gated [behind_gate $clock_pin]
}
set cells [llength [get_cells *]]
set gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]
set macros [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]

set report [open $out/counts.rpt w]
puts $report [format "%-16s %8d" cells $cells]
puts $report [format "%-16s %8d" flops $flops]
puts $report [format "%-16s %8d" gated_flops $gated]
puts $report [format "%-16s %8.1f" gated_percent $share]
puts $report [format "%-16s %8d" clock_gates $gates]
puts $report [format "%-16s %8d" macros $macros]
close $report
