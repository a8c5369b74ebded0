rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/rf_64x64.sv
rtl/rf_32x46.sv
rtl/lane_rx.sv
rtl/elastic_buffer.sv
rtl/deskew.sv
rtl/core_ctrl.sv
rtl/golay_corr.sv
rtl/combiner.sv
rtl/history.sv
rtl/peak.sv
rtl/interp_divider.sv
rtl/cordic_phase.sv
rtl/tracker.sv
rtl/report.sv
rtl/core_pipe.sv
rtl/core_csr.sv
rtl/ahb_regs.sv
rtl/tumen_btp.sv
