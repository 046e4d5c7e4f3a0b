[options]
mode prove
depth 4
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top crb_searcher crb_pkg.sv crb_clock_gate.sv crb_fourth_power.sv crb_fft_twiddle.sv crb_fft_stage.sv crb_fft.sv crb_bin_accum.sv crb_searcher.sv reseed_count_check.sv
prep -flatten -top crb_searcher

# Leave reseed_post free, so that the proof covers every sequence of reseeds, and make the outputs
# internal, so that only the count and its checker are left to prove
cutpoint crb_searcher/w:reseed_post
delete -port crb_searcher/o:*
opt_clean

[files]
src/crb_pkg.sv
src/crb_clock_gate.sv
src/crb_fourth_power.sv
src/crb_fft_twiddle.sv
src/crb_fft_stage.sv
src/crb_fft.sv
src/crb_bin_accum.sv
src/crb_searcher.sv
src/reseed_count_check.sv
