# Chetwynd-CRB slice partition, 1.0 GHz part (core clock 1.0 ns): release 1.5's slice
include = ["signoff/crb_slice.limits.toml", "signoff/crb_slice.common.toml"]
design = "designs/crb_slice.json"

# Modes, each with the core clock period of the part in its constraints
[[mode]]
name = "func"
sdc = ["constraints/crb_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/crb_slice.shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/crb_slice.mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Release 1.5's layout of revision 2, rebuilt by its own make at its commit (make part-1000-slice)
[files]
synth = "build/part_1000/crb_slice/synth/synth.v"
def = "build/part_1000/crb_slice/orfs/results/asap7/crb_slice/base/6_final.def"
gds = "build/part_1000/crb_slice/orfs/results/asap7/crb_slice/base/6_final.gds"
