# Chetwynd-CRB top level, 1.1 GHz speed grade (core clock 0.908 ns)
include = ["signoff/crb_top_1100mhz.limits.toml", "signoff/crb_top.common.toml"]
design = "designs/crb_top_1100mhz.json"

# Modes, each with the core clock period of the grade in its constraints
[[mode]]
name = "func"
sdc = ["constraints/crb_top.func.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/crb_top.shift.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[mode]]
name = "mbist"
sdc = ["constraints/crb_top.mbist.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[files]
synth = "build/crb_top/synth/synth.v"
def = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.def"
gds = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.gds"

# The slice partition of the grade, hardened apart and placed eight times, with the views of its own flow
[[macro]]
name = "crb_slice"
lef = "build/crb_slice/views/crb_slice.lef"
gds = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.gds"
lib = { slow = "build/crb_slice/views/crb_slice_slow.lib", typical = "build/crb_slice/views/crb_slice_typical.lib", fast = "build/crb_slice/views/crb_slice_fast.lib" }
# The slice's run whose power each copy takes: its whole sign-off, or its sweep run with -D slice_run=...
report = "$slice_run/report.json"

[vars]
slice_run = "build/signoff/crb_slice"

# Scan links from the register port's chain segments into the slices, as this layout stitched them
[[crossing]]
scheme = "other"
from = ["scan_lockup_0_1", "scan_lockup_1_1", "scan_lockup_4_1", "scan_lockup_12_1", "scan_lockup_17_1"]
to = ["u_slice_0.scan_in", "u_slice_1.scan_in", "u_slice_4.scan_in", "u_slice_5.scan_in"]
reason = "scan only: these lockup latches end top segments whose last flops are the register port's, and feed a slice's scan input, which no flop takes while scan_en is 0. In shift every chain runs on the shift clock"
