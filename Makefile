# Chetwynd-CRB build

PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export FLOW_HOME PLATFORM_DIR

# Core clock period in ps of the speed grade being built, read by every constraint file: 908 for the
# 1.1 GHz grade, 1000 for the 1.0 GHz part
CORE_PERIOD_PS ?= 908
export CORE_PERIOD_PS

include tools/tools.mk

.PHONY: all synth-slice synth-top floorplan-slice place-slice cts-slice route-slice gds-slice views-slice \
	signoff-slice chain-map-slice shift-slice clock-report-slice picture-slice floorplan-top place-top \
	equivalence-slice check-floorplan check-floorplan-cases early early-slice early-top ci-flow clean FORCE
FORCE:

all: place-slice gds-slice views-slice place-top early

# Sources, from the lists that the RTL keeps
SLICE_RTL = $(shell cat rtl/crb_slice.f)
TOP_RTL = $(SLICE_RTL) $(shell cat rtl/crb_top.f)

# Libraries and views of the kit
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
REGISTER_FILES = fakeregfile_32x46 fakeregfile_128x64
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))
SLOW_LIBS = $(call corner_libs,SS) $(foreach macro,$(REGISTER_FILES),$(LIB_DIR)/$(macro).lib)
FAST_LIBS = $(call corner_libs,FF) $(foreach macro,$(REGISTER_FILES),$(LIB_DIR)/$(macro).lib)
TYPICAL_LIBS = $(call corner_libs,TT) $(foreach macro,$(REGISTER_FILES),$(LIB_DIR)/$(macro).lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that no stage may use: the platform's congested ones, and DFFHQx4, which has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Content stamps: $(call stamp,FILES,TEXT) rewrites the target only when the content changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Layout flow of one level: $(call orfs,LEVEL,TARGETS[,THREADS]), on 4 threads unless told
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) LEVEL_BUILD=$(BUILD)/$(1) \
	WORK_HOME=$(BUILD)/$(1)/orfs FLOW_VARIANT=base NUM_CORES=$(or $(3),4) \
	DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_TOOL) $(2)
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Fail where the layout read a constraint that names nothing: $(call check_unmatched,LEVEL)
define check_unmatched
	@echo "Checking the constraints of $(1) as the layout read them"
	@if grep -E '$(UNMATCHED_MESSAGES)' $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/1_synth.log; then \
		echo "A constraint of $(1) names nothing"; exit 1; fi
endef

# Start the layout flow from the project's netlist and constraints: $(call orfs_start,LEVEL,SDC)
define orfs_start
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD)/$(1)/synth/synth.v $(call orfs_results,$(1))/1_2_yosys.v
	cp $(2) $(call orfs_results,$(1))/1_2_yosys.sdc
endef

SLICE = $(BUILD)/crb_slice
TOP = $(BUILD)/crb_top
SLICE_RESULTS = $(call orfs_results,crb_slice)
TOP_RESULTS = $(call orfs_results,crb_top)

# Where the own checks of the routed levels write, and the slice's timing views that the top's read;
# the ECO's checks point them at revision 2
SLICE_REPORTS ?= $(SLICE)
TOP_REPORTS ?= $(TOP)
SLICE_TIMING_VIEWS ?= $(SLICE)/views

# Slice synthesis
SLICE_SDC = $(wildcard constraints/crb_slice.*.sdc)
SLICE_SYNTH_WORDS = $(SLICE_RTL) reset=rst_n

$(SLICE)/synth.inputs: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SLICE_SYNTH_WORDS) period=$(CORE_PERIOD_PS))

$(SLICE)/synth/synth.v: $(SLICE)/synth.inputs
	@echo "Synthesizing crb_slice"
	rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	$(call synthesize,crb_slice,$(SLICE)/synth,constraints/crb_slice.func.sdc,$(SLICE_SYNTH_WORDS))
	$(PYTHON) scripts/cell_report.py $@ --top crb_slice --paths $(SLICE)/synth/paths.rpt \
		| tee $(SLICE)/synth/summary.txt

synth-slice: $(SLICE)/synth/synth.v

# Top synthesis, with the slices as black boxes
TOP_SDC = $(wildcard constraints/crb_top.*.sdc)
TOP_SYNTH_WORDS = $(TOP_RTL) box=crb_slice reset=rst_n reset=reg_rst_n

$(TOP)/synth.inputs: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_SYNTH_WORDS) period=$(CORE_PERIOD_PS))

$(TOP)/synth/synth.v: $(TOP)/synth.inputs
	@echo "Synthesizing crb_top"
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call synthesize,crb_top,$(TOP)/synth,constraints/crb_top.func.sdc,$(TOP_SYNTH_WORDS))
	$(PYTHON) scripts/cell_report.py $@ --top crb_top --paths $(TOP)/synth/paths.rpt \
		| tee $(TOP)/synth/summary.txt

synth-top: $(TOP)/synth/synth.v

# Slice floorplan, pins, macros and grid
SLICE_FLOORPLAN_FILES = $(SLICE)/synth/synth.v $(SLICE_SDC) scripts/floorplan.py \
	flow/crb_slice/config.mk flow/crb_slice/pins.tcl flow/crb_slice/floorplan.tcl flow/scan_swap.tcl \
	flow/crb_slice/macros.tcl flow/crb_slice/pdn.tcl flow/crb_slice/pdn_pads.tcl flow/common/dont_use.tcl

$(SLICE)/floorplan.inputs: FORCE $(SLICE)/synth/synth.v
	$(call stamp,$(SLICE_FLOORPLAN_FILES),$(DONT_USE) period=$(CORE_PERIOD_PS))

$(SLICE)/floorplan.done: $(SLICE)/floorplan.inputs
	@echo "Floorplanning crb_slice"
	$(PYTHON) scripts/floorplan.py slice --netlist $(SLICE)/synth/synth.v \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --out $(SLICE)/floorplan
	$(call orfs_start,crb_slice,constraints/crb_slice.layout.sdc)
	$(call orfs,crb_slice,do-1_synth do-floorplan,8)
	$(call check_unmatched,crb_slice)
	touch $@

floorplan-slice: $(SLICE)/floorplan.done

# Slice global placement and scan stitching, with its reports, DEF and netlist
# A new floorplan clears the later results, so a stage also runs again where its result is missing.
$(SLICE)/place.inputs: FORCE $(SLICE)/floorplan.done
	@test -f $(SLICE_RESULTS)/3_3_place_gp.odb || rm -f $@
	$(call stamp,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc \
		flow/crb_slice/config.mk flow/crb_slice/place.tcl flow/common/spare_cells.tcl \
		flow/scan_stitch.tcl flow/common/placed_reports.tcl,)

$(SLICE)/place.done: $(SLICE)/place.inputs
	@echo "Placing crb_slice"
	rm -rf $(SLICE)/placed
	$(call orfs,crb_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,8)
	$(PYTHON) scripts/placed_summary.py $(SLICE)/placed | tee $(SLICE)/placed/summary.txt
	touch $@

place-slice: $(SLICE)/place.done


# Slice legalization, clock tree and timing repair on the tree
$(SLICE)/cts.inputs: FORCE $(SLICE)/place.done
	@test -f $(SLICE_RESULTS)/4_cts.odb || rm -f $@
	$(call stamp,$(SLICE_RESULTS)/3_3_place_gp.odb flow/crb_slice/config.mk \
		flow/crb_slice/clock_sinks.tcl flow/crb_slice/cts.tcl flow/scan_reorder.tcl flow/common/spare_clocks.tcl,)

$(SLICE)/cts.done: $(SLICE)/cts.inputs
	@echo "Building the clock tree of crb_slice"
	$(call orfs,crb_slice,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts,8)
	touch $@

cts-slice: $(SLICE)/cts.done

# Slice routing, fill and final reports, with the DEF for the sign-off
$(SLICE)/route.inputs: FORCE $(SLICE)/cts.done
	@test -f $(SLICE_RESULTS)/6_final.odb || rm -f $@
	$(call stamp,$(SLICE_RESULTS)/4_cts.odb flow/crb_slice/config.mk flow/crb_slice/route_repair.tcl,)

$(SLICE)/route.done: $(SLICE)/route.inputs
	@echo "Routing crb_slice"
	$(call orfs,crb_slice,do-route do-finish,8)
	touch $@

route-slice: $(SLICE)/route.done

$(SLICE)/gds.done: $(SLICE)/route.done
	@echo "Streaming crb_slice"
	$(call orfs,crb_slice,do-gds,8)
	touch $@

gds-slice: $(SLICE)/gds.done

# Slice scan chains, traced and shifted in the routed netlist, reordered on the clock tree and
# padded for hold
chain-map-slice: $(SLICE)/route.done
	$(PYTHON) scripts/chain_map.py $(SLICE_RESULTS)/6_final.v --top crb_slice

shift-slice: $(SLICE)/route.done
	$(PYTHON) scripts/shift_sim.py $(SLICE_RESULTS)/6_final.v --top crb_slice --out $(SLICE_REPORTS)/shift

# Clock tree reports of the routed slice, one mode and corner a session:
# $(call slice_clock_report,MODE,CORNER,LIBS). Every pin of the tree is held to the one slew target
# that the constraints set (set_max_transition -clock_path), and to the Liberty's limits.
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typical = $(TYPICAL_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
CLOCK_MODES = func shift mbist
CLOCK_CORNERS = slow typical fast
clock_slew_target = $(shell sed -n 's/^set_max_transition -clock_path \([0-9.]*\) .*/\1/p' constraints/$(1).common.sdc)
slice_clock_report = CLOCK_CORNER=$(2) CLOCK_LIBS="$(3)" CLOCK_DB=$(SLICE_RESULTS)/6_final.odb \
	CLOCK_SPEF=$(SLICE_RESULTS)/6_final.spef CLOCK_SDC=constraints/crb_slice.$(1).sdc \
	CLOCK_SLEW_LIMIT=$(or $(CLOCK_SLEW_LIMIT),$(call clock_slew_target,crb_slice)) \
	CLOCK_OUT=$(SLICE_REPORTS)/clock/$(1)_$(2).rpt $(call layout_script,scripts/clock_report.tcl,$(SLICE_REPORTS)/clock/$(1)_$(2).log)

clock-report-slice: $(SLICE)/route.done
	@mkdir -p $(SLICE_REPORTS)/clock
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		case $$corner in slow) libs='$(SLOW_LIBS)';; typical) libs='$(TYPICAL_LIBS)';; fast) libs='$(FAST_LIBS)';; esac; \
		( $(call slice_clock_report,$${mode},$${corner},$$libs) ) || status=1; \
		echo "== $$mode $$corner"; tail -5 $(SLICE_REPORTS)/clock/$${mode}_$${corner}.rpt; done; done; exit $$status

# Slice views for the top from the routed slice, one corner a session: $(call slice_view,CORNER,LIBS)
slice_view = VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_DESIGN=crb_slice VIEW_OUT=$(SLICE)/views TIMING_VIEW=1 \
	VIEW_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_CLOCK_TREE=1 \
	VIEW_SDC=constraints/crb_slice.func.sdc \
	$(call layout_script,flow/common/write_views.tcl,$(SLICE)/views/$(1).log)

# The views are written again only when the routed slice or their scripts change in content
$(SLICE)/views.inputs: FORCE $(SLICE)/route.done
	$(call stamp,$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef flow/common/write_views.tcl \
		scripts/open_bands.py constraints/crb_slice.func.sdc $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),period=$(CORE_PERIOD_PS))

$(SLICE)/views.done: $(SLICE)/views.inputs
	@echo "Writing the views of crb_slice"
	mkdir -p $(SLICE)/views
	$(call slice_view,slow,$(SLOW_LIBS))
	$(call slice_view,typical,$(TYPICAL_LIBS))
	$(call slice_view,fast,$(FAST_LIBS))
	$(PYTHON) scripts/open_bands.py $(SLICE)/views/crb_slice.lef $(SLICE)/floorplan/plan.tcl
	touch $@

views-slice: $(SLICE)/views.done

# Worst setup path of each unit at the slow corner, at placement with ideal clocks or, with
# UNIT_STAGE=4_cts or 6_final, on the built tree (the routed stage with its parasitics)
UNIT_STAGE ?= 3_3_place_gp
unit_paths = UNIT_LIBS='$(SLOW_LIBS) $(2)' UNIT_DB=$(call orfs_results,$(1))/$(UNIT_STAGE).odb \
	UNIT_SDC=constraints/$(1).func.sdc UNIT_OUT=$(BUILD)/$(1)/units_$(UNIT_STAGE).rpt \
	$(if $(filter 3_%,$(UNIT_STAGE)),,UNIT_CLOCK_TREE=1) \
	$(if $(filter 6_final,$(UNIT_STAGE)),UNIT_SPEF=$(call orfs_results,$(1))/6_final.spef) \
	$(call layout_script,scripts/unit_paths.tcl,$(BUILD)/$(1)/units_$(UNIT_STAGE).log) && \
	head -25 $(BUILD)/$(1)/units_$(UNIT_STAGE).rpt

.PHONY: unit-paths-slice unit-paths-top
unit-paths-slice:
	$(call unit_paths,crb_slice)

unit-paths-top:
	$(call unit_paths,crb_top,$(SLICE_TIMING_VIEWS)/crb_slice_slow.lib)

# Whole sign-off of the routed slice
# Extra arguments of the whole runs, such as --release or --record
SIGNOFF_ARGS ?=

# Sign-off configuration of each level: the 1.1 GHz grade's, unless the build names the 1.0 GHz part's
SLICE_CONFIG ?= signoff/crb_slice_1100mhz.toml
TOP_CONFIG ?= signoff/crb_top_1100mhz.toml

signoff-slice: $(SLICE)/gds.done
	signoff run $(SLICE_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/crb_slice

# Picture of the routed slice for the documents, drawn by OpenROAD from the DEF
doc/images/crb_slice.png: $(SLICE)/route.done flow/common/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)' \
		PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_WIDTH=800 PICTURE_OUT=$@ \
		openroad -threads 4 -no_splash -exit flow/common/layout_picture.tcl > $(SLICE)/picture.log 2>&1 \
		|| { tail -20 $(SLICE)/picture.log; exit 1; }

picture-slice: doc/images/crb_slice.png

# Top floorplan, with the slices placed as blocks
TOP_FLOORPLAN_FILES = $(TOP)/synth/synth.v $(TOP_SDC) scripts/floorplan.py $(SLICE)/views/crb_slice.lef \
	$(SLICE)/views/crb_slice_slow.lib $(SLICE)/views/crb_slice_fast.lib \
	flow/crb_top/config.mk flow/crb_top/pins.tcl flow/crb_top/slices.tcl flow/crb_top/pdn.tcl \
	flow/crb_top/floorplan.tcl flow/crb_top/fastroute.tcl flow/scan_swap.tcl flow/common/dont_use.tcl flow/crb_top/pre_floorplan.tcl \
	tools/top_layout.tcl

$(TOP)/floorplan.inputs: FORCE $(TOP)/synth/synth.v $(SLICE)/views.done
	$(call stamp,$(TOP_FLOORPLAN_FILES),$(DONT_USE) period=$(CORE_PERIOD_PS))

$(TOP)/floorplan.done: $(TOP)/floorplan.inputs
	@echo "Floorplanning crb_top"
	$(PYTHON) scripts/floorplan.py top --netlist $(TOP)/synth/synth.v \
		--lef $(SLICE)/views/crb_slice.lef --out $(TOP)/floorplan
	$(call orfs_start,crb_top,constraints/crb_top.flow.sdc)
	$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) do-1_synth do-floorplan)
	$(call check_unmatched,crb_top)
	touch $@

floorplan-top: $(TOP)/floorplan.done

# Top global placement
$(TOP)/place.inputs: FORCE $(TOP)/floorplan.done
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc flow/crb_top/config.mk flow/crb_top/place.tcl \
		flow/common/spare_cells.tcl flow/scan_stitch.tcl flow/common/placed_reports.tcl,)

$(TOP)/place.done: $(TOP)/place.inputs $(TOP)/floorplan.done
	@echo "Placing crb_top"
	rm -rf $(TOP)/placed
	$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(PYTHON) scripts/placed_summary.py $(TOP)/placed | tee $(TOP)/placed/summary.txt
	touch $@

place-top: $(TOP)/place.done

.PHONY: signoff four-state cts-top grt-top route-top gds-top clock-report-top flat-timing chain-map-top shift-top \
	picture-top signoff-top-timing signoff-top

# Top clock tree: the trunk and column taps by script, the tree builder below them, then repair
$(TOP)/cts.inputs: FORCE $(TOP)/place.done
	$(call stamp,$(TOP_RESULTS)/3_3_place_gp.odb flow/crb_top/config.mk flow/crb_top/clock_tree.tcl \
		flow/crb_top/cts_repair.tcl flow/crb_top/shift_hold.tcl $(TOP_SDC) flow/common/spare_clocks.tcl,)

$(TOP)/cts.done: $(TOP)/cts.inputs $(TOP)/place.done
	@echo "Building the clock tree of crb_top"
	$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts,6)
	touch $@

cts-top: $(TOP)/cts.done

# Top global route, judged on its overflow before the detailed route starts. Edges short of real
# tracks fail it; a few edges over the adjusted capacity whose tracks are free are reported.
$(TOP)/grt.inputs: FORCE $(TOP)/cts.done
	@test -f $(TOP_RESULTS)/5_1_grt.odb || rm -f $@
	$(call stamp,$(TOP_RESULTS)/4_cts.odb flow/crb_top/config.mk flow/crb_top/global_route.tcl \
		flow/crb_top/shift_hold.tcl,)

$(TOP)/grt.done: $(TOP)/grt.inputs
	@echo "Routing crb_top globally"
	$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) do-5_1_grt)
	@sed -n '/^Global route: full route/,$$p' $(BUILD)/crb_top/orfs/logs/asap7/crb_top/base/5_1_grt.log \
		| grep -E 'GRT-|worst slack' || true
	@if sed -n '/^Global route: full route/,$$p' $(BUILD)/crb_top/orfs/logs/asap7/crb_top/base/5_1_grt.log \
		| grep -E 'GRT-0116|GRT-9010' | grep -v 'all have free tracks'; then \
		echo "Global route of crb_top overflows"; exit 1; fi
	touch $@

grt-top: $(TOP)/grt.done

# Top detailed route, fill and final views: DEF, netlist and parasitics for the sign-off
# A clock driver ECO on the routed database follows: every buffer that drives a clock pin whose slew
# at the slow corner lies within CLOCK_ECO_MARGIN_PS of the clock slew target steps up in drive. Its
# nets alone are routed again, with every other wire held, and the final files are written again
# from the patched database. Where no pin is that near, the routed database stays as it is.
CLOCK_ECO_MARGIN_PS ?= 3
TOP_CLOCK_ECO = $(TOP)/clock_eco
clock_eco_layer = $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= *//p' $(PLATFORM_DIR)/config.mk)
clock_eco_bound = $(shell awk 'BEGIN { print $(call clock_slew_target,crb_top) - $(CLOCK_ECO_MARGIN_PS) }')
CLOCK_ECO_FILES = flow/crb_top/clock_eco.tcl eco/eco_route.tcl scripts/eco_splice.py scripts/def_nets.py \
	scripts/wiring_check.py eco/eco_database.tcl constraints/crb_top.func.sdc constraints/crb_top.common.sdc

$(TOP)/route.inputs: FORCE $(TOP)/grt.done
	@test -f $(TOP_RESULTS)/6_final.odb || rm -f $@
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb flow/crb_top/config.mk flow/crb_top/final.tcl \
		flow/crb_top/route_repair.tcl $(CLOCK_ECO_FILES) $(SLICE_TIMING_VIEWS)/crb_slice_slow.lib,$(clock_eco_bound))

$(TOP)/route.done: $(TOP)/route.inputs
	@echo "Routing crb_top"
	$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6)
	@echo "Clock driver ECO of crb_top, bound $(clock_eco_bound) ps"
	rm -rf $(TOP_CLOCK_ECO)
	mkdir -p $(TOP_CLOCK_ECO)
	ECO_LIBS='$(SLOW_LIBS) $(SLICE_TIMING_VIEWS)/crb_slice_slow.lib' ECO_DB=$(TOP_RESULTS)/6_final.odb \
		ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=constraints/crb_top.func.sdc ECO_SLEW_PS=$(clock_eco_bound) \
		ECO_PATCHED_DEF=$(TOP_CLOCK_ECO)/patched.def ECO_NETS=$(TOP_CLOCK_ECO)/eco_nets.txt \
		ECO_KEEP=$(TOP_CLOCK_ECO)/dont_touch.txt \
		$(call layout_script,flow/crb_top/clock_eco.tcl,$(TOP_CLOCK_ECO)/stage.log)
	grep '^Clock ECO' $(TOP_CLOCK_ECO)/stage.log
	if [ -s $(TOP_CLOCK_ECO)/eco_nets.txt ]; then \
		cp $(TOP_RESULTS)/6_final.def $(TOP_CLOCK_ECO)/routed.def && \
		cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_CLOCK_ECO)/routed_6_1_fill.odb && \
		$(ECO_ROUTE_HOOK) ECO_LEFS='$(ECO_LEFS_crb_top)' ECO_PATCHED_DEF=$(TOP_CLOCK_ECO)/patched.def \
			ECO_NETS=$(TOP_CLOCK_ECO)/eco_nets.txt ECO_WORK=$(TOP_CLOCK_ECO) \
			ECO_MIN_LAYER=$(call eco_layer,crb_top,MIN) ECO_MAX_LAYER=$(call eco_layer,crb_top,MAX) \
			ECO_CLOCK_MIN_LAYER=$(clock_eco_layer) ECO_ROUTED_DEF=$(TOP_CLOCK_ECO)/eco_routed.def \
			$(call layout_script,eco/eco_route.tcl,$(TOP_CLOCK_ECO)/route.log) && \
		grep -E '^ECO route' $(TOP_CLOCK_ECO)/route.log && \
		{ if [ -s $(TOP_CLOCK_ECO)/drc.rpt ]; then echo "The clock ECO nets have violations: $(TOP_CLOCK_ECO)/drc.rpt"; exit 1; fi; } && \
		$(PYTHON) scripts/eco_splice.py $(TOP_CLOCK_ECO)/patched.def $(TOP_CLOCK_ECO)/eco_routed.def \
			--nets $(TOP_CLOCK_ECO)/eco_nets.txt --out $(TOP_CLOCK_ECO)/spliced.def && \
		$(PYTHON) scripts/wiring_check.py $(TOP_CLOCK_ECO)/routed.def $(TOP_CLOCK_ECO)/spliced.def \
			--nets $(TOP_CLOCK_ECO)/eco_nets.txt && \
		ECO_LEFS='$(ECO_LEFS_crb_top)' ECO_SPLICED_DEF=$(TOP_CLOCK_ECO)/spliced.def \
			ECO_KEEP=$(TOP_CLOCK_ECO)/dont_touch.txt ECO_DB=$(TOP_RESULTS)/6_1_fill.odb \
			$(call layout_script,eco/eco_database.tcl,$(TOP_CLOCK_ECO)/database.log) && \
		$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) do-6_report,6) && \
		$(PYTHON) scripts/wiring_check.py $(TOP_CLOCK_ECO)/routed.def $(TOP_RESULTS)/6_final.def \
			--nets $(TOP_CLOCK_ECO)/eco_nets.txt; \
	fi
	touch $@

route-top: $(TOP)/route.done

# Top GDS with the eight slices merged, once the slice has its own
SLICE_GDS = $(SLICE_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP)/route.done $(SLICE_GDS)
	@echo "Streaming crb_top with the slice GDS"
	$(call orfs,crb_top,$(TOP_LAYOUT_HOOK) ADDITIONAL_GDS=$(SLICE_GDS) GDS_ALLOW_EMPTY='fake.*' do-gds)

$(SLICE_GDS):
	@echo "The slice has no GDS yet: route it first"; exit 1

gds-top: $(TOP_RESULTS)/6_final.gds

# Clock reports of the top, one mode and corner a session: taps, slice clock pins, lane port register
# spread and the slew at every clock pin, held to the constraints' one clock slew target.
# CLOCK_STAGE=4_cts reports the placed tree of the routed run.
CLOCK_STAGE ?= 6_final
top_clock_report = CLOCK_CORNER=$(2) CLOCK_LIBS="$(3)" \
	CLOCK_SLEW_LIMIT=$(or $(CLOCK_SLEW_LIMIT),$(call clock_slew_target,crb_top)) \
	TAP_SKEW_LIMIT=$(or $(TAP_SKEW_LIMIT),10) PORT_SPREAD_LIMIT=$(or $(PORT_SPREAD_LIMIT),30) \
	CLOCK_DB=$(TOP_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(TOP_RESULTS)/$(CLOCK_STAGE).spef \
	CLOCK_SDC=constraints/crb_top.$(1).sdc \
	$(call layout_script,scripts/clock_report_top.tcl,$(TOP_REPORTS)/clock/$(1)_$(2).log)

clock-report-top: $(TOP)/route.done
	@mkdir -p $(TOP_REPORTS)/clock
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		case $$corner in slow) libs='$(SLOW_LIBS)';; typical) libs='$(TYPICAL_LIBS)';; fast) libs='$(FAST_LIBS)';; esac; \
		( $(call top_clock_report,$${mode},$${corner},$$libs $(SLICE_TIMING_VIEWS)/crb_slice_$${corner}.lib) ) || status=1; \
		echo "== $$mode $$corner"; grep -h -E '^(tap|skew|slice|spread|slew|Clock network|PASS|FAIL)' \
			$(TOP_REPORTS)/clock/$${mode}_$${corner}.log; done; done; exit $$status

# Flat timing of both levels from their final netlists, one mode and corner a session, with the
# parasitics that the sign-off extracted from each level (the slow set at the slow corner, the fast
# one at the fast corner), so that its runs of both levels must come first. The slice's own worst
# register paths, timed alone, are compared with the same paths in each slice read flat.
SLICE_FINAL = $(SLICE_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final
FLAT_AGREEMENT_PS ?= 5
SLICE_PATH_COUNT ?= 20
signoff_spef = $(BUILD)/signoff/$(1)$(SIGNOFF_RUN_SUFFIX)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(3)' FLAT_OUT=$(TOP_REPORTS)/flat \
	TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(call signoff_spef,crb_top,$(2)) \
	REFERENCE_LIBS='$(3) $(SLICE_TIMING_VIEWS)/crb_slice_$(2).lib' REFERENCE_OUT=$(TOP_REPORTS)/flat/reference_$(1)_$(2).tcl \
	$(call layout_script,scripts/port_reference.tcl,$(TOP_REPORTS)/flat/reference_$(1)_$(2).log) && \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(3)' TIMING_READING=$(TIMING_READING) \
	SLICE_NETLIST=$(SLICE_FINAL).v SLICE_SPEF=$(call signoff_spef,crb_slice,$(2)) \
	SLICE_PATH_COUNT=$(SLICE_PATH_COUNT) SLICE_PATHS_OUT=$(TOP_REPORTS)/flat/slice_paths_$(1)_$(2).txt \
	$(call layout_script,scripts/slice_paths.tcl,$(TOP_REPORTS)/flat/slice_paths_$(1)_$(2).log) && \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(3)' FLAT_OUT=$(TOP_REPORTS)/flat TIMING_READING=$(TIMING_READING) \
	TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(call signoff_spef,crb_top,$(2)) \
	SLICE_NETLIST=$(SLICE_FINAL).v SLICE_SPEF=$(call signoff_spef,crb_slice,$(2)) \
	FLAT_REFERENCE=$(TOP_REPORTS)/flat/reference_$(1)_$(2).tcl FLAT_AGREEMENT_PS=$(FLAT_AGREEMENT_PS) \
	SLICE_PATHS=$(TOP_REPORTS)/flat/slice_paths_$(1)_$(2).txt \
	$(call layout_script,scripts/flat_timing.tcl,$(TOP_REPORTS)/flat/$(1)_$(2).log)

flat-timing: $(TOP)/route.done
	@mkdir -p $(TOP_REPORTS)/flat
	@status=0; for mode in func shift mbist; do \
		( $(call flat_session,$${mode},slow,$(SLOW_LIBS)) ) || status=1; \
		( $(call flat_session,$${mode},fast,$(FAST_LIBS)) ) || status=1; \
	done; \
	grep -h -E '^(setup|hold|slice paths|MISS|PASS)' $(TOP_REPORTS)/flat/*.log; exit $$status

# Scan chain map and shift simulation of the stitched top with its routed slices. The top is taken
# as stitched, ahead of its hold repair, whose chains of up to a dozen buffers at a scan input the
# chain tracer does not follow; the repair adds buffers only and leaves the order of every chain.
chain-map-top: $(TOP)/place.done
	$(PYTHON) scripts/chain_map.py $(TOP)/placed/placed.def --block crb_slice=$(SLICE_FINAL).def --out doc/chain_map.rst

shift-top: $(TOP)/place.done
	$(PYTHON) scripts/shift_sim.py $(TOP)/placed/placed.v --top crb_top --block crb_slice=$(SLICE_FINAL).v \
		--out $(TOP_REPORTS)/shift

# Picture of the routed top for the documents, drawn by OpenROAD from the DEF
TOP_LEFS = $(CELL_LEFS) $(SLICE)/views/crb_slice.lef
TOP_PICTURE ?= doc/images/crb_top.png
$(TOP_PICTURE): $(TOP)/route.done flow/common/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)' \
		PICTURE_DEF=$(TOP_FINAL).def PICTURE_WIDTH=800 PICTURE_OUT=$@ \
		openroad -threads 4 -no_splash -exit flow/common/layout_picture.tcl > $(TOP)/picture.log 2>&1 \
		|| { tail -20 $(TOP)/picture.log; exit 1; }

picture-top: $(TOP_PICTURE)

# Top sign-off, timing and layout first; drc at the top is most of a whole run
signoff-top-timing: $(TOP)/route.done
	signoff run $(TOP_CONFIG) --only timing,layout -j 8 --out $(BUILD)/signoff/crb_top_tl

signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run $(TOP_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/crb_top

# Every level from the sources to GDS, the sign-off of each, the project's own checks and the
# hand-off views. The slice goes first, since the top's levels check reads the slice's run. Every
# step runs, and the target fails at the end if any step failed.
SIGNOFF_STEPS = signoff-slice drc-stand-in-slice check-drc-stand-in-latchup-case clock-report-slice chain-map-slice shift-slice four-state \
	regfile-activity check-regfile-activity-case signoff-top clock-report-top flat-timing chain-map-top shift-top \
	check-floorplan spare-report check-spare-report-case acquisition-power reseed-proof \
	check-reseed-proof-case sameness check-sameness-case unit-paths hold-buffers views

signoff:
	@failed=; for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "Steps that failed:$$failed"; exit 1; fi; echo "Every step passed"

# Worst setup path of each unit of both routed levels
.PHONY: unit-paths
unit-paths: $(SLICE)/route.done $(TOP)/route.done
	$(MAKE) --no-print-directory unit-paths-slice unit-paths-top UNIT_STAGE=6_final

# Four-state simulation of both levels from an unknown state: no control output unknown after reset
four-state:
	$(PYTHON) scripts/four_state_check.py --out $(BUILD)/scan/four_state

# Proof of the placed and stitched slice against its RTL, with the scan outputs left out and scan off
$(SLICE)/equivalence.done: $(SLICE)/place.done $(EQUIVALENCE_SCRIPT)
	$(equivalence) --remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
		crb_slice rst_n $(SLICE)/placed/placed.v $(SLICE)/synth/stages $(SLICE)/equivalence $(SLICE_RTL)
	touch $@

equivalence-slice: $(SLICE)/equivalence.done

# Floorplan and scan targets of the placed levels
check-floorplan: $(SLICE)/place.done
	$(PYTHON) scripts/check_floorplan.py crb_slice --def $(SLICE)/placed/placed.def \
		--config flow/crb_slice/config.mk --lef $(CELL_LEFS) $(MACRO_LEFS)
	@if [ -f $(TOP)/place.done ]; then \
		$(PYTHON) scripts/check_floorplan.py crb_top --def $(TOP)/placed/placed.def \
			--config flow/crb_top/config.mk --lef $(CELL_LEFS) $(SLICE)/views/crb_slice.lef; fi

# The check must refuse each bad floorplan kept as a test case
check-floorplan-cases:
	@for case in tests/cases/floorplan_*.def; do \
		echo "Expecting $$case to fail"; \
		if $(PYTHON) scripts/check_floorplan.py crb_slice --def $$case --config flow/crb_slice/config.mk \
			--lef $(CELL_LEFS) $(MACRO_LEFS); then echo "$$case passed, but should fail"; exit 1; fi; \
	done

check-cell-report-cases:
	@for case in tests/cases/cells_*.v; do \
		echo "Expecting $$case to fail"; \
		if $(PYTHON) scripts/cell_report.py $$case --top crb_slice; then echo "$$case passed, but should fail"; exit 1; fi; \
	done

# The top's DRC markers of the given rules, placed in the slices' register files: each must lie inside
# a register file's pin on its own layer. DRC_MARKERS names the marker list of a top sign-off run.
DRC_MARKERS ?= $(BUILD)/signoff/crb_top/drc/violations.txt
DRC_MARKER_RULES ?= M4.S.2
drc_markers = $(PYTHON) scripts/drc_markers.py --violations $(1) --rules $(DRC_MARKER_RULES) \
	--top-def $(TOP_RESULTS)/6_final.def --slice-def $(SLICE_RESULTS)/6_final.def \
	--slice-lef $(SLICE)/views/crb_slice.lef --macro-lef $(MACRO_LEFS)

drc-markers: $(TOP)/route.done
	$(call drc_markers,$(DRC_MARKERS)) --out $(TOP)/drc_markers.txt

# The placement must refuse a marker outside every pin (four markers of run s11/top_drc and one
# made up, outside any register file)
check-drc-markers-cases: $(TOP)/route.done
	@echo "Expecting tests/cases/drc_markers_outside.txt to fail"
	@if $(call drc_markers,tests/cases/drc_markers_outside.txt); then \
		echo "tests/cases/drc_markers_outside.txt passed, but should fail"; exit 1; fi

# The flow's KLayout deck on the slice's windows that no sign-off drc draw reached, as listed in
# runs/drc-windows/crb_slice.txt: a stand-in for the sign-off's drc on those windows only. Rules that
# the sign-off's own run leaves unjudged (its violations.txt) are counted apart.
DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
drc_stand_in = $(PYTHON) scripts/drc_stand_in.py --gds $(SLICE_RESULTS)/6_final.gds --lef $(MACRO_LEFS) \
	--deck $(DRC_DECK) --windows runs/drc-windows/crb_slice.txt \
	--unjudged $(BUILD)/signoff/crb_slice/drc/violations.txt

drc-stand-in-slice: $(SLICE)/route.done
	$(drc_stand_in) --work $(SLICE)/drc_stand_in --out $(SLICE)/drc_stand_in/report.txt

# The stand-in's latch-up rule must fail on the slice with its tap cells taken out, on the first window
check-drc-stand-in-latchup-case: $(SLICE)/route.done
	@mkdir -p $(SLICE)/drc_stand_in_latchup
	sed -n '/^never drawn: /{p;n;p;q}' runs/drc-windows/crb_slice.txt | sed '1s/: [0-9]*$$/: 1/' \
		> $(SLICE)/drc_stand_in_latchup/window.txt
	@echo "Expecting the stand-in to fail ACTIVE.LUP.1 on the slice without its tap cells"
	@if $(PYTHON) scripts/drc_stand_in.py --gds $(SLICE_RESULTS)/6_final.gds --lef $(MACRO_LEFS) --deck $(DRC_DECK) \
		--windows $(SLICE)/drc_stand_in_latchup/window.txt --unjudged $(BUILD)/signoff/crb_slice/drc/violations.txt \
		--work $(SLICE)/drc_stand_in_latchup --drop-cells 'TAPCELL.*' > $(SLICE)/drc_stand_in_latchup/report.txt; then \
		echo "the slice without taps passed, but should fail"; exit 1; fi
	grep -E 'FAIL ACTIVE.LUP.1|^FAIL' $(SLICE)/drc_stand_in_latchup/report.txt

# The stand-in must fail on an M2 wire 10 nm wide (rule M2.W.1) drawn inside a window that it checks
DRC_BAD_WIRE = M2 103.0 85.0 103.5 85.010
check-drc-stand-in-case: $(SLICE)/route.done
	@echo "Expecting the stand-in to fail with an M2 wire 10 nm wide"
	@if $(drc_stand_in) --work $(SLICE)/drc_stand_in_case --add-shape $(DRC_BAD_WIRE); then \
		echo "the bad wire passed, but should fail"; exit 1; fi

# Spare cells of each level, at placement and in the final layout: groups, reach, ties, open outputs,
# chains and, at the top, the revision pairs
.PHONY: spare-report spare-report-slice spare-report-top check-spare-report-case
TOP_SPINE_BOX = $(shell sed -n 's/^set spine_box {\(.*\)}/\1/p' $(TOP)/floorplan/plan.tcl 2>/dev/null)
spare_report_slice = $(PYTHON) scripts/spare_report.py crb_slice --placed $(SLICE)/placed/placed.def \
	--lef $(CELL_LEFS) $(MACRO_LEFS) --groups 20 --reach 19
spare_report_top = $(PYTHON) scripts/spare_report.py crb_top --placed $(TOP)/placed/placed.def \
	--lef $(CELL_LEFS) $(SLICE)/views/crb_slice.lef --reach 25 --cover-box $(TOP_SPINE_BOX) \
	--cover-pattern 'g_lane\[\d\]\.u_(input|output)_station\..*' --revision

spare-report: spare-report-slice spare-report-top

spare-report-slice: $(SLICE)/route.done
	$(spare_report_slice) --final $(SLICE_RESULTS)/6_final.def --power $(BUILD)/signoff/crb_slice/power/instances.tsv

spare-report-top: $(TOP)/route.done
	$(spare_report_top) --final $(TOP_RESULTS)/6_final.def --revision-value 2 \
		--power $(BUILD)/signoff/crb_top/power/instances.tsv

# The report must fail on a slice whose group g07 was taken out
check-spare-report-case: $(SLICE)/route.done
	@mkdir -p $(SLICE)/spare_case
	grep -v -- '- spare_g07_' $(SLICE_RESULTS)/6_final.def > $(SLICE)/spare_case/6_final.def
	@echo "Expecting the slice without group g07 to fail"
	@if $(spare_report_slice) --final $(SLICE)/spare_case/6_final.def; then \
		echo "the slice without group g07 passed, but should fail"; exit 1; fi

# Early sign-off: the slice on its placed DEF, the top on its synthesized netlist
early-slice: $(SLICE)/place.done
	signoff run signoff/crb_slice_1100mhz.toml --early $(SLICE)/placed/placed.def -j 4

early-top: $(TOP)/synth/synth.v $(SLICE)/views.done
	signoff run signoff/crb_top_1100mhz.toml --early build/crb_top/synth/synth.v -j 4

early: early-slice early-top

# Continuous integration: the slice through global placement and its checks
ci-flow: equivalence-slice check-floorplan check-floorplan-cases check-cell-report-cases regfile-activity \
	check-regfile-activity-case check-placement-digest-case

clean:
	rm -rf $(SLICE) $(TOP)
include views.mk
include sameness.mk
include eco/eco.mk
include part_1000.mk

# Hold buffers of each routed level, classed by the endpoints that they pad, and their table
.PHONY: hold-buffers check-hold-table-cases power-table check-power-table-case
$(BUILD)/%/hold/hold_buffers.tsv: $(BUILD)/%/route.done scripts/hold_buffers.tcl
	mkdir -p $(@D)
	HOLD_LEVEL=$* HOLD_DB=$(call orfs_results,$*)/6_final.odb HOLD_OUT=$@ \
		$(call layout_script,scripts/hold_buffers.tcl,$(@D)/hold_buffers.log)

hold-buffers: $(SLICE)/hold/hold_buffers.tsv $(TOP)/hold/hold_buffers.tsv scripts/hold_table.py
	$(PYTHON) scripts/hold_table.py --table slice=$(SLICE)/hold/hold_buffers.tsv \
		--table top=$(TOP)/hold/hold_buffers.tsv > $(TOP)/hold/hold_table.rst
	cat $(TOP)/hold/hold_table.rst

# The table must refuse a row of an unknown class
check-hold-table-cases:
	@echo "Expecting tests/cases/hold_buffers_bad.tsv to fail"
	@if $(PYTHON) scripts/hold_table.py --table bad=tests/cases/hold_buffers_bad.tsv; then \
		echo "tests/cases/hold_buffers_bad.tsv passed, but should fail"; exit 1; fi

# Register-file activity over every bench run, with the checks bound into the macros, which the
# sign-off's bench may not do
.PHONY: regfile-activity check-regfile-activity-case
regfile-activity:
	$(PYTHON) scripts/regfile_activity.py --simulator $(BENCH_SIM_HOOK) --work $(BUILD)/regfile/activity

# The check must fail where the symbol memory is read in every cycle
check-regfile-activity-case:
	@echo "Expecting tests/cases/regfile_read_held.patch to fail"
	@if $(PYTHON) scripts/regfile_activity.py --simulator $(BENCH_SIM_HOOK) --work $(BUILD)/regfile/case \
		--patch tests/cases/regfile_read_held.patch; then \
		echo "tests/cases/regfile_read_held.patch passed, but should fail"; exit 1; fi

# Power by group and unit from the sign-off's report, against a baseline folder if POWER_BASELINE names one
POWER_TABLES = $(BUILD)/crb_slice/power_table.rst $(BUILD)/crb_top/power_table.rst
power-table: $(POWER_TABLES)

$(POWER_TABLES): $(BUILD)/%/power_table.rst: $(BUILD)/signoff/%/report.json $(BUILD)/signoff/crb_slice/report.json \
		scripts/power_table.py FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/power_table.py --level $* $(if $(POWER_BASELINE),--run "release 1.1=$(POWER_BASELINE)/$*") \
		--run "this build=$(BUILD)/signoff/$*" > $@.new
	mv $@.new $@
	cat $@

# Power and static IR drop while the searchers are busy: the sign-off's power and ir checks on the
# sweep run's activity, the top's with each slice at the power of the slice's own sweep run. The top
# takes a slice's power only from a whole run of the slice, so the slice's sweep run is whole; its
# verdict is not the point here (it fails where the grade's sign-off fails), but its power and ir
# checks must have passed.
ACQUISITION = $(BUILD)/acquisition
.PHONY: acquisition-power
acquisition-power: $(ACQUISITION)/crb_slice/power_table.rst $(ACQUISITION)/crb_top/power_table.rst

$(ACQUISITION)/crb_slice/report.json: $(SLICE)/gds.done
	@mkdir -p $(ACQUISITION)
	@status=0; signoff run signoff/crb_slice_1100mhz.toml -D activity=test=sweep -j 8 --out $(dir $@) \
		> $(ACQUISITION)/crb_slice.log 2>&1 || status=$$?; tail -3 $(ACQUISITION)/crb_slice.log; \
	if [ $$status -gt 1 ]; then echo "The slice's sweep run ended with $$status"; exit 1; fi
	$(PYTHON) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		bad = [name for name in ("power", "ir") if checks.get(name, {}).get("status") != "pass"]; \
		sys.exit("the slice sweep run did not pass " + ", ".join(bad) if bad else None)' $@

$(ACQUISITION)/crb_top/report.json: $(TOP_RESULTS)/6_final.gds $(ACQUISITION)/crb_slice/report.json
	signoff run signoff/crb_top_1100mhz.toml --only power,ir -D activity=test=sweep \
		-D slice_run=$(ACQUISITION)/crb_slice -j 4 --out $(dir $@)

$(ACQUISITION)/%/power_table.rst: $(ACQUISITION)/%/report.json $(ACQUISITION)/crb_slice/report.json \
		scripts/power_table.py
	$(PYTHON) scripts/power_table.py --level $* --run "workload=$(BUILD)/signoff/$*" \
		--run "sweep=$(ACQUISITION)/$*" > $@.new
	mv $@.new $@
	cat $@

# The table must refuse an instance row whose power is not a number
check-power-table-case: $(BUILD)/signoff/crb_slice/report.json
	@echo "Expecting tests/cases/power_instances_bad.tsv to fail"
	@if $(PYTHON) scripts/power_table.py --level crb_slice --run "bad case=$(BUILD)/signoff/crb_slice" \
		--instances tests/cases/power_instances_bad.tsv > /dev/null; then \
		echo "tests/cases/power_instances_bad.tsv passed, but should fail"; exit 1; fi

# Clock gate activity in the workload with every gate open: each gate's enabled share, and a miss
# wherever a register behind a gate changes in a cycle whose enable is low. GATE_RUN picks the run.
.PHONY: gate-activity check-gate-activity-cases
GATE_RUN ?= +test=workload
gate-activity: $(SLICE)/synth/synth.v $(TOP)/synth/synth.v
	@mkdir -p $(BUILD)/gates
	$(PYTHON) scripts/gate_activity.py --build $(BUILD) --simulator $(GATE_SIM_HOOK) --plusargs "$(GATE_RUN)" \
		--work $(BUILD)/gates/work --out $(BUILD)/gates/activity.rst

# The check must fail on each enable with one term taken out
check-gate-activity-cases: $(SLICE)/synth/synth.v $(TOP)/synth/synth.v
	@mkdir -p $(BUILD)/gates
	@for case in tests/cases/gate_*.patch; do \
		echo "Expecting $$case to fail"; \
		if $(PYTHON) scripts/gate_activity.py --build $(BUILD) --simulator $(GATE_SIM_HOOK) --patch $$case \
			--out $(BUILD)/gates/$$(basename $$case .patch)/activity.rst > $(BUILD)/gates/$$(basename $$case .patch).log; then \
			echo "$$case passed, but should fail"; exit 1; fi; \
		grep -E '^(MISS|FAIL)' $(BUILD)/gates/$$(basename $$case .patch).log; \
	done

# Metal-only ECO of a frozen base
include eco/eco_layout.mk
