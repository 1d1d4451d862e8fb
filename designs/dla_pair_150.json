{
  "top": "dla_pair",
  "files": [
    "rtl/dla_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/mbist_engine.sv",
    "rtl/lane_control.sv",
    "rtl/fir_window.sv",
    "rtl/fir_multiply.sv",
    "rtl/fir_sum.sv",
    "rtl/shadow_set.sv",
    "rtl/dla_channel.sv",
    "rtl/dla_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dla_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sync_cell.sv",
      "rtl/sram_1p_256x48.sv",
      "rtl/clock_control.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/register_file.sv",
      "rtl/core_config.sv",
      "rtl/core_access.sv",
      "rtl/coefficient_bank.sv",
      "rtl/update_sequencer.sv",
      "rtl/output_stage.sv",
      "rtl/sine_table.sv",
      "rtl/tone_multiplier.sv",
      "rtl/tone_correlator.sv",
      "rtl/phase_extractor.sv",
      "rtl/capture_buffer.sv",
      "rtl/dla_calibration.sv",
      "rtl/status_collector.sv",
      "rtl/mbist_controller.sv",
      "rtl/revision_cell.sv",
      "rtl/tap_controller.sv",
      "rtl/dla_top.sv",
      "tb/models/sg13g2_tiehi.v",
      "tb/models/sg13g2_tielo.v",
      "tb/dla_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/tap_driver.sv",
      "tb/dla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=partial",
      "+test=delay_update",
      "+test=latency",
      "+test=link_errors",
      "+test=resets",
      "+test=registers",
      "+test=calibration",
      "+test=bist",
      "+test=bist_faults +sram_fault=pair0.channel1.cell0.11.90-pair0.channel0.reada1.3-pair0.channel1.reada0.13-pair3.channel0.readb1.4-pair1.channel1.readb0.9-pair2.channel0.cell1.0.255-coefficient_bank.macro1.cell0.40.129-buffer.macro0.reada1.23-buffer.macro1.couple.47.254.255-pair3.channel1.couple.15.0.128-pair1.channel0.coupleb.7.254.255",
      "+test=drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dla_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dla_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
