# Chetwynd-CRB slice partition, 1.0 GHz part: the bench at the 1.0 ns core clock (its layouts are release 1.5's)
include = ["signoff/crb_slice.limits.toml", "signoff/crb_slice.common.toml"]
design = "designs/crb_slice.json"

[files]
synth = "build/crb_slice/synth/synth.v"
def = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.def"
gds = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.gds"
