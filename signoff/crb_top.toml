# Chetwynd-CRB top level
include = "signoff/crb_top.limits.toml"
design = "designs/crb_top.json"

[files]
synth = "build/crb_top/synth/synth.v"
def = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.def"
gds = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/crb_top.mbist.sdc"]

# Register files inside the slices
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties the scan outputs low"

# In scan shift the lanes and the register port keep their budgets, on the shift clock
[[timing.port]]
name = "lane_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane_out_*"
modes = ["shift"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock, resets and test pins on the west edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The slice partition, hardened apart and placed eight times, with the views of its own flow
[[macro]]
name = "crb_slice"
lef = "build/crb_slice/views/crb_slice.lef"
gds = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.gds"
lib = { slow = "build/crb_slice/views/crb_slice_slow.lib", typical = "build/crb_slice/views/crb_slice_typical.lib", fast = "build/crb_slice/views/crb_slice_fast.lib" }
