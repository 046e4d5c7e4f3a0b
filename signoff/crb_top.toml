# Chetwynd-CRB top level, 1.0 GHz part: the bench at the 1.0 ns core clock (its layouts are release 1.5's)
include = ["signoff/crb_top.limits.toml", "signoff/crb_top.common.toml"]
design = "designs/crb_top.json"

# Modes, each with the core clock period of the part in its constraints
[[mode]]
name = "func"
sdc = ["constraints/crb_top.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/crb_top.shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/crb_top.mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }


[files]
synth = "build/crb_top/synth/synth.v"
def = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.def"
gds = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.gds"

# The slice partition, hardened apart and placed eight times, with the views of its own flow
[[macro]]
name = "crb_slice"
lef = "build/crb_slice/views/crb_slice.lef"
gds = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.gds"
lib = { slow = "build/crb_slice/views/crb_slice_slow.lib", typical = "build/crb_slice/views/crb_slice_typical.lib", fast = "build/crb_slice/views/crb_slice_fast.lib" }
