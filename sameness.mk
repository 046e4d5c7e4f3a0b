# Sameness of the grade's RTL with the reference RTL

SAMENESS_WORK ?= $(BUILD)/sameness

# Every held bench run and sameness case on both RTLs at 0.908 ns, every port compared at every
# clock edge. Each simulation takes about two threads, so two run at a time.
.PHONY: sameness check-sameness-case
sameness:
	$(PYTHON) scripts/sameness.py --simulator $(SAMENESS_SIM_HOOK) --work $(SAMENESS_WORK)/compare --jobs 2

# The comparison must find a difference where a reseed is posted one cycle late. Exit 3 is a
# difference; 2 is a run that could not be judged, and 1 a failure of the script itself.
check-sameness-case:
	@echo "Expecting tests/cases/sameness_reseed_late.patch to differ"
	@status=0; $(PYTHON) scripts/sameness.py --simulator $(SAMENESS_SIM_HOOK) --work $(SAMENESS_WORK)/case \
		--jobs 2 --patch tests/cases/sameness_reseed_late.patch || status=$$?; \
	if [ $$status -ne 3 ]; then \
		echo "tests/cases/sameness_reseed_late.patch ended with $$status, but should differ"; exit 1; fi
