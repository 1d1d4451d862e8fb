rtl/dla_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_2p_256x16.sv
rtl/mbist_engine.sv
rtl/lane_control.sv
rtl/fir_window.sv
rtl/fir_multiply.sv
rtl/fir_sum.sv
rtl/shadow_set.sv
rtl/dla_channel.sv
rtl/dla_pair.sv
rtl/clock_mux.sv
rtl/sync_cell.sv
rtl/sram_1p_256x48.sv
rtl/clock_control.sv
rtl/axi_lite_slave.sv
rtl/register_file.sv
rtl/core_config.sv
rtl/core_access.sv
rtl/coefficient_bank.sv
rtl/update_sequencer.sv
rtl/output_stage.sv
rtl/sine_table.sv
rtl/tone_multiplier.sv
rtl/tone_correlator.sv
rtl/phase_extractor.sv
rtl/capture_buffer.sv
rtl/dla_calibration.sv
rtl/status_collector.sv
rtl/mbist_controller.sv
rtl/tap_controller.sv
rtl/dla_top.sv
tb/dla_tb_pkg.sv
tb/axi_lite_master.sv
tb/tap_driver.sv
tb/dla_tb.sv
