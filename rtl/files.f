rtl/pnt_pkg.sv
rtl/pnt_sync2.sv
rtl/pnt_reset_sync.sv
rtl/pnt_clock_gate.sv
rtl/pnt_handshake.sv
rtl/pnt_sincos_table.sv
rtl/pnt_input_stage.sv
rtl/pnt_rotator.sv
rtl/pnt_equalizer_row.sv
rtl/pnt_slicer.sv
rtl/pnt_phase_detector.sv
rtl/pnt_lock_detector.sv
rtl/pnt_map_column.sv
rtl/pnt_error_map.sv
rtl/pnt_loop_filter.sv
rtl/pnt_nco.sv
rtl/pnt_error_rotator.sv
rtl/pnt_lms_engine.sv
rtl/pnt_lms.sv
rtl/pnt_datapath.sv
rtl/pnt_sram_cap.sv
rtl/pnt_sram_trace.sv
rtl/pnt_sram_obuf.sv
rtl/pnt_capture.sv
rtl/pnt_trace.sv
rtl/pnt_obuf_writer.sv
rtl/pnt_obuf_reader.sv
rtl/pnt_obuf_stream.sv
rtl/pnt_obuf.sv
rtl/pnt_mbist_portb.sv
rtl/pnt_mbist.sv
rtl/pnt_ahb_slave.sv
rtl/pnt_regfile.sv
rtl/pnt_irq.sv
rtl/pnt_commit_fab.sv
rtl/pnt_commit_sym.sv
rtl/pnt_bridge_fab.sv
rtl/pnt_bridge_sym.sv
rtl/pnt_clock_control.sv
rtl/bharani.sv
