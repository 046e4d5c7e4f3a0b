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

*The routed top of release 1.2: slices 0 to 3 in the north row, 4 to 7
mirrored in the south row, the spine between them, and the M9 supply straps in
groups of six over the die. The routed slice is in
[doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

**Release 1.2** (power and area recovery) is commit ada050f, tag
`release-1.2` ([runs/release-1.2.rst](runs/release-1.2.rst)). It is **not signed off**. From a clean
clone, `make signoff SIGNOFF_ARGS=--release` ran both levels through their
whole sign-offs and every check of the project's own. `crb_slice` passed 28
checks and failed one: the held bench caught 25 of 30 mutants, one short of
the bar, because the sign-off's proof that mutant 7 changes no output ran out
of its time in that run (it finished in the record run, 26 of 30). `crb_top`
passed 28 checks and failed its levels check, which follows from the
slice's verdict, and its mutant check. The held bench catches 12 of 20 of the
top's control mutants (bar 14). Both items are listed in `tb/pending` with
their reasons. Every own check of the run passed, and it took 60 min 29 s.
CI (`.ci/run`) passed from a fresh clone of ada050f with an empty environment
in 23 min 42 s, beside the release run and three DRC streams.

Release 1.2 clock-gates the slice. Forty-eight gates, each the kit's ICG
behind the `crb_clock_gate` wrapper with `scan_en` as test enable, clock the
slice's settings, seed table, search positions, FFT stages, bin accumulator,
register-file port and read registers, collars and the four register files
only in the cycles that need them ([runs/clock-gates.rst](runs/clock-gates.rst)).
The bench of release 1.1 is held fixed and passes on the gated RTL with every
vector case bit-exact. On the workload the slice's logic power fell from
12.7 mW to 5.8 mW and its register files from 29.4 mW to 13.2 mW, and the
whole block from 345 mW to 160 mW ([runs/power.rst](runs/power.rst)). The
register files are clocked ahead of the registers that drive their pins,
which took the slice's hold buffers from 1,787 to 942. The top's lane input
registers stand beside their stations in the spine, and the routed top gets a
scripted hold repair ([runs/hold-buffers.rst](runs/hold-buffers.rst)).

Release 1.1 (08a34c0) was signed off at both levels
([runs/release-1.1.rst](runs/release-1.1.rst)) and stays buildable from its tag.

## Targets and results

Figures are from the record runs of the final layouts (s12/slice-record and
s12/top-record in [runs/README.rst](runs/README.rst)), which the release run
repeats (DEFs identical), and from the runs named in the last column. Slack is at
the slow corner for setup and the fast corner for hold, with 5% OCV.

| target | specification | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| slice logic power on the workload (total less register files) | at most 10.0 mW | 12.7 mW | 5.8 mW | power, runs/power |
| register files' power on the workload | reported; the searcher's macros clocked only when used | 29.4 mW | 13.2 mW; the searcher's macros enabled in 0.0% of the workload's cycles | power, `make gate-activity` |
| slice hold buffers | at most 900 | 1,787 | 942 (missed) | `make hold-buffers`, runs/hold-buffers |
| top hold buffers | at most 1,100 | 2,236 | 2,013 (missed) | `make hold-buffers`, runs/hold-buffers |
| power on the workload, whole block | none set | 345 mW (slice 42.1 mW) | 160 mW (slice 19.0 mW) | power |
| core clock, setup | 1.0 GHz at SS | slice +38.3 ps, top +143.1 ps | slice +60.9 ps, top +115.3 ps; flat across both levels +60.9 ps (func and mbist), shift +937.0 ps | record runs, flat timing |
| hold | at FF, 8 ps uncertainty | slice +10.4 ps, top +9.1 ps | slice +8.1 ps, top +10.2 ps; flat +8.1 ps in all three modes | record runs, flat timing |
| slice timing alone and flat | agree within 5 ps | 0.0 ps | 0.0 ps: the slice's 20 worst setup and 20 worst hold register paths in each of the eight slices, every mode and corner | flat timing |
| clock slew | one target, 60 ps | slice 54.4 ps, top 43.8 ps at SS | slice 53.0 ps, top 43.3 ps at SS, every mode; top taps within 5.4 ps, lane port registers within 9.9 ps of their mean | `make clock-report-slice clock-report-top` |
| bank throughput | 8,000 MS/s | 8,000 MS/s | 8,000 MS/s | bench `workload` |
| port-to-port latency | at most 16 cycles | 11 cycles | 11 cycles | bench `workload` |
| loop update | write by e9 | e8, bit-exact | e8; every vector case bit-exact with release 1.1 | bench `workload`, `partial`, `corners` |
| march | at most 5,000 cycles | 1,367 cycles | 1,367 cycles; a stuck bit fails exactly its macro, RTL and netlists | bench `march`, gatesim |
| slice size | about 28,000 cells | 29,214 | 29,352 cells at FFT_POINTS = 16 | synthesis |
| top size | about 12,000 cells | 14,041 | 14,041 cells | synthesis |
| SLVT share | at most 32% a level | slice 12.6%, top 1.2% | slice 11.5%, top 0.6% | placement of each level |
| slice utilization | 54% after global placement | 53.8% | 53.9% | `make check-floorplan` |
| outline | slice at most 10,650 um², top at most 109,700 um² | 10,619 and 109,341 um² | 10,619 and 109,341 um² | sign-off goals |
| static IR drop | 0.8% slice, 2.2% top | 0.78%, 1.88/1.94% | 0.46%, 0.85/0.88% | record runs |
| scan chains | 24, at most 2,400 flops, within 10% | 2,043 to 2,047 | 2,049 to 2,052 flops, 26 lockup latches; all 24 shift | `make chain-map-top shift-top` |
| DRC | no marker | 86 of 110 slice windows, 349 of 1,128 top | no marker in 32 slice draws (105 of 110 windows; the other 5 pass the stand-in below) and 4 top draws (548 of 1,128 windows) | runs/drc-draws-1.2, `make drc-stand-in-slice` |
| coverage | 90% lines and branches | met | met at both levels | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | slice 26/30, 19/20; top 28/30, 15/20 | slice 26/30, 17/20; top 26/30, 12/20 (open) | sign-off mutants, runs/mutants-control |

## Closed

- Clock gates in the slice's RTL, with the specification's clocking section
  and the review's findings R11 to R14 (R11 to R13 are each covered by held
  runs that pass on the gated RTL). A check of the project's own shows that no
  gated register changes in a cycle whose enable is low in eight of the held
  runs, and fails on an enable with one term taken out
  ([runs/clock-gates.rst](runs/clock-gates.rst)).
- The register files are clocked only in cycles that read or write them, the
  first register after each read data only in the cycle after a read, march
  reads included.
- Slice logic power 5.8 mW against a target of 10.0 mW.
- Every hold buffer of both levels is classed by its endpoint
  (`make hold-buffers`), and the power of both levels is tabled by group and
  unit against release 1.1 (`make power-table`).
- Earlier releases: outline and DRC at the register files' pins, capture cycle
  and clock slew, flat timing, mutants of release 1.1, grid via stacks, the test
  clock mux, hold repair, hand-off views and the integration guide.

## Open

- The top is not signed off: the held bench catches 12 of 20 control mutants
  of the gated RTL, against a bar of 14. The item is listed in `tb/pending`,
  with each survivor's reason in
  [runs/mutants-control.rst](runs/mutants-control.rst). The bench may not
  change during this work, and the design is not changed to move a mutant.
- The slice's mutant check passes or fails with the sign-off's proof time:
  mutant 7 (the valid_2 term of the bin accumulator's clock enable) changes no
  output, and the proof of that finished in the record run (26 of 30, bar 26)
  but not in the release run (25 of 30). Listed in `tb/pending`; reasons in
  [runs/mutants-control.rst](runs/mutants-control.rst).
- Hold buffers: the slice has 942 against a target of 900 and the top 2,013
  against 1,100. The attempts, and what limits each level, are in
  [runs/hold-buffers.rst](runs/hold-buffers.rst).
- The top is not gated, and the slice's loop, fourth-power stage, read and
  decision pipelines and port registers are not either (reasons in the
  specification's clocking section).
- DRC is judged on drawn windows (tool: the sign-off's `--seed` draws do not
  reach five slice windows). Thirty-two draws of the final slice drew 105 of
  its 110 windows, and the top's default draw and `--seed 1` to `3` drew 548
  of its 1,128; every draw passed. The five slice windows never drawn lie on
  the die's west and east edges over `u_sym_mem` and `u_bin_mem`; uniform
  draws would leave each undrawn with a chance of about 3 in a million, so the
  command's draws do not reach them. The smallest own check stands in for
  them: `make drc-stand-in-slice` runs the flow's KLayout deck on those five
  windows with the register files' pins drawn, and finds no marker of a
  judged rule (seen failing on a wire 10 nm wide). The sign-off's drc passes,
  so there is no pending row; the item stays open here until the sign-off
  draws them ([runs/drc-draws-1.2.rst](runs/drc-draws-1.2.rst),
  [runs/drc-windows/](runs/drc-windows/)).
- The register files have an abstract, typical-only model, so every power,
  IR and timing figure that includes them is an estimate, and their layout is
  not in the GDS: the integrator merges it.
- The top's `min_period` check at the slices' clock pins passes by 44.0 ps at
  the slow corner (26.5 ps in release 1.1), the smallest margin of its sign-off.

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
| `make drc-stand-in-slice` | the flow's DRC deck on the slice windows that the sign-off's draws do not reach (listed in `runs/drc-windows/crb_slice.txt`); part of `make signoff` |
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
