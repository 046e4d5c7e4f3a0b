rtl/crb_fourth_power.sv
rtl/crb_fft_twiddle.sv
rtl/crb_fft_stage.sv
rtl/crb_fft.sv
rtl/crb_bin_accum.sv
rtl/crb_searcher.sv
