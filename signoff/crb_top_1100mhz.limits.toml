# Chetwynd-CRB top level, 1.1 GHz speed grade: the specification's limits
# with the core clock at 0.908 ns, the nearest period below 1.1 GHz whose
# half period is a whole picosecond.
kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000, slices not counted

[limits]
ir_drop_pct = 2.2              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.908
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# channelizer lanes, north edge
[[timing.port]]
name = "lane_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# demapper lanes, south edge
[[timing.port]]
name = "lane_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register port, west edge, on reg_clk
[[timing.port]]
name = "reg_req"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_write"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload: eight lanes, one symbol a cycle each at 0.908 ns
# (8 x 1,101 MS/s = 8,811)
[[goal]]
figure = "bench_bank_msps"
min = 8800

# fixed latency, lane input port to lane output port
[[goal]]
figure = "bench_port_latency_cycles"
max = 16

# one march over all 32 macros
[[goal]]
figure = "bench_march_cycles"
max = 5000

# outline: at most 5% over the 1.0 GHz top's goal of 109,700 um2, for
# slices that grow within their own 5%
[[goal]]
figure = "die_area_um2"
max = 115180
