# Chetwynd-CRB slice partition, revision 2: a metal-only change on the release 1.4 base
include = ["signoff/crb_slice.limits.toml", "signoff/crb_slice.common.toml"]
design = "build/eco/designs/crb_slice.json"

[files]
synth = "build/eco/crb_slice/synth/synth.v"
def = "build/eco/crb_slice/orfs/results/asap7/crb_slice/eco/6_final.def"
gds = "build/eco/crb_slice/orfs/results/asap7/crb_slice/eco/6_final.gds"

# Revision 2 keeps the base's cells, places, clock tree, pins and outline, and changes only metal
[frozen]
start = "build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.def"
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

# The ECO's own nets and no other: the enable and the two count nets that the spares tap, the two new enables, the group's tie-low net and the old hold enable, which keeps its driver alone
[[goal]]
figure = "nets_rerouted"
min = 7
max = 7
