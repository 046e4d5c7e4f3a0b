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

![routed top](doc/images/crb_top.png)

*The routed top (commit 9725bfe): slices 0 to 3 in the north row, 4 to 7
mirrored in the south row, the spine between them, lane pins above and below
each column. The routed slice is in [doc/images/crb_slice.png](doc/images/crb_slice.png).*

The slice partition is **signed off**: its whole run of the sign-off command
gave SIGNOFF PASS (28 checks, commit 9725bfe layout, run signoff-4). The top
is **not signed off**: its whole run is OPEN, with 25 checks passed and the
misses listed below and, with their figures, in `signoff/pending`. The RTL is
frozen at commit 59c50cf.

## Targets and results

Figures are from the runs named in the last column; `runs/README.rst` gives
each run's commit and record.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | slice +41.8 ps, top +61.7 ps; flat across both levels +31.3 ps (func and mbist) | slice signoff-4, top signoff-3, flat timing |
| hold | at FF, 8 ps uncertainty | slice +16.1 ps, top +6.4 ps; flat +6.1 ps in all three modes | same |
| scan shift | 200 MHz | flat setup +960 ps, hold +6.1 ps | flat timing |
| bank throughput | 8,000 MS/s | 8,000 MS/s | bench `workload` |
| port-to-port latency | at most 16 cycles | 11 cycles | bench `workload` |
| loop update | write by e9 | e8; loop cases bit-exact with the model | bench `workload`, `partial`, `corners` |
| march | at most 5,000 cycles | 1,367 cycles; a stuck bit fails exactly its macro, RTL and netlists | bench `march`, slice gatesim |
| slice size | about 28,000 cells | 29,214 cells at FFT_POINTS = 16 | synthesis, runs/synth-fft-points |
| top size | about 12,000 cells | 13,827 cells | synthesis |
| SLVT share | at most 32% a level | slice 9.9%, top 0% | slice signoff-4, top place |
| slice utilization | 54% | 55.2% placed, **65.9% routed** (open) | slice signoff-4 |
| channels | at most 12 um | 10 um | top floorplan check |
| clock taps | at most 10 ps apart | 8.4 ps at SS, 4.7 ps at FF | `make clock-report-top` |
| lane port registers | within 50 ps of their mean | 17.2 ps at SS | `make clock-report-top` |
| scan chains | 24, at most 2,400 flops, within 10% | 2,043 to 2,047 flops, 50 lockup latches; all 24 shift | `make chain-map-top shift-top` |
| static IR drop | 0.8% slice, 2.2% top | slice 0.78%, top 1.85% | slice signoff-4, top signoff-3 |
| coverage | 90% lines and branches | met | bench, sign-off coverage |
| mutants | 85% of 30, 70% of 20 | top 27 of 30, 14 of 20; slice 26 of 30, 19 of 20 | runs/mutants-first |

## Open

- Top DRC: 4,248 deck markers. The power grid's via stacks break the M6 and M7
  maximum width (263 and 189 markers); 3,772 M4 width-multiple and 24 M4
  spacing markers are not yet traced.
- Top equivalence: the sign-off command's scan entry names top-level ports
  only, so the 24 stitched slice scan inputs read as a difference (a `tool:`
  row; the chain map and the shift simulation of all 24 chains stand in). The
  RTL check also reports 192 next states in the aid table's pending bits,
  not yet traced.
- The top has no recorded sign-off figures yet (`record`).
- Slice utilization: 65.9% after routing against 54%, because about 6,100
  hold buffers sit on the scan shift paths between neighbouring flops.
- The test clock mux is mapped with a consensus term, so the functional
  constraints stop `core_clk` at the register-port flops' clock pins.
- Scan paths through the top's lockup latches carry a multicycle of five in
  the functional modes; no proof or assertion stands behind it yet.
- Hand-off views of the top itself (LEF, Liberty) are not written.

## Using the repository

You need the installed sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), the ASAP7 platform of OpenROAD-flow-scripts, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Make `build/` a link to a scratch folder before the first run.

| command | what it does |
|---|---|
| `make` | both levels from synthesis to placement, and their early sign-off |
| `make gds-slice views-slice` | the slice through clock tree, routing and GDS, and its abstract and timing views |
| `make gds-top` | the top through clock tree, routing and GDS with the slices merged |
| `make clock-report-slice clock-report-top flat-timing chain-map-top shift-top` | the project's own checks of the routed levels |
| `make signoff-slice signoff-top` | the whole sign-off of each level |
| `bash .ci/run` | what CI runs on every change |
| `python3 model/test_model.py` | self-check of the reference model |

## Documents

- [Specification](doc/plan.rst), with the floorplan, clocking, budgets and bit-exact arithmetic
- [Interface](doc/interface.rst): ports, register port, register map and request outcomes
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Reference model](doc/model.rst) and [testbench](tb/README.rst)
- [Scan chain map](doc/chain_map.rst)
- [Runs](runs/README.rst)
