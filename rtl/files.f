rtl/oeq_reset_sync.sv
rtl/oeq_sync.sv
rtl/oeq_clock_gate.sv
rtl/oeq_clock_test_mux.sv
rtl/oeq_clock_mux.sv
rtl/oeq_ref_buffer.sv
rtl/oeq_coef_store.sv
rtl/oeq_cap_buffer.sv
rtl/oeq_ref_tap.sv
rtl/oeq_obs_align.sv
rtl/oeq_fir_csa_tree.sv
rtl/oeq_fir_adder.sv
rtl/oeq_fir_phase.sv
rtl/oeq_fir.sv
rtl/oeq_lms.sv
rtl/oeq_async_fifo.sv
rtl/oeq_link_reset.sv
rtl/oeq_packet_decoder.sv
rtl/oeq_packet_executor.sv
rtl/oeq_capture.sv
rtl/oeq_rate_ctrl.sv
rtl/merganser_oeq.sv
