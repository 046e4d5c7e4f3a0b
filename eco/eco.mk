# Revision 2 ECO

.PHONY: eco-src reseed-proof check-reseed-proof-case eco-bench

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/revision2.patch
ECO_DIRS = rtl tb designs constraints macros model signoff doc tests flow
ECO_SOURCES = $(shell find $(ECO_DIRS) -type f | sort)

# Copy the frozen sources and apply the patch, again whenever either changes
$(ECO)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_SOURCES),$(ECO_DIRS))

$(ECO)/src.done: $(ECO)/src.inputs
	@echo "Applying $(ECO_PATCH) to a copy of the frozen sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_DIRS) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-src: $(ECO)/src.done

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

reseed-proof: $(ECO)/src.done eco/reseed_count.sby eco/reseed_count_check.sv
	@echo "Proving the reseed count of the patched searcher"
	$(call reseed_proof,$(ECO_SRC),$(ECO)/reseed_proof)
	@if [ "$$(cat $(ECO)/reseed_proof/sby.rc)" != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(ECO)/reseed_proof/sby.log; then \
		echo "The reseed count is not proved"; exit 1; fi
	@echo "The reseed count is proved"

# The proof must fail on the frozen searcher, whose count wraps at 0xFFFF
check-reseed-proof-case: eco/reseed_count.sby eco/reseed_count_check.sv
	@echo "Expecting the reseed count proof to fail on the frozen RTL"
	$(call reseed_proof,$(PROJECT_ROOT),$(ECO)/reseed_proof_frozen)
	@if [ "$$(cat $(ECO)/reseed_proof_frozen/sby.rc)" != 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(ECO)/reseed_proof_frozen/sby.log \
		|| ! grep -q 'failed assertion .*held_at_top' $(ECO)/reseed_proof_frozen/sby.log; then \
		echo "The proof on the frozen RTL passed or did not run, but should fail at the top of the count"; exit 1; fi
	@echo "The proof failed on the frozen RTL as expected"

# The sign-off's design and bench checks of both levels on the patched copy, run from inside it
eco-bench: $(ECO)/src.done
	@status=0; for level in crb_slice crb_top; do \
		echo "== bench of $$level on the patched copy"; \
		( cd $(ECO_SRC) && signoff run signoff/$$level.toml --only design,bench -j 4 --out $(ECO)/bench/$$level ) \
			|| status=1; done; exit $$status
