# Revision 2 sign-off: synthesis and design descriptions of the patched copy, the ECO slice's views
# and the sign-off of both levels with their ECO configurations

.PHONY: signoff eco-designs eco-synth eco-views signoff-slice-eco signoff-top-eco spare-report-eco \
	clock-report-slice-eco clock-report-top-eco flat-timing-eco chain-map-slice-eco shift-slice-eco \
	shift-top-eco eco-nets-goal signoff-eco

ECO_SLICE_RESULTS = $(ECO)/crb_slice/orfs/results/asap7/crb_slice/eco
ECO_TOP_RESULTS = $(ECO)/crb_top/orfs/results/asap7/crb_top/eco

# The top's stream step needs the ECO slice's GDS first, and each level's ECO its routed base
$(ECO)/crb_top/final.done: $(ECO)/crb_slice/final.done
$(ECO)/crb_slice/base.inputs: $(SLICE)/gds.done
$(ECO)/crb_top/base.inputs: $(TOP_RESULTS)/6_final.gds
$(SLICE_RESULTS)/6_final.odb: $(SLICE)/route.done
$(TOP_RESULTS)/6_final.odb: $(TOP)/route.done

# Design descriptions with every source in the patched copy
ECO_DESIGNS = $(ECO)/designs/crb_slice.json $(ECO)/designs/crb_top.json
$(ECO_DESIGNS): $(ECO)/designs/%.json: $(ECO)/src.done scripts/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/designs/$*.json --root $(ECO_SRC) \
		--prefix $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SRC)) > $@.new
	mv $@.new $@

eco-designs: $(ECO_DESIGNS)

# Synthesis of the patched RTL, the reference of the equivalence check
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO)/crb_slice/synth/synth.v: $(ECO)/src.done
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,crb_slice,$(@D),$(ECO_SRC)/constraints/crb_slice.func.sdc,$(ECO_SLICE_RTL) reset=rst_n)

$(ECO)/crb_top/synth/synth.v: $(ECO)/src.done
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,crb_top,$(@D),$(ECO_SRC)/constraints/crb_top.func.sdc,$(ECO_TOP_RTL) box=crb_slice \
		reset=rst_n reset=reg_rst_n)

eco-synth: $(ECO)/crb_slice/synth/synth.v $(ECO)/crb_top/synth/synth.v

# Timing views of the ECO slice, one corner a session; its abstract stays the base's
eco_slice_view = VIEW_CORNER=$(1) VIEW_LIBS='$(2)' VIEW_DESIGN=crb_slice VIEW_OUT=$(ECO)/crb_slice/views TIMING_VIEW=1 \
	VIEW_DB=$(ECO_SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef VIEW_CLOCK_TREE=1 \
	VIEW_SDC=constraints/crb_slice.func.sdc \
	$(call layout_script,flow/common/write_views.tcl,$(ECO)/crb_slice/views/$(1).log)

$(ECO)/crb_slice/views.done: $(ECO)/crb_slice/final.done flow/common/write_views.tcl
	@echo "Writing the timing views of the ECO slice"
	mkdir -p $(ECO)/crb_slice/views
	$(call eco_slice_view,slow,$(SLOW_LIBS))
	$(call eco_slice_view,typical,$(TYPICAL_LIBS))
	$(call eco_slice_view,fast,$(FAST_LIBS))
	touch $@

eco-views: $(ECO)/crb_slice/views.done

# Sign-off of both levels of revision 2. The top's levels check reads the slice's run in
# build/signoff/crb_slice, so the ECO slice is signed off there.
signoff-slice-eco: $(ECO)/crb_slice/final.done $(ECO)/crb_slice/synth/synth.v $(ECO_DESIGNS)
	signoff run signoff/crb_slice_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/crb_slice

signoff-top-eco: $(ECO)/crb_top/final.done $(ECO)/crb_top/synth/synth.v $(ECO)/crb_slice/views.done $(ECO_DESIGNS)
	signoff run signoff/crb_top_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/crb_top

# The project's own checks on the revision 2 layouts, the base's own targets pointed at them. The
# base's routed levels are taken as they are, not rebuilt.
eco_check_make = $(MAKE) --no-print-directory -o $(SLICE)/route.done -o $(TOP)/route.done -o $(TOP)/place.done \
	SLICE_RESULTS=$(ECO_SLICE_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) SLICE_REPORTS=$(ECO)/crb_slice \
	TOP_REPORTS=$(ECO)/crb_top SLICE_TIMING_VIEWS=$(ECO)/crb_slice/views

spare-report-eco: $(ECO)/crb_top/final.done
	$(spare_report_slice) --final $(ECO_SLICE_RESULTS)/6_final.def --used-allowed
	$(spare_report_top) --final $(ECO_TOP_RESULTS)/6_final.def --used-allowed --revision-value 2

clock-report-slice-eco chain-map-slice-eco shift-slice-eco: %-slice-eco: $(ECO)/crb_slice/final.done
	$(eco_check_make) $*-slice

clock-report-top-eco chain-map-top-eco shift-top-eco flat-timing-eco: %-eco: $(ECO)/crb_top/final.done \
		$(ECO)/crb_slice/views.done
	$(eco_check_make) $*

# Four-state simulation of the patched RTL
.PHONY: four-state-eco
four-state-eco: $(ECO)/src.done
	$(PYTHON) scripts/four_state_check.py --rtl-dir $(ECO_SRC)/rtl --out $(ECO)/four_state

# Hand-off views of revision 2: the base's abstract, the ECO's layouts, netlists, parasitics and timing
.PHONY: views-eco
views-eco: $(ECO)/crb_top/final.done $(ECO)/crb_slice/views.done
	$(eco_check_make) -o $(SLICE)/gds.done -o $(SLICE)/views.done views VIEWS=$(ECO)/views \
		VIEW_REVISION='They are revision 2, the release 1.4 base layers with a metal change. '

# Timing of the base, before the change: the sign-off's timing checks of each level in folders of their
# own, the clock reports and flat timing on their parasitics
.PHONY: base-timing-slice base-timing-top flat-timing-base eco-timing-table
base-timing-slice: $(SLICE)/route.done
	signoff run signoff/crb_slice.toml --only timing -j 8 --out $(BUILD)/signoff/crb_slice_base

base-timing-top: $(TOP)/route.done $(SLICE)/views.done
	signoff run signoff/crb_top.toml --only timing -j 8 --out $(BUILD)/signoff/crb_top_base

flat-timing-base: $(TOP)/route.done
	$(MAKE) --no-print-directory flat-timing SIGNOFF_RUN_SUFFIX=_base

# Setup, hold and clock slew of both levels and flat timing, before and after the change
eco-timing-table:
	$(PYTHON) scripts/eco_timing_table.py \
		--slice $(BUILD)/signoff/crb_slice_base/report.json $(BUILD)/signoff/crb_slice/report.json \
		--top $(BUILD)/signoff/crb_top_base/report.json $(BUILD)/signoff/crb_top/report.json \
		--slice-clock $(SLICE)/clock $(ECO)/crb_slice/clock --top-clock $(TOP)/clock $(ECO)/crb_top/clock \
		--flat $(TOP)/flat $(ECO)/crb_top/flat --slew-limit $(call clock_slew_target,crb_slice) \
		> $(ECO)/timing_table.rst
	cat $(ECO)/timing_table.rst

SIGNOFF_ECO_STEPS = reseed-proof check-reseed-proof-case eco-proof base-timing-slice base-timing-top \
	clock-report-slice clock-report-top flat-timing-base signoff-slice-eco clock-report-slice-eco \
	chain-map-slice-eco shift-slice-eco spare-report-eco signoff-top-eco clock-report-top-eco flat-timing-eco \
	chain-map-top-eco shift-top-eco four-state-eco eco-timing-table views-eco check-placement-digest-case check-eco-wiring-case \
	check-gds-vias-case-crb_slice check-gds-vias-case-crb_top

signoff signoff-eco:
	@failed=; for step in $(SIGNOFF_ECO_STEPS); do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "Steps that failed:$$failed"; exit 1; fi; echo "Every step passed"
