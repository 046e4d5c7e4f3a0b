# The 1.0 GHz part

# Release 1.5's slice, placed eight times in a top that is laid out at 1.0 ns from the current RTL.
# The slice comes from the release's own commit and make, so that its layout is the signed-off one,
# checked against the placement digest that the release carries.
PART_1000 = $(BUILD)/part_1000
RELEASE_1_5_COMMIT = bae5669abc31edfb7d3a26bb92e8e2a2ce094e33
RELEASE_1_5 = $(PART_1000)/release_1.5
RELEASE_1_5_SLICE = $(RELEASE_1_5)/build/eco/crb_slice
RELEASE_1_5_RESULTS = $(RELEASE_1_5_SLICE)/orfs/results/asap7/crb_slice/eco
PART_SLICE = $(PART_1000)/crb_slice
PART_SLICE_RESULTS = $(PART_SLICE)/orfs/results/asap7/crb_slice/base

.PHONY: part-1000-slice part-1000-layout part-1000-signoff-slice part-1000-signoff-top part-1000-checks \
	part-1000-picture part-1000-views part-1000

# Unpack the release's sources from the repository's history
$(RELEASE_1_5)/source.done:
	rm -rf $(RELEASE_1_5) && mkdir -p $(RELEASE_1_5)
	git -C $(PROJECT_ROOT) archive $(RELEASE_1_5_COMMIT) | tar -x -C $(RELEASE_1_5)
	touch $@

# Build its slice with its own make: the release 1.4 base from the frozen sources with its abstract,
# checked against the digest, the revision 2 edit, its timing views and the synthesized netlist of
# revision 2. Overrides of this make must not reach it.
$(RELEASE_1_5)/slice.done: $(RELEASE_1_5)/source.done
	@echo "Building release 1.5's slice from $(RELEASE_1_5_COMMIT)"
	cd $(RELEASE_1_5) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u CORE_PERIOD_PS \
		$(MAKE) --no-print-directory views-slice eco-views $$(pwd -P)/build/eco/crb_slice/synth/synth.v > $(PART_1000)/release_1.5.log 2>&1 \
		|| { tail -30 $(PART_1000)/release_1.5.log; exit 1; }
	touch $@

# Lay its hand-off out as this make's own slice build: abstract, timing views, final layout and netlists
$(PART_SLICE)/handoff.done: $(RELEASE_1_5)/slice.done
	rm -rf $(PART_SLICE)
	mkdir -p $(PART_SLICE)/views $(PART_SLICE)/synth $(PART_SLICE)/placed $(PART_SLICE_RESULTS)
	cp $(RELEASE_1_5)/build/crb_slice/views/crb_slice.lef $(PART_SLICE)/views/
	cp $(foreach corner,slow typical fast,$(RELEASE_1_5_SLICE)/views/crb_slice_$(corner).lib) $(PART_SLICE)/views/
	cp $(foreach suffix,odb def gds v spef,$(RELEASE_1_5_RESULTS)/6_final.$(suffix)) $(PART_SLICE_RESULTS)/
	cp $(RELEASE_1_5_SLICE)/synth/synth.v $(PART_SLICE)/synth/
	cp $(RELEASE_1_5)/build/crb_slice/placed/placed.def $(PART_SLICE)/placed/
	touch $(PART_SLICE)/place.done $(PART_SLICE)/route.done $(PART_SLICE)/gds.done $(PART_SLICE)/views.done
	touch $@

part-1000-slice: $(PART_SLICE)/handoff.done

# This make on the part's build folder at 1.0 ns, with the slice taken as it is
part_make = $(MAKE) --no-print-directory BUILD=$(PART_1000) CORE_PERIOD_PS=1000 \
	SLICE_CONFIG=signoff/crb_slice.toml TOP_CONFIG=signoff/crb_top.toml \
	$(foreach stamp,synth/synth.v place.done route.done gds.done views.done,-o $(PART_SLICE)/$(stamp))

# Top layout to GDS
part-1000-layout: $(PART_SLICE)/handoff.done
	$(part_make) gds-top

# Sign-off of each level, the slice first, since the top's levels check reads the slice's run
part-1000-signoff-slice: $(PART_SLICE)/handoff.done
	$(part_make) signoff-slice

part-1000-signoff-top: part-1000-layout
	$(part_make) signoff-top

# The own checks of the part's top, and of its slice's clocks at 1.0 ns
part-1000-checks: part-1000-layout
	@status=0; for step in clock-report-slice clock-report-top flat-timing shift-top spare-report-top hold-buffers; do \
		echo "== part 1.0 GHz: $$step"; $(part_make) $$step || status=1; done; exit $$status

# Picture of the part's routed top
part-1000-picture: part-1000-layout
	$(part_make) TOP_PICTURE=doc/images/crb_top_1000mhz.png picture-top

# Hand-off views of the part, in build/part_1000/views
part-1000-views: part-1000-layout
	$(part_make) views

# The part's steps of the whole sign-off, after the grade's
PART_1000_STEPS = part-1000-signoff-slice part-1000-signoff-top part-1000-checks part-1000-views
SIGNOFF_STEPS += $(PART_1000_STEPS)

part-1000:
	@status=0; for step in $(PART_1000_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status
