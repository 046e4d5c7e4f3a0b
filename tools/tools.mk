# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Synthesis: $(call synthesize,TOP,OUT,SDC,WORDS) with WORDS the sources, box=MODULE and reset=PORT
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Layout flow on the place and route tool, through ORFS
LAYOUT_TOOL = OPENROAD_EXE=$(LAYPNR)

# Layout script: $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYPNR) -threads 4 -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Timing reading of the layout tool for the project's own analyses, as the sign-off's timer reads
TIMING_READING = $(CURDIR)/tools/timing_reading.tcl

# Messages of the layout tool that mean a constraint named nothing
UNMATCHED_MESSAGES = STA-[0-9]+\] .*(not found|does nothing)

# Equivalence: reference from the RTL, then the proof
EQUIVALENCE_SCRIPT = tools/eqcheck.sh
equivalence = $(EQUIVALENCE_SCRIPT)

# Every tool that the build names must be installed
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK); do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
		echo "found $$tool"; done

# Router settings of the top, sourced by its floorplan step and kept in its database
TOP_LAYOUT_HOOK = LAYOUT_HOOK=$(CURDIR)/tools/top_layout.tcl

# Simulation of the bench with every clock gate open, for the clock gate check
GATE_SIM_HOOK = $(CURDIR)/tools/gate_sim.sh

# Simulation of the bench with the register-file checks bound into the macros
BENCH_SIM_HOOK = $(CURDIR)/tools/bench_sim.sh

# Simulation of every bench run and sameness case with the port trace bound into the top
SAMENESS_SIM_HOOK = $(CURDIR)/tools/sameness_sim.sh

# Router options of the ECO's scratch route
ECO_ROUTE_HOOK = ECO_ROUTE_HOOK=$(CURDIR)/tools/eco_route.tcl
