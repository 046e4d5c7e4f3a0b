# Chetwynd-CRB build

PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export FLOW_HOME PLATFORM_DIR

include tools/tools.mk

.PHONY: all synth-slice synth-top floorplan-slice place-slice views-slice floorplan-top place-top \
	equivalence-slice check-floorplan check-floorplan-cases early early-slice early-top ci-flow clean FORCE
FORCE:

all: place-slice place-top early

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

# Layout flow of one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) LEVEL_BUILD=$(BUILD)/$(1) \
	WORK_HOME=$(BUILD)/$(1)/orfs FLOW_VARIANT=base NUM_CORES=4 \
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

# Slice synthesis
SLICE_SDC = $(wildcard constraints/crb_slice.*.sdc)
SLICE_SYNTH_WORDS = $(SLICE_RTL) reset=rst_n

$(SLICE)/synth.inputs: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SLICE_SYNTH_WORDS))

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
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_SYNTH_WORDS))

$(TOP)/synth/synth.v: $(TOP)/synth.inputs
	@echo "Synthesizing crb_top"
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	$(call synthesize,crb_top,$(TOP)/synth,constraints/crb_top.func.sdc,$(TOP_SYNTH_WORDS))
	$(PYTHON) scripts/cell_report.py $@ --top crb_top --paths $(TOP)/synth/paths.rpt \
		| tee $(TOP)/synth/summary.txt

synth-top: $(TOP)/synth/synth.v

# Slice floorplan, pins, macros and grid
SLICE_FLOORPLAN_FILES = $(SLICE)/synth/synth.v $(SLICE_SDC) scripts/floorplan.py \
	flow/crb_slice/config.mk flow/crb_slice/pins.tcl flow/crb_slice/floorplan.tcl \
	flow/crb_slice/macros.tcl flow/crb_slice/pdn.tcl flow/common/dont_use.tcl

$(SLICE)/floorplan.inputs: FORCE $(SLICE)/synth/synth.v
	$(call stamp,$(SLICE_FLOORPLAN_FILES),$(DONT_USE))

$(SLICE)/floorplan.done: $(SLICE)/floorplan.inputs
	@echo "Floorplanning crb_slice"
	$(PYTHON) scripts/floorplan.py slice --netlist $(SLICE)/synth/synth.v \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --out $(SLICE)/floorplan
	$(call orfs_start,crb_slice,constraints/crb_slice.func.sdc)
	$(call orfs,crb_slice,do-1_synth do-floorplan)
	$(call check_unmatched,crb_slice)
	touch $@

floorplan-slice: $(SLICE)/floorplan.done

# Slice global placement, with its reports, DEF and netlist
$(SLICE)/place.inputs: FORCE $(SLICE)/floorplan.done
	$(call stamp,$(SLICE_RESULTS)/2_floorplan.odb flow/crb_slice/config.mk flow/common/placed_reports.tcl,)

$(SLICE)/place.done: $(SLICE)/place.inputs
	@echo "Placing crb_slice"
	rm -rf $(SLICE)/placed
	$(call orfs,crb_slice,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(PYTHON) scripts/placed_summary.py $(SLICE)/placed | tee $(SLICE)/placed/summary.txt
	touch $@

place-slice: $(SLICE)/place.done

# Slice views for the top, one corner a session: $(call slice_view,CORNER,LIBS)
slice_view = VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_DESIGN=crb_slice VIEW_OUT=$(SLICE)/views TIMING_VIEW=1 \
	VIEW_DB=$(SLICE_RESULTS)/3_3_place_gp.odb VIEW_SDC=constraints/crb_slice.func.sdc \
	$(call layout_script,flow/common/write_views.tcl,$(SLICE)/views/$(1).log)

$(SLICE)/views.done: $(SLICE)/place.done flow/common/write_views.tcl scripts/open_bands.py
	@echo "Writing the views of crb_slice"
	mkdir -p $(SLICE)/views
	$(call slice_view,slow,$(SLOW_LIBS))
	$(call slice_view,typical,$(TYPICAL_LIBS))
	$(call slice_view,fast,$(FAST_LIBS))
	$(PYTHON) scripts/open_bands.py $(SLICE)/views/crb_slice.lef $(SLICE)/floorplan/plan.tcl
	touch $@

views-slice: $(SLICE)/views.done

# Top floorplan, with the slices placed as blocks
TOP_FLOORPLAN_FILES = $(TOP)/synth/synth.v $(TOP_SDC) scripts/floorplan.py $(SLICE)/views/crb_slice.lef \
	$(SLICE)/views/crb_slice_slow.lib $(SLICE)/views/crb_slice_fast.lib \
	flow/crb_top/config.mk flow/crb_top/pins.tcl flow/crb_top/slices.tcl flow/crb_top/pdn.tcl \
	flow/common/dont_use.tcl

$(TOP)/floorplan.inputs: FORCE $(TOP)/synth/synth.v $(SLICE)/views.done
	$(call stamp,$(TOP_FLOORPLAN_FILES),$(DONT_USE))

$(TOP)/floorplan.done: $(TOP)/floorplan.inputs
	@echo "Floorplanning crb_top"
	$(PYTHON) scripts/floorplan.py top --netlist $(TOP)/synth/synth.v \
		--lef $(SLICE)/views/crb_slice.lef --out $(TOP)/floorplan
	$(call orfs_start,crb_top,constraints/crb_top.func.sdc)
	$(call orfs,crb_top,do-1_synth do-floorplan)
	$(call check_unmatched,crb_top)
	touch $@

floorplan-top: $(TOP)/floorplan.done

# Top global placement
$(TOP)/place.inputs: FORCE $(TOP)/floorplan.done
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb flow/crb_top/config.mk flow/common/placed_reports.tcl,)

$(TOP)/place.done: $(TOP)/place.inputs
	@echo "Placing crb_top"
	rm -rf $(TOP)/placed
	$(call orfs,crb_top,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(PYTHON) scripts/placed_summary.py $(TOP)/placed | tee $(TOP)/placed/summary.txt
	touch $@

place-top: $(TOP)/place.done

# Proof of the placed slice against its RTL
$(SLICE)/equivalence.done: $(SLICE)/place.done $(EQUIVALENCE_SCRIPT)
	$(equivalence) crb_slice rst_n $(SLICE)/placed/placed.v $(SLICE)/synth/stages $(SLICE)/equivalence $(SLICE_RTL)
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

# Early sign-off: the slice on its placed DEF, the top on its synthesized netlist
early-slice: $(SLICE)/place.done
	signoff run signoff/crb_slice.toml --early $(SLICE)/placed/placed.def -j 4

early-top: $(TOP)/synth/synth.v $(SLICE)/views.done
	signoff run signoff/crb_top.toml --early build/crb_top/synth/synth.v -j 4

early: early-slice early-top

# Continuous integration: the slice through global placement and its checks
ci-flow: equivalence-slice check-floorplan check-floorplan-cases

clean:
	rm -rf $(SLICE) $(TOP)
