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

*The routed top of releases 1.2 and 1.3, which share one layout: slices 0 to 3 in the north row, 4 to 7
mirrored in the south row, the spine between them, and the M9 supply straps in
groups of six over the die. The routed slice is in
[doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

**Release 1.3** (verification closure of the gated design) is commit a971214, tag
`release-1.3` ([runs/release-1.3.rst](runs/release-1.3.rst)). It is **signed
off**: from a clean clone, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF
PASS for `crb_slice` (29 checks) and `crb_top` (30 checks), and every check of
the project's own passed, in 67 min 9 s. The figures below come from that run
and the runs that the table names.

Release 1.3 keeps the RTL, constraints and layouts of release 1.2 and grows
the bench, whose vector cases stay held. Each new check follows a statement
that the specification or the interface document now makes: the search time
of the sweep searcher, the latency of an aid seed and the lock status that
judges it, the FFT's rounding through a peak decision, and the register files'
access rules. The bench alone now meets both mutant bars at both levels
(slice 26 of 30 and 19 of 20, top 27 of 30 and 16 of 20, in CI and in the
release run), so no verdict
turns on a proof, and `signoff/pending` holds no mutant row
([runs/mutants-control.rst](runs/mutants-control.rst)). The register-file
check binds into the macros, which a sign-off bench may not do, so it runs
as the project's own check (`make regfile-activity`). While the searchers are
busy (the `sweep` run) the slice takes 25.4 mW and the whole block 212 mW,
with static IR drops of 0.61% and 1.17% against shares of 0.8% and 2.2%
([runs/acquisition-power.rst](runs/acquisition-power.rst)). CI passed from a
fresh clone of de58fc7 with an empty environment in 16 min 35 s on a quiet
machine, the mutants of both levels included, and from a fresh clone of
96e9b97 in 19 min 13 s.

Release 1.2 (ada050f) was not signed off ([runs/release-1.2.rst](runs/release-1.2.rst)).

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
s12/top-record in [runs/README.rst](runs/README.rst)), which the release 1.3
run (s13/release) repeats with the same DEFs and a passing record check, and
from the runs named in the last column. Slack is at
the slow corner for setup and the fast corner for hold, with 5% OCV.

| target | specification | release 1.1 | release 1.2 | release 1.3 | run |
|---|---|---|---|---|---|
| slice logic power on the workload (total less register files) | at most 10.0 mW | 12.7 mW | 5.8 mW | as release 1.2 | power, runs/power |
| register files' power on the workload | reported; the searcher's macros clocked only when used | 29.4 mW | 13.2 mW; the searcher's macros enabled in 0.0% of the workload's cycles | as release 1.2 | power, `make gate-activity` |
| slice hold buffers | at most 900 | 1,787 | 942 (missed) | 942 (missed) | `make hold-buffers`, runs/hold-buffers |
| top hold buffers | at most 1,100 | 2,236 | 2,013 (missed) | 2,013 (missed) | `make hold-buffers`, runs/hold-buffers |
| power on the workload, whole block | none set | 345 mW (slice 42.1 mW) | 160 mW (slice 19.0 mW) | as release 1.2 | power |
| power while the searchers are busy (`sweep` run) | reported, an estimate | not reported | not reported | slice 25.4 mW (18.99 on the workload), whole block 212 mW | acquisition power, runs/acquisition-power |
| core clock, setup | 1.0 GHz at SS | slice +38.3 ps, top +143.1 ps | slice +60.9 ps, top +115.3 ps; flat across both levels +60.9 ps (func and mbist), shift +937.0 ps | as release 1.2 | record runs, flat timing |
| hold | at FF, 8 ps uncertainty | slice +10.4 ps, top +9.1 ps | slice +8.1 ps, top +10.2 ps; flat +8.1 ps in all three modes | as release 1.2 | record runs, flat timing |
| slice timing alone and flat | agree within 5 ps | 0.0 ps | 0.0 ps: the slice's 20 worst setup and 20 worst hold register paths in each of the eight slices, every mode and corner | as release 1.2 | flat timing |
| clock slew | one target, 60 ps | slice 54.4 ps, top 43.8 ps at SS | slice 53.0 ps, top 43.3 ps at SS, every mode; top taps within 5.4 ps, lane port registers within 9.9 ps of their mean | as release 1.2 | `make clock-report-slice clock-report-top` |
| bank throughput | 8,000 MS/s | 8,000 MS/s | 8,000 MS/s | as release 1.2 | bench `workload` |
| port-to-port latency | at most 16 cycles | 11 cycles | 11 cycles | as release 1.2 | bench `workload` |
| loop update | write by e9 | e8, bit-exact | e8; every vector case bit-exact with release 1.1 | as release 1.2 | bench `workload`, `partial`, `corners` |
| march | at most 5,000 cycles | 1,367 cycles | 1,367 cycles; a stuck bit fails exactly its macro, RTL and netlists | as release 1.2 | bench `march`, gatesim |
| slice size | about 28,000 cells | 29,214 | 29,352 cells at FFT_POINTS = 16 | as release 1.2 | synthesis |
| top size | about 12,000 cells | 14,041 | 14,041 cells | as release 1.2 | synthesis |
| SLVT share | at most 32% a level | slice 12.6%, top 1.2% | slice 11.5%, top 0.6% | as release 1.2 | placement of each level |
| slice utilization | 54% after global placement | 53.8% | 53.9% | as release 1.2 | `make check-floorplan` |
| outline | slice at most 10,650 um², top at most 109,700 um² | 10,619 and 109,341 um² | 10,619 and 109,341 um² | as release 1.2 | sign-off goals |
| static IR drop | 0.8% slice, 2.2% top | 0.78%, 1.88/1.94% | 0.46%, 0.85/0.88% | 0.46%, 0.85/0.88% on the workload; 0.61%, 1.13/1.17% on the `sweep` run | record runs, runs/acquisition-power |
| scan chains | 24, at most 2,400 flops, within 10% | 2,043 to 2,047 | 2,049 to 2,052 flops, 26 lockup latches; all 24 shift | as release 1.2 | `make chain-map-top shift-top` |
| DRC | no marker | 86 of 110 slice windows, 349 of 1,128 top | no marker in 32 slice draws (105 of 110 windows; the other 5 pass the stand-in below) and 4 top draws (548 of 1,128 windows) | as release 1.2 | runs/drc-draws-1.2, `make drc-stand-in-slice` |
| coverage | 90% lines and branches | met | met at both levels | met at both levels | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | slice 26/30, 19/20; top 28/30, 15/20 | slice 26/30, 17/20; top 26/30, 12/20 (open) | slice 26/30, 19/20; top 27/30, 16/20, by the bench alone | sign-off mutants, runs/mutants-control |

## Closed

- Every survivor of the release 1.2 mutant runs has a test written from the
  specification, seen failing on that mutant's netlist, or a reason why no
  input at the ports can show it ([runs/mutants-control.rst](runs/mutants-control.rst)).
  The bench alone meets both bars at both levels, and no mutant row is open.
- The specification now gives the search time of the sweep searcher (step
  holds, claims after a position is freed, the MBIST drain of samples in
  flight), the aid seed's latency from a lock report and the lock status that
  judges it, and the register files' access rules; the interface document says
  when the aid report fields are defined. Each statement has its check
  ([runs/search-time.rst](runs/search-time.rst),
  [runs/mutants-aid.rst](runs/mutants-aid.rst),
  [runs/mutants-fft.rst](runs/mutants-fft.rst),
  [runs/regfile-checks.rst](runs/regfile-checks.rst)).
- The bench checks its own stimulus: no slot returns within 9 cycles. This
  found and fixed a phase of the `handover` run that drove slots again 4 cycles
  after their last symbols.
- Acquisition power and IR drop of both levels on the `sweep` run, within the
  IR shares ([runs/acquisition-power.rst](runs/acquisition-power.rst)).
- The hold-buffer misses and the DRC windows that the sign-off's draws never
  reach stand in `signoff/pending` under keys of the project's own.
- CI within 20 minutes with the mutants of both levels (16 min 35 s and
  19 min 13 s in two runs; the top's mutant check took 558 and 620 s).
- Earlier releases: clock gates and their activity check, register files
  clocked only when used, slice logic power, outline and DRC at the register
  files' pins, capture cycle and clock slew, flat timing, grid via stacks, the
  test clock mux, hold repair, hand-off views and the integration guide.

## Open

- Hold buffers: the slice has 942 against a target of 900 and the top 2,013
  against 1,100 (rows `crb_slice-hold-buffers` and `crb_top-hold-buffers` in
  `signoff/pending`; attempts and limits in
  [runs/hold-buffers.rst](runs/hold-buffers.rst)).
- DRC is judged on drawn windows (tool: the sign-off's draws never reach five
  slice windows, row `crb_slice-drc-windows`). Thirty-two draws of the final
  slice drew the other 105 of its 110 windows and 4 top draws 548 of 1,128,
  all passing; `make drc-stand-in-slice` stands in for the five and finds no
  judged marker ([runs/drc-draws-1.2.rst](runs/drc-draws-1.2.rst)).
- The register-file access check runs only as the project's own check: the
  sign-off's design check counts a bench that binds into the macros as
  reaching inside the design. The slice's mutants 12 and 27 and the top's 105
  are caught by it and survive the sign-off's bench, so the slice's aim of 27
  of 30 is not reached there (26 of 30, bar 26). The top's mutant 95 is caught
  by neither.
- The search-time check takes a reseed whose rate matches a sweep step's own
  rate for that step. A trial with a dwell of two blocks in slice 2 of the
  `sweep` run failed that way, so that slice keeps one block
  ([runs/regfile-checks.rst](runs/regfile-checks.rst)).
- Survivors with a reason but no proof by the sign-off: slice 2, 7 and 103,
  top 11, 15, 30, 92 and 97.
- The top's power check counts each slice with the whole slice run in
  `build/signoff`, whatever its activity, so its figure on the `sweep` run came
  from a whole slice run on that activity; `make acquisition-power` counts the
  slices' sweep power in its table, but its top IR takes the slices at the power
  of the whole run in `build/signoff`.
- An incremental `make acquisition-power` on the development build wrote the
  slice's views again and routed the top again from global routing, although
  no source had changed; the views step follows the dates of its inputs. The
  top's DEF came out identical (MD5), and a clean build is not affected.
- The top is not gated, and the slice's loop, fourth-power stage, read and
  decision pipelines and port registers are not either (reasons in the
  specification's clocking section).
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
| `make regfile-activity` | every bench run with the register-file access checks bound into the macros, in the project's simulator; part of `make signoff` and CI |
| `make acquisition-power` | power and IR of both levels on the `sweep` run's activity, and their tables |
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
