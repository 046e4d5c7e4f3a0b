rtl/crb_pkg.sv
rtl/crb_clock_gate.sv
rtl/crb_sincos_rom.sv
rtl/crb_derotator.sv
rtl/crb_phase_detector.sv
rtl/crb_lock_detector.sv
rtl/crb_loop_filter.sv
rtl/crb_costas_loop.sv
rtl/crb_seed_table.sv
rtl/crb_slice_cfg.sv
rtl/crb_slice_bist.sv
rtl/crb_ctx_mem.sv
rtl/crb_blk_mem.sv
rtl/crb_fourth_power.sv
rtl/crb_fft_twiddle.sv
rtl/crb_fft_stage.sv
rtl/crb_fft.sv
rtl/crb_bin_accum.sv
rtl/crb_searcher.sv
rtl/crb_slice.sv
