# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7 at 1.0 GHz. Eight lanes of matched-filtered
symbols, one a cycle each, feed eight copies of a hardened slice partition.
Each slice tracks the 32 carriers of its lane in one interleaved Costas loop,
detects lock, and acquires unlocked carriers with a Doppler sweep and a
16-point streaming FFT of the symbols' fourth power. The top holds the lane
stations, a Doppler-aid table, an asynchronous register port, the MBIST
controller for all 32 register-file macros, and the 24 scan chains through the
slices.

<img src="doc/images/crb_top.png" alt="routed top" width="480">

*The routed top of release 1.1: slices 0 to 3 in the north row, 4 to 7
mirrored in the south row, the spine between them, and the M9 supply straps in
groups of six over the die. The routed slice is in
[doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

**Release 1.1** is built from commit 08a34c0
([runs/release-1.1.rst](runs/release-1.1.rst)). Both levels are **signed
off**: from a clean checkout, `make signoff SIGNOFF_ARGS=--release` ran both
levels from their sources through their whole sign-offs with the release bars,
every check of the project's own and the hand-off views, in 48 minutes.
`crb_slice` gave SIGNOFF PASS with 29 checks passed and `crb_top` SIGNOFF PASS
with 30 checks passed (record included), and every own check passed. No item
is pending. The RTL was frozen at 59c50cf; one change followed for the
sign-off's RTL comparison (1fbe9c0). Release 1.0 (b214f54) was not signed off
([runs/release-1.0.rst](runs/release-1.0.rst)). CI (`.ci/run`) passed from a
fresh clone of f69e91a, the commit that records the release, with an empty
environment, in 15 min 6 s; the commits after it change records and this file
only.

## Targets and results

Figures are from the release 1.1 run and the runs named in the last column,
all on the layout of release 1.1; [runs/README.rst](runs/README.rst) gives each
run's commit and record. Slack is at the slow corner for setup and the fast
corner for hold, with 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS | slice +38.3 ps, top +143.1 ps; flat across both levels +38.3 ps (func and mbist) | release-1.1, flat timing |
| hold | at FF, 8 ps uncertainty | slice +10.4 ps, top +9.1 ps; flat +9.1 ps in all three modes | release-1.1, flat timing |
| scan shift and capture | 200 MHz | shift mode times both (`scan_en` free): flat setup +949.8 ps, hold +9.1 ps | release-1.1, flat timing |
| slice timing alone and flat | agree | the slice's 20 worst setup and 20 worst hold register paths agree to 0.0 ps in each of the eight slices, every mode and corner (limit 5 ps) | flat timing, runs/flat-timing |
| clock slew | one target, 60 ps | worst clock pin at SS: slice 54.4 ps, top 43.8 ps, in every mode | `make clock-report-slice clock-report-top` |
| bank throughput | 8,000 MS/s | 8,000 MS/s | bench `workload` |
| port-to-port latency | at most 16 cycles | 11 cycles | bench `workload` |
| loop update | write by e9 | e8; loop cases bit-exact with the model | bench `workload`, `partial`, `corners` |
| march | at most 5,000 cycles | 1,367 cycles; a stuck bit fails exactly its macro, RTL and netlists | bench `march`, gatesim |
| slice size | about 28,000 cells | 29,214 cells at FFT_POINTS = 16 | synthesis, runs/synth-fft-points |
| top size | about 12,000 cells | 14,041 cells | synthesis |
| SLVT share | at most 32% a level | slice 12.6%, top 1.2% | placement of each level |
| slice utilization | 54% after global placement | 53.8% | `make check-floorplan` |
| outline | slice at most 10,650 um², top at most 109,700 um² | 10,619 um² and 109,341 um² | sign-off goals |
| channels | at most 12 um | 10 um | `make check-floorplan` |
| clock taps | at most 10 ps apart | 2.2 ps at SS, 3.2 ps at FF | `make clock-report-top` |
| lane port registers | within 30 ps of their mean | 10.8 ps at SS | `make clock-report-top` |
| scan chains | 24, at most 2,400 flops, within 10% | 2,043 to 2,047 flops, 26 lockup latches; all 24 shift | `make chain-map-top shift-top` |
| static IR drop | 0.8% slice, 2.2% top | slice 0.78%, top 1.88 (VDD) and 1.94 (VSS)% (estimates: typical-only register files) | release-1.1 |
| DRC | no marker | none in the judged rules; five slice draws (86 of 110 windows) and two top draws (349 of 1,128) | release-1.1, runs/top-drc |
| hold buffers | none set | slice 1,787, top 2,236 | layout logs |
| power (estimate) | none set | slice 42.1 mW, top 345 mW on the workload | release-1.1 |
| coverage | 90% lines and branches | met at both levels | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | slice 26 of 30, 19 of 20; top 28 of 30, 15 of 20 | sign-off mutants, runs/mutants-control |

## Closed

- Outline: the locked die-area goals are now derived from the scan-inserted
  slice, and both levels meet them.
- DRC at the register files' pins: the slice GDS leaves the register files as
  empty cells for the integrator, the grid's vias on their rails have M4 pads
  that are legal on their own, and no via stands within 40 nm of their signal
  pins ([runs/top-drc.rst](runs/top-drc.rst)).
- The capture cycle is timed in the shift mode at both levels and in flat
  timing, and the clock trees meet one slew target at every corner and mode
  ([runs/capture-clock-slew.rst](runs/capture-clock-slew.rst)).
- Flat timing and the slice's own timing agree: the 28 ps of release 1.0 came
  from the router's timer and the layout's own extraction, not from the top's
  clock ([runs/flat-timing.rst](runs/flat-timing.rst)).
- The top's testbench catches three more mutants; the survivors' reasons are
  recorded ([runs/mutants-control.rst](runs/mutants-control.rst)).
- Earlier: grid via stacks, the test clock mux from kit cells, hold repair, the
  54% slice outline, hand-off views and the integration guide.

## Open

- The sign-off checks DRC on a fifth of the windows of a large die. Five draws
  in the slice and two at the top covered 86 of 110 and 349 of 1,128 windows;
  the deck was not run on every window.
- The register files have an abstract, typical-only model, so every power,
  IR and timing figure that includes them is an estimate, and their layout is
  not in the GDS: the integrator merges it.
- Mutants left: top 2 of 30 and 5 of 20, slice 4 of 30 and 1 of 20. Six of the
  top's survivors change no output (reasons in runs/mutants-control.rst); one
  (94, an aid seed accepted for a locked slot) is a real difference that no
  test reaches from the ports within the documents.
- The top's `min_period` check at the slow corner passes by 26.5 ps at the
  slices' clock pins, the smallest margin of the sign-off.

## Using the repository

You need the installed sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), the ASAP7 platform of OpenROAD-flow-scripts, KLayout's
Python module, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. Make `build/` a link to a scratch folder before the first run.

| command | what it does |
|---|---|
| `make` | both levels from synthesis to placement, and their early sign-off |
| `make gds-slice views-slice` | the slice through clock tree, routing and GDS, and its abstract and timing views |
| `make gds-top` | the top through clock tree, routing and GDS with the slices merged |
| `make signoff` | everything from the sources: both whole sign-offs, every check of the project's own and the hand-off views; `SIGNOFF_ARGS=--release` applies the release bars |
| `make views` | the hand-off views of both levels into `build/views/` |
| `bash .ci/run` | what CI runs on every change |
| `python3 model/test_model.py` | self-check of the reference model |

## Documents

- [Specification](doc/plan.rst), with the floorplan, clocking, budgets and bit-exact arithmetic
- [Interface](doc/interface.rst): ports, register port, register map and request outcomes
- [Integration guide](doc/integration.rst): placement, supplies, pins, clocks, resets, budgets and test procedures
- [Design review](doc/design_review.rst)
- [Reference model](doc/model.rst) and [testbench](tb/README.rst)
- [Scan chain map](doc/chain_map.rst)
- [Runs](runs/README.rst)
