# Chetwynd-CRB slice partition, 1.1 GHz speed grade (core clock 0.908 ns)
include = ["signoff/crb_slice_1100mhz.limits.toml", "signoff/crb_slice.common.toml"]
design = "designs/crb_slice_1100mhz.json"

# Modes, each with the core clock period of the grade in its constraints
[[mode]]
name = "func"
sdc = ["constraints/crb_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/crb_slice.shift.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[mode]]
name = "mbist"
sdc = ["constraints/crb_slice.mbist.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[files]
synth = "build/crb_slice/synth/synth.v"
def = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.def"
gds = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.gds"
