# Slice partition

export DESIGN_NAME = crb_slice
export DESIGN_NICKNAME = crb_slice
export PLATFORM = asap7

# Libraries: LVT first, SLVT allowed, slow corner for synthesis
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Netlist and constraints from the project's synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/synth.v
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/crb_slice.layout.sdc
export SDC_FILE = $(LAYOUT_SDC)

# Register files
REGISTER_FILES = fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The register files' layout is merged by the integrator: the slice GDS leaves their cells empty,
# and the sign-off takes them as black boxes drawn from their abstracts.
export GDS_ALLOW_EMPTY = fakeregfile_.*

# Timing corners, register files in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_PLAN = $(LEVEL_BUILD)/floorplan/plan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/crb_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/crb_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/crb_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(PROJECT_ROOT)/flow/crb_slice/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/crb_slice/pdn_pads.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement, then the scan chains, the timing reports and the DEF
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 3
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/crb_slice/place.tcl

# Clock tree of BUFx12 cells with bounded skew, timing repaired on the built tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-root_buf BUFx12_ASAP7_75t_L -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/crb_slice/clock_sinks.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/crb_slice/cts.tcl

# Detailed route, with the nets that it leaves with violations routed again
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/crb_slice/route_repair.tcl

# Repair margins. The hold margin covers the sign-off's reading of the routed slice, 4 ps below the
# layout's after the tree, and flat timing at the top, up to 6 ps below the slice's own.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export LEVEL_BUILD PROJECT_ROOT
