# Metal-only ECO layout

.PHONY: check-placement-digest-case check-eco-wiring-case

ECO = $(BUILD)/eco
ECO_LEVELS = crb_slice crb_top
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Base, committed placement digest and edit of each level
ECO_BASE_crb_slice ?= $(SLICE_RESULTS)
ECO_BASE_crb_top ?= $(TOP_RESULTS)
ECO_LEFS_crb_slice = $(ECO_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
ECO_LEFS_crb_top = $(ECO_TECH_LEF) $(CELL_LEFS) $(SLICE)/views/crb_slice.lef

# The top's stream step merges the slice's ECO GDS
ECO_SLICE_GDS ?= $(ECO)/crb_slice/orfs/results/asap7/crb_slice/eco/6_final.gds
ECO_FLOW_ARGS_crb_top = $(TOP_LAYOUT_HOOK) ADDITIONAL_GDS=$(ECO_SLICE_GDS) GDS_ALLOW_EMPTY='fake.*'

# Rule check of a routed DEF: $(call eco_check,LEVEL,DEF,REPORT)
eco_check = ECO_LEFS='$(ECO_LEFS_$(1))' ECO_CHECK_DEF=$(2) ECO_CHECK_REPORT=$(3) \
	$(call layout_script,eco/eco_check.tcl,$(basename $(3)).log)
eco_violations = $$(grep -c '^violation type' $(1))

eco_layer = $(shell sed -n 's/^export $(2)_ROUTING_LAYER *= *//p' flow/$(1)/config.mk)
eco_results = $(ECO)/$(1)/orfs/results/asap7/$(1)/eco

# ECO of one level: $(call eco_rules,LEVEL)
define eco_rules
ECO_EDIT_$(1) ?= eco/$(1)_edit.tcl
ECO_DIGEST_$(1) ?= eco/$(1).placement

.PHONY: eco-$(1) eco-digest-$(1) check-gds-vias-case-$(1)

# Stop when the rebuilt base is not the frozen one
$(ECO)/$(1)/base.inputs: FORCE
	@test -f $$(ECO_DIGEST_$(1)) || { echo "$(1) has no placement digest $$(ECO_DIGEST_$(1)):" \
		"write it with make eco-digest-$(1) from the frozen base and commit it"; exit 1; }
	$$(call stamp,$$(ECO_BASE_$(1))/6_final.odb $$(ECO_BASE_$(1))/6_final.def $$(ECO_BASE_$(1))/6_final.sdc \
		$$(ECO_DIGEST_$(1)) $$(ECO_EDIT_$(1)),)

$(ECO)/$(1)/base.checked: $(ECO)/$(1)/base.inputs scripts/placement_digest.py
	@echo "Checking the base of $(1) against $$(ECO_DIGEST_$(1))"
	$(PYTHON) scripts/placement_digest.py $$(ECO_BASE_$(1))/6_final.def --check $$(ECO_DIGEST_$(1)) \
		--listing $(ECO)/$(1)/base_listing.txt
	touch $$@

# Apply the edit and take up the wiring of the nets that it changed
$(ECO)/$(1)/patched.def: $(ECO)/$(1)/base.checked eco/eco_stage.tcl
	@echo "Editing $(1)"
	ECO_LIBS='$$(SLOW_LIBS)' ECO_BASE_DB=$$(ECO_BASE_$(1))/6_final.odb ECO_EDIT=$$(ECO_EDIT_$(1)) ECO_PATCHED_DEF=$$@ \
		ECO_NETS=$(ECO)/$(1)/eco_nets.txt ECO_KEEP=$(ECO)/$(1)/dont_touch.txt \
		$$(call layout_script,eco/eco_stage.tcl,$(ECO)/$(1)/stage.log)
	grep '^ECO stage' $(ECO)/$(1)/stage.log

# Route those nets alone, with every other wire held
$(ECO)/$(1)/routed.def: $(ECO)/$(1)/patched.def eco/eco_route.tcl
	@echo "Routing the ECO nets of $(1)"
	$(ECO_ROUTE_HOOK) ECO_LEFS='$$(ECO_LEFS_$(1))' ECO_PATCHED_DEF=$$< ECO_NETS=$(ECO)/$(1)/eco_nets.txt \
		ECO_WORK=$(ECO)/$(1) ECO_MIN_LAYER=$$(call eco_layer,$(1),MIN) ECO_MAX_LAYER=$$(call eco_layer,$(1),MAX) ECO_ROUTED_DEF=$$@ \
		$$(call layout_script,eco/eco_route.tcl,$(ECO)/$(1)/route.log)
	grep -E '^ECO route|DRT-0199' $(ECO)/$(1)/route.log | tail -12
	@if [ -s $(ECO)/$(1)/drc.rpt ]; then echo "The ECO nets of $(1) have violations: $(ECO)/$(1)/drc.rpt"; \
		rm $$@; exit 1; fi

# Splice their routing into the patched DEF, and hold the result to the base
$(ECO)/$(1)/spliced.def: $(ECO)/$(1)/routed.def scripts/eco_splice.py scripts/def_nets.py scripts/wiring_check.py
	$(PYTHON) scripts/eco_splice.py $(ECO)/$(1)/patched.def $$< --nets $(ECO)/$(1)/eco_nets.txt --out $$@.new
	$(PYTHON) scripts/wiring_check.py $$(ECO_BASE_$(1))/6_final.def $$@.new --nets $(ECO)/$(1)/eco_nets.txt
	$(PYTHON) scripts/placement_digest.py $$@.new --check $$(ECO_DIGEST_$(1))
	mv $$@.new $$@

# Final database, DEF, netlist, parasitics and GDS by the flow's own steps, from a new variant
$(ECO)/$(1)/final.done: $(ECO)/$(1)/spliced.def eco/eco_database.tcl eco/eco_check.tcl scripts/gds_vias.py
	@echo "Writing the final files of $(1)"
	rm -rf $(ECO)/$(1)/orfs
	mkdir -p $$(call eco_results,$(1))
	ECO_LEFS='$$(ECO_LEFS_$(1))' ECO_SPLICED_DEF=$$< ECO_KEEP=$(ECO)/$(1)/dont_touch.txt \
		ECO_DB=$$(call eco_results,$(1))/6_1_fill.odb \
		$$(call layout_script,eco/eco_database.tcl,$(ECO)/$(1)/database.log)
	cp $$(ECO_BASE_$(1))/6_final.sdc $$(call eco_results,$(1))/6_1_fill.sdc
	$$(call orfs,$(1),WORK_HOME=$(ECO)/$(1)/orfs FLOW_VARIANT=eco $$(ECO_FLOW_ARGS_$(1)) do-6_report do-gds)
	$(PYTHON) scripts/wiring_check.py $$(ECO_BASE_$(1))/6_final.def $$(call eco_results,$(1))/6_final.def \
		--nets $(ECO)/$(1)/eco_nets.txt
	$(PYTHON) scripts/placement_digest.py $$(call eco_results,$(1))/6_final.def --check $$(ECO_DIGEST_$(1))
	$(PYTHON) scripts/gds_vias.py --def $$(call eco_results,$(1))/6_final.def --gds $$(call eco_results,$(1))/6_final.gds
	$$(call eco_check,$(1),$$(ECO_BASE_$(1))/6_final.def,$(ECO)/$(1)/rules_base.rpt)
	$$(call eco_check,$(1),$$(call eco_results,$(1))/6_final.def,$(ECO)/$(1)/rules_final.rpt)
	@base=$$(call eco_violations,$(ECO)/$(1)/rules_base.rpt); final=$$(call eco_violations,$(ECO)/$(1)/rules_final.rpt); \
		echo "Rule check of $(1): $$$$base violations in the base, $$$$final after the ECO"; test $$$$final -le $$$$base
	touch $$@

eco-$(1): $(ECO)/$(1)/final.done

# Digest of the frozen base, to be committed with the release
eco-digest-$(1):
	@mkdir -p $(ECO)/$(1)
	$(PYTHON) scripts/placement_digest.py $$(ECO_BASE_$(1))/6_final.def --write $$(ECO_DIGEST_$(1)) \
		--listing $(ECO)/$(1)/base_listing.txt

# The via check must refuse the base's GDS against the ECO's DEF
check-gds-vias-case-$(1): $(ECO)/$(1)/final.done $$(ECO_BASE_$(1))/6_final.gds
	@echo "Expecting the GDS of the base of $(1) to fail against the ECO's DEF"
	@if $(PYTHON) scripts/gds_vias.py --def $$(call eco_results,$(1))/6_final.def \
		--gds $$(ECO_BASE_$(1))/6_final.gds; then echo "the base GDS passed, but should fail"; exit 1; fi
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# The digest must refuse a DEF with a moved tie cell and a resized fill cell
check-placement-digest-case:
	@mkdir -p $(ECO)/case
	$(PYTHON) scripts/placement_digest.py tests/cases/placement_base.def --write $(ECO)/case/base.digest \
		--listing $(ECO)/case/base.listing
	$(PYTHON) scripts/placement_digest.py tests/cases/placement_base.def --check $(ECO)/case/base.digest
	@echo "Expecting tests/cases/placement_moved.def to fail"
	@if $(PYTHON) scripts/placement_digest.py tests/cases/placement_moved.def --check $(ECO)/case/base.digest \
		--listing $(ECO)/case/base.listing; then echo "tests/cases/placement_moved.def passed, but should fail"; \
		exit 1; fi

# The wiring check must refuse the slice's spliced DEF when told that no net changed
check-eco-wiring-case: $(ECO)/crb_slice/spliced.def
	@echo "Expecting the spliced DEF of crb_slice to fail with no ECO net named"
	@if $(PYTHON) scripts/wiring_check.py $(ECO_BASE_crb_slice)/6_final.def $< --nets /dev/null; then \
		echo "the spliced DEF passed, but should fail"; exit 1; fi
