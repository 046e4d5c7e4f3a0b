# Top level

export DESIGN_NAME = crb_top
export DESIGN_NICKNAME = crb_top
export PLATFORM = asap7

# Libraries: LVT first, SLVT allowed, slow corner for synthesis
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Netlist and constraints from the project's synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/crb_top.flow.sdc
export LEVEL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/crb_top.shift.sdc

# The slice, from its own views
SLICE_VIEWS = $(LEVEL_BUILD)/../crb_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/crb_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/crb_slice_slow.lib
export GDS_ALLOW_EMPTY = crb_slice|fake.*

# Timing corners, each with its own view of the slice
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/crb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/crb_slice_fast.lib

# Floorplan
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_PLAN = $(LEVEL_BUILD)/floorplan/plan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/crb_top/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/crb_top/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/crb_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/crb_top/slices.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_ROOT)/flow/crb_top/pdn.tcl

# Routing layers, signals up to M7 and the supply straps above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/crb_top/fastroute.tcl

# Scan: 24 chains, each through one chain of a slice
export SCAN_CHAINS = 24
export SCAN_BLOCK_MASTER = crb_slice
export SCAN_BLOCK_CHAINS = 3

# Placement, then the stitch, the timing reports and the DEF
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/crb_top/place.tcl

# Clock tree: trunk and column taps by script, the tree builder below the taps, then repair
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/crb_top/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/crb_top/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
# The register port's read from the core's address register to its read data register came out
# 33 ps worse on the routes than on the tree's placement estimates, with the hold buffers of the
# global route stage, so the repair on the tree keeps 40 ps of setup in hand.
export SETUP_SLACK_MARGIN = 40

# Global route, with its own repairs (hold alone) and routed again in full after them
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/crb_top/global_route.tcl

# Detailed route, then the hold misses left on the routes padded and their nets routed again, with
# the same margin (the flow clears HOLD_SLACK_MARGIN in that step)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/crb_top/route_repair.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Routing and sign-off views
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/crb_top/final.tcl
export SKIP_REPORT_METRICS = 1
export LEVEL_BUILD PROJECT_ROOT
