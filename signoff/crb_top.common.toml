# Chetwynd-CRB top level: macros, crossings, test and timing settings shared by its configurations

# Register files inside the slices
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched through the slices into 24 chains after placement, so the RTL ties the scan outputs and the slices' scan inputs low, and the stitched slice scan inputs are held at that value in the functional comparison"

# Register port crossing: the request and the acknowledge through two-flop synchronizers, and the
# access and its read data held until the far side has seen them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_reg_core.cross_ack"]
reason = "the crossing request into the core and its acknowledge back, each through a two-flop synchronizer of the far domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_addr", "u_reg_port.cross_wdata", "u_reg_port.cross_write"]
to = ["u_reg_core.access_addr", "u_reg_core.access_wdata", "u_reg_core.access_write"]
reason = "address, data and write flag are held from before the request rises until its acknowledge has come back, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.cross_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data are held from before the acknowledge rises until the request falls, and the register port takes them only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "the register port reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_reg_port.core_running"]
reason = "the core reset clears the register port's catch flop at once, so that a pulse shorter than a reg_clk cycle is still seen; only the two-flop synchronizer u_reg_port.u_core_sync reads that flop, and every other flop of the port takes the core reset from the synchronizer's output at one reg_clk edge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at every step of a chain between clock trees and around each slice chain, so that a shift never races the next tree's edge"

# In scan shift the lanes keep their budgets, and the register port its share of the period, on the shift clock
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
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports, a fifth of the clock period of each mode outside
[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_en is free in the shift mode, where it selects shift or capture, with the scan ports' budget
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock, resets and test pins on the west edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Activity for power and IR: the workload by default, the sweep run with -D activity=test=sweep
[vars]
activity = "test=workload"

[power]
workload = "$activity"
