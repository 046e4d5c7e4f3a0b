# Chetwynd-CRB top level, revision 2: a metal-only change on the release 1.4 base
include = ["signoff/crb_top.limits.toml", "signoff/crb_top.common.toml"]
design = "build/eco/designs/crb_top.json"

[files]
synth = "build/eco/crb_top/synth/synth.v"
def = "build/eco/crb_top/orfs/results/asap7/crb_top/eco/6_final.def"
gds = "build/eco/crb_top/orfs/results/asap7/crb_top/eco/6_final.gds"

# The slice of revision 2: the base's abstract, the ECO's layout and timing views
[[macro]]
name = "crb_slice"
lef = "build/crb_slice/views/crb_slice.lef"
gds = "build/eco/crb_slice/orfs/results/asap7/crb_slice/eco/6_final.gds"
lib = { slow = "build/eco/crb_slice/views/crb_slice_slow.lib", typical = "build/eco/crb_slice/views/crb_slice_typical.lib", fast = "build/eco/crb_slice/views/crb_slice_fast.lib" }

# Revision 2 keeps the base's cells, places, clock tree, pins and outline, and changes only metal
[frozen]
start = "build/crb_top/orfs/results/asap7/crb_top/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's own nets and no other: the nets of ID bits 8 and 9. The other two nets of the ECO, each on
# the output of a tie cell that no longer drives a bit, carry no wire before or after it.
[[goal]]
figure = "nets_rerouted"
min = 2
max = 2
