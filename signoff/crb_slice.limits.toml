# Chetwynd-CRB slice partition: the specification's limits.
# Placed eight times at the top. Port budgets of the partition follow the
# top's floorplan and are kept in the implementation's own file.
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000

[limits]
ir_drop_pct = 0.8              # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_32x46 = 1.2, fakeregfile_128x64 = 2.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline: the placed, scan-inserted slice of the frozen RTL (5,479 um2 of
# cells, scan flops, taps and register files after global placement) at 54%
# utilization, with 1.08 um core margins and the site and track grid
[[goal]]
figure = "die_area_um2"
max = 10650
