# Metal edits of release 1.5: saturating reseed count in the slice, revision 2 at the top

.PHONY: eco-slice eco-top eco-proof eco-logic check-eco-cases

ECO = $(BUILD)/eco
ECO_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
ECO_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
ECO_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

# Edit session on a base database: $(call eco_session,EDIT,DB,OUT)
eco_session = ECO_LIBS='$(SLOW_LIBS)' ECO_DB=$(2) ECO_EDIT=$(1) ECO_OUT=$(3) ECO_CUT=$(3).cut \
	$(call layout_script,eco/edit_session.tcl,$(3).log)

# Slice edit on the base database
$(ECO)/crb_slice/edited.v: $(ECO_SLICE_DB) eco/edit_session.tcl eco/crb_slice_edit.tcl
	@echo "Editing $(ECO_SLICE_DB)"
	mkdir -p $(ECO)/crb_slice
	$(call eco_session,eco/crb_slice_edit.tcl,$(ECO_SLICE_DB),$(ECO)/crb_slice/edited)
	@grep '^eco:' $(ECO)/crb_slice/edited.log

eco-slice: $(ECO)/crb_slice/edited.v

# The edited count cone must equal the saturating reference and the unedited one must differ from it,
# and the whole edited slice must equal the saturating RTL
ECO_CELL_LIBS = $(call corner_libs,SS)

eco-proof: $(ECO)/crb_slice/edited.v $(ECO)/crb_slice/synth/synth.v
	eco/count_proof.sh pass $(ECO)/crb_slice/edited.v $(ECO)/crb_slice/edited.cut $(ECO)/proof/cone_edited \
		$(ECO_CELL_LIBS)
	eco/count_proof.sh fail $(ECO)/crb_slice/edited.base.v $(ECO)/crb_slice/edited.cut $(ECO)/proof/cone_base \
		$(ECO_CELL_LIBS)
	@echo "Proving the edited slice equal to the saturating RTL"
	$(equivalence) --remove-port scan_out --constant scan_en=0 --constant test_mode=0 crb_slice rst_n \
		$(ECO)/crb_slice/edited.v $(ECO)/crb_slice/synth/stages $(ECO)/proof/slice $(ECO_RTL)

# Top edit on the base database
eco-top: $(ECO_TOP_DB) eco/edit_session.tcl eco/crb_top_edit.tcl
	@echo "Editing $(ECO_TOP_DB)"
	mkdir -p $(ECO)/crb_top
	$(call eco_session,eco/crb_top_edit.tcl,$(ECO_TOP_DB),$(ECO)/crb_top/edited)
	@grep '^eco:' $(ECO)/crb_top/edited.log

eco-logic: eco-proof eco-top

# Either edit must refuse a database that it has edited already
check-eco-cases: $(ECO)/crb_slice/edited.v
	@mkdir -p $(ECO)/cases
	@echo "Editing the edited slice again, which must fail"
	@if ( $(call eco_session,eco/crb_slice_edit.tcl,$(ECO)/crb_slice/edited.odb,$(ECO)/cases/slice_again) ); then \
		echo "The slice edit ran twice"; exit 1; fi
	@grep -q 'the edit was made before' $(ECO)/cases/slice_again.log && grep 'eco: ' $(ECO)/cases/slice_again.log | tail -1
	@if [ -f $(ECO)/crb_top/edited.odb ]; then \
		echo "Editing the edited top again, which must fail"; \
		if ( $(call eco_session,eco/crb_top_edit.tcl,$(ECO)/crb_top/edited.odb,$(ECO)/cases/top_again) ); then \
			echo "The top edit ran twice"; exit 1; fi; \
		grep -q 'already reads 2' $(ECO)/cases/top_again.log && grep 'eco: ' $(ECO)/cases/top_again.log | tail -1; fi
