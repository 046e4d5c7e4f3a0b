# Hand-off views of both levels

.PHONY: views

VIEWS ?= $(BUILD)/views
SLICE_VIEWS = $(VIEWS)/crb_slice
TOP_VIEWS = $(VIEWS)/crb_top
VIEW_LOGS = $(VIEWS)/logs
VIEW_REVISION ?=
VIEW_CORNERS = slow typical fast
VIEW_MODES = func mbist shift
VIEW_STAMPS = $(SLICE)/gds.done $(SLICE)/views.done $(TOP_RESULTS)/6_final.gds

# Notes carried by the views
VIEW_ESTIMATE = Estimate: rests on the abstract, typical-only model of the register files \
	fakeregfile_32x46 and fakeregfile_128x64, which stands in at every corner.
VIEW_SPEF_NOTE = One extraction of the routed layout with the single set of extraction rules of the kit. \
	The slow, typical and fast files hold the same parasitics.

# Mark a timing view or an abstract as an estimate: $(call mark_liberty,FILE), $(call mark_lef,FILE)
define mark_liberty
	sed -i '0,/^  comment : .*;/s//  comment : "$(strip $(VIEW_ESTIMATE))" ;/' $(1)
	grep -q '^  comment : "Estimate' $(1) || { echo "$(1) has no library comment to carry the note"; exit 1; }
endef
define mark_lef
	sed -i '1i # $(strip $(VIEW_ESTIMATE))' $(1)
endef

# Parasitics of one corner, headed by the note: $(call spef_view,SPEF)
spef_view = { echo '// $(strip $(VIEW_SPEF_NOTE))'; cat $(1); } > $@

# Constraints of one mode with every value resolved: $(call resolve_sdc,DB,SPEF,SDC,SLICE_LIBS)
resolve_sdc = RESOLVE_DB=$(1) RESOLVE_SPEF=$(2) RESOLVE_SDC=$(3) RESOLVE_OUT=$@ \
	RESOLVE_SLOW_LIBS='$(SLOW_LIBS) $(word 1,$(4))' RESOLVE_TYPICAL_LIBS='$(TYPICAL_LIBS) $(word 2,$(4))' \
	RESOLVE_FAST_LIBS='$(FAST_LIBS) $(word 3,$(4))' \
	$(call layout_script,flow/common/resolve_sdc.tcl,$(VIEW_LOGS)/$(notdir $@).log)

# Slice layout, netlist and parasitics, as routed
$(SLICE_VIEWS)/crb_slice.gds: $(SLICE)/gds.done
	@mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.gds $@

$(SLICE_VIEWS)/crb_slice.v: $(SLICE)/gds.done
	@mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.v $@

SLICE_SPEF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/crb_slice_$(corner).spef)
$(SLICE_SPEF_VIEWS): $(SLICE)/gds.done
	@mkdir -p $(@D)
	$(call spef_view,$(SLICE_RESULTS)/6_final.spef)

# Slice abstract and timing views, from its own flow
$(SLICE_VIEWS)/crb_slice.lef: $(SLICE)/views.done
	@mkdir -p $(@D)
	cp $(SLICE)/views/crb_slice.lef $@
	$(call mark_lef,$@)

SLICE_LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/crb_slice_$(corner).lib)
$(SLICE_LIBERTY_VIEWS): $(SLICE_VIEWS)/%.lib: $(SLICE)/views.done
	@mkdir -p $(@D)
	cp $(SLICE_TIMING_VIEWS)/$*.lib $@
	$(call mark_liberty,$@)

# Slice constraints of each mode
SLICE_SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(SLICE_VIEWS)/crb_slice.$(mode).sdc)
$(SLICE_SDC_VIEWS): $(SLICE_VIEWS)/crb_slice.%.sdc: constraints/crb_slice.%.sdc constraints/crb_slice.common.sdc \
		flow/common/resolve_sdc.tcl $(SLICE)/gds.done
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "Resolving the $* constraints of crb_slice"
	$(call resolve_sdc,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,$<)

# Top layout with the slices merged, netlist with the slice instances, and parasitics
$(TOP_VIEWS)/crb_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/crb_top.v: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.v $@

TOP_SPEF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/crb_top_$(corner).spef)
$(TOP_SPEF_VIEWS): $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(call spef_view,$(TOP_RESULTS)/6_final.spef)

# Top constraints of each mode, timed with the slice views of every corner
SLICE_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(SLICE_TIMING_VIEWS)/crb_slice_$(corner).lib)
TOP_SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/crb_top.$(mode).sdc)
$(TOP_SDC_VIEWS): $(TOP_VIEWS)/crb_top.%.sdc: constraints/crb_top.%.sdc constraints/crb_top.common.sdc \
		constraints/crb_top.crossing.sdc flow/common/resolve_sdc.tcl $(TOP_RESULTS)/6_final.gds $(SLICE)/views.done
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "Resolving the $* constraints of crb_top"
	$(call resolve_sdc,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$<,$(SLICE_LIBERTY))

# Functional constraints of the top's timing views
# The port drivers are left out, since the timing model would count them into every arc.
$(VIEW_LOGS)/crb_top.view.sdc: $(TOP_VIEWS)/crb_top.func.sdc
	grep -v '^set_driving_cell' $< > $@

# Top abstract and timing views, one corner a session: $(call top_view,CORNER,LIBS)
top_view = VIEW_CORNER=$(1) VIEW_LIBS='$(2) $(SLICE_TIMING_VIEWS)/crb_slice_$(1).lib' VIEW_DESIGN=crb_top \
	VIEW_OUT=$(TOP_VIEWS) VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	VIEW_CLOCK_TREE=1 VIEW_SDC=$(VIEW_LOGS)/crb_top.view.sdc \
	$(call layout_script,flow/common/write_views.tcl,$(VIEW_LOGS)/crb_top_$(1).log)

TOP_VIEW_INPUTS = $(VIEW_LOGS)/crb_top.view.sdc flow/common/write_views.tcl $(TOP_RESULTS)/6_final.gds $(SLICE)/views.done

$(TOP_VIEWS)/crb_top_slow.lib $(TOP_VIEWS)/crb_top.lef &: $(TOP_VIEW_INPUTS)
	@echo "Writing the slow view and the abstract of crb_top"
	$(call top_view,slow,$(SLOW_LIBS))
	$(call mark_liberty,$(TOP_VIEWS)/crb_top_slow.lib)
	$(call mark_lef,$(TOP_VIEWS)/crb_top.lef)

$(TOP_VIEWS)/crb_top_typical.lib: $(TOP_VIEW_INPUTS)
	@echo "Writing the typical view of crb_top"
	$(call top_view,typical,$(TYPICAL_LIBS))
	$(call mark_liberty,$@)

$(TOP_VIEWS)/crb_top_fast.lib: $(TOP_VIEW_INPUTS)
	@echo "Writing the fast view of crb_top"
	$(call top_view,fast,$(FAST_LIBS))
	$(call mark_liberty,$@)

# Every view, and the estimates among them
SLICE_VIEW_FILES = $(SLICE_VIEWS)/crb_slice.gds $(SLICE_VIEWS)/crb_slice.lef $(SLICE_LIBERTY_VIEWS) \
	$(SLICE_VIEWS)/crb_slice.v $(SLICE_SPEF_VIEWS) $(SLICE_SDC_VIEWS)
TOP_VIEW_FILES = $(TOP_VIEWS)/crb_top.gds $(TOP_VIEWS)/crb_top.lef \
	$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/crb_top_$(corner).lib) \
	$(TOP_VIEWS)/crb_top.v $(TOP_SPEF_VIEWS) $(TOP_SDC_VIEWS)
VIEW_FILES = $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES)
VIEW_ESTIMATES = $(filter %.lib %.lef %.gds,$(VIEW_FILES))

# Guide to the views, with each file's size
$(VIEWS)/README.txt: $(VIEW_FILES)
	@echo "Writing $@"
	@{ echo "Chetwynd-CRB hand-off views"; \
	echo "==========================="; \
	echo; \
	echo "This folder holds the views of the slice partition (crb_slice/) and of the top level (crb_top/),"; \
	echo "written from the routed databases of both levels. $(VIEW_REVISION)The GDS of each level is routed and filled with"; \
	echo "filler cells, and the top's holds the eight slices merged. The netlists are the routed ones, with"; \
	echo "the scan chains, and the top's instantiates the slices. The top's Liberty views are timed in the"; \
	echo "functional mode without port drivers, one corner a session, with the slice views of that corner."; \
	echo; \
	echo "The kit has one set of extraction rules, so the flow extracts each level once. The SPEF of every"; \
	echo "corner holds that same extraction, as its header comment says."; \
	echo; \
	echo "Each SDC was read from the project's constraints with the routed design and the libraries of all"; \
	echo "three corners loaded, and written back with every value resolved, so it sources no other file."; \
	echo "Its port delays count from the register whose clock arrival lies nearest the mean at every corner."; \
	echo "You can read it with the design and any one corner."; \
	echo; \
	echo "Estimates"; \
	echo "---------"; \
	echo; \
	echo "The register files (fakeregfile_32x46, fakeregfile_128x64) have only an abstract LEF and a"; \
	echo "typical Liberty model, which stands in at the slow and fast corners too. Every Liberty view and"; \
	echo "abstract that contains them is therefore an estimate, and says so in a comment. The register"; \
	echo "files are empty cells of their own names in both GDS files: their layout is merged from the"; \
	echo "memories' own GDS."; \
	echo; \
	echo "Files"; \
	echo "-----"; \
	echo; \
	printf '%-34s %12s  %s\n' file bytes note; \
	for file in $(VIEW_FILES); do \
		note=; \
		case " $(VIEW_ESTIMATES) " in *" $$file "*) note=estimate;; esac; \
		printf '%-34s %12s  %s\n' "$${file#$(VIEWS)/}" "$$(stat -c %s $$file)" "$$note"; \
	done; } > $@
	@cat $@

views: $(VIEW_STAMPS) $(VIEWS)/README.txt
