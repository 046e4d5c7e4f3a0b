# Chetwynd-CRB slice partition, 1.1 GHz speed grade: the specification's
# limits with the core clock at 0.908 ns, the nearest period below 1.1 GHz
# whose half period is a whole picosecond. Placed eight times at the top.
# Port budgets of the partition follow the top's floorplan and are kept in
# the implementation's own file.
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000

[limits]
ir_drop_pct = 0.8              # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# register-file power at 0.908 ns: 1.2 and 2.5 mW at 1.0 GHz, scaled with the
# clock and rounded up
[power]
macro_mw = { fakeregfile_32x46 = 1.33, fakeregfile_128x64 = 2.76 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.908
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# outline: at most 5% over the 1.0 GHz slice's goal of 10,650 um2, for
# sizing and register stages at the same 54% utilization
[[goal]]
figure = "die_area_um2"
max = 11180
