{
  "top": "bharani",
  "files": ["rtl/pnt_pkg.sv", "rtl/pnt_sync2.sv", "rtl/pnt_reset_sync.sv", "rtl/pnt_clock_gate.sv", "rtl/pnt_handshake.sv", "rtl/pnt_sincos_table.sv", "rtl/pnt_input_stage.sv", "rtl/pnt_rotator.sv", "rtl/pnt_equalizer_row.sv", "rtl/pnt_slicer.sv", "rtl/pnt_phase_detector.sv", "rtl/pnt_lock_detector.sv", "rtl/pnt_map_column.sv", "rtl/pnt_error_map.sv", "rtl/pnt_loop_filter.sv", "rtl/pnt_nco.sv", "rtl/pnt_error_rotator.sv", "rtl/pnt_lms_engine.sv", "rtl/pnt_lms.sv", "rtl/pnt_datapath.sv", "rtl/pnt_sram_cap.sv", "rtl/pnt_sram_trace.sv", "rtl/pnt_sram_obuf.sv", "rtl/pnt_capture.sv", "rtl/pnt_trace.sv", "rtl/pnt_obuf_writer.sv", "rtl/pnt_obuf_reader.sv", "rtl/pnt_obuf_stream.sv", "rtl/pnt_obuf.sv", "rtl/pnt_mbist_portb.sv", "rtl/pnt_mbist.sv", "rtl/pnt_ahb_slave.sv", "rtl/pnt_regfile.sv", "rtl/pnt_irq.sv", "rtl/pnt_commit_fab.sv", "rtl/pnt_commit_sym.sv", "rtl/pnt_bridge_fab.sv", "rtl/pnt_bridge_sym.sv", "rtl/pnt_clock_control.sv", "rtl/bharani.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_sym", "period_ns": 9.5238, "target_ns": 9.5238},
    {"port": "clk_dec", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_sym_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dec_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bharani_tb",
    "files": ["tb/bharani_tb_stream.sv", "tb/bharani_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=idle",
      "+test=fallback",
      "+test=resets",
      "+test=bist",
      "+test=bus",
      "+test=backpressure",
      "+test=qam",
      "+test=gaps",
      "+test=commit_reset",
      "+test=irq_latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnt_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
