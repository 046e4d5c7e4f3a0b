# Reseed count proof

.PHONY: reseed-proof check-reseed-proof-case

ECO = $(BUILD)/eco

# Reseed count proof on the searcher of a source tree: $(call reseed_proof,ROOT,WORK)
# The solver's exit code lands in WORK/sby.rc, so that the caller judges the result.
SEARCHER_RTL = rtl/crb_pkg.sv rtl/crb_clock_gate.sv $(shell cat rtl/crb_searcher.f)
define reseed_proof
	rm -rf $(2)
	mkdir -p $(2)/src
	cp $(addprefix $(1)/,$(SEARCHER_RTL)) eco/reseed_count_check.sv $(2)/src
	cp eco/reseed_count.sby $(2)
	cd $(2) && { sby -f -j 2 reseed_count.sby > sby.log 2>&1; echo $$? > sby.rc; }
	@grep -E 'summary: (Elapsed clock|engine|successful|  failed)|DONE' $(2)/sby.log || tail -20 $(2)/sby.log
endef

reseed-proof: eco/reseed_count.sby eco/reseed_count_check.sv
	@echo "Proving the reseed count of the searcher"
	$(call reseed_proof,$(PROJECT_ROOT),$(ECO)/reseed_proof)
	@if [ "$$(cat $(ECO)/reseed_proof/sby.rc)" != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(ECO)/reseed_proof/sby.log; then \
		echo "The reseed count is not proved"; exit 1; fi
	@echo "The reseed count is proved"

# Revision 1's RTL, the revision 2 patch taken back from a copy of the sources. The ceiling keeps the
# patch tool from finding the project's repository above a build folder inside it, where it would skip
# every file outside that folder and change nothing.
$(ECO)/revision1.done: eco/revision2.patch $(SEARCHER_RTL) rtl/crb_revision.sv
	rm -rf $(ECO)/revision1
	mkdir -p $(ECO)/revision1
	cp -r rtl $(ECO)/revision1
	cd $(ECO)/revision1 && GIT_CEILING_DIRECTORIES=$(abspath $(ECO)) git apply -R --include='rtl/*' $(PROJECT_ROOT)/eco/revision2.patch
	@if cmp -s rtl/crb_searcher.sv $(ECO)/revision1/rtl/crb_searcher.sv || cmp -s rtl/crb_revision.sv $(ECO)/revision1/rtl/crb_revision.sv; then \
		echo "The revision 2 patch was not taken back from the copy of the sources"; exit 1; fi
	touch $@

# The proof must fail on revision 1's searcher, whose count wraps at 0xFFFF
check-reseed-proof-case: $(ECO)/revision1.done eco/reseed_count.sby eco/reseed_count_check.sv
	@echo "Expecting the reseed count proof to fail on revision 1's RTL"
	$(call reseed_proof,$(ECO)/revision1,$(ECO)/reseed_proof_revision1)
	@if [ "$$(cat $(ECO)/reseed_proof_revision1/sby.rc)" != 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(ECO)/reseed_proof_revision1/sby.log \
		|| ! grep -q 'failed assertion .*held_at_top' $(ECO)/reseed_proof_revision1/sby.log; then \
		echo "The proof on revision 1's RTL passed or did not run, but should fail at the top of the count"; exit 1; fi
	@echo "The proof failed on revision 1's RTL as expected"
