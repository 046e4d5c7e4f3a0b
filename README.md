# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7 at 1.0 GHz. Eight lanes of matched-filtered
symbols, one a cycle each, feed eight copies of a hardened slice partition.
Each slice tracks the 32 carriers of its lane in one interleaved Costas loop,
detects lock, and acquires unlocked carriers with a Doppler sweep and a
streaming FFT of the symbols' fourth power. The top holds the lane stations, a
Doppler-aid table, an asynchronous register port, the MBIST controller for all
32 register-file macros, and the scan chains through the slices.

![placed slice](doc/images/crb_slice_placed.png)

*The slice after global placement (commit 18a9863): context macros on the
spine edge (bottom), searcher macros in the far corners, M6 straps and the
bands left free for the top.*

The design is **not signed off**. This repository holds the specification,
the RTL, the reference model and testbench, constraints by mode, and the flow
of both levels. The state of each target is below, and open items are listed
in `signoff/pending` and `tb/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | slice +35.9 ps, top +227 ps at global placement, ideal clocks | place-1, 18a9863 |
| hold | at FF, 8 ps uncertainty | not yet repaired (−18.2 ps slice, −5.6 ps top before repair) | place-1, 18a9863 |
| bank throughput | 8,000 MS/s | 8,000 MS/s | bench `workload` |
| port-to-port latency | at most 16 cycles | 11 cycles | bench `workload` |
| loop update | write at e9 at the latest | e8 (by construction; loop cases bit-exact with the model) | bench `workload` |
| march | at most 5,000 cycles | 1,367 cycles | bench `march` |
| slice size | about 28,000 cells | 29,214 cells (FFT_POINTS = 16) | synth, 18a9863 |
| top size | about 12,000 cells | 13,827 cells | synth, 18a9863 |
| SLVT share | at most 32% a level | slice 9.3%, top 0% after placement | place-1, 18a9863 |
| slice utilization | 54% | 55.2% after placement | place-1, 18a9863 |
| channels | at most 12 um | 10 um | place-1, 18a9863 |
| scan chains | 24, at most 2,400 flops, within 10% | 2,164 to 2,167 on a trial top | chain map |
| static IR drop | 0.8% slice, 2.2% top | not yet run | |

## Using the repository

You need the installed sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), the kit's ASAP7 platform of OpenROAD-flow-scripts, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Make `build/` a link to a scratch folder before the first run.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan and placement of both levels, and their early sign-off |
| `make ci-flow` | the slice through global placement, its floorplan checks and its proof against the RTL |
| `bash .ci/run` | what CI runs on every change |
| `python3 model/test_model.py` | self-check of the reference model |
| `python3 scripts/gen_cases.py` | regenerates the vector cases in `tests/cases/` |

## Documents

- [Specification](doc/plan.rst), with the floorplan, clocking, budgets and bit-exact arithmetic
- [Interface](doc/interface.rst): ports, register port, register map and request outcomes
- [Design review](doc/design_review.rst)
- [Reference model](doc/model.rst) and [testbench](tb/README.rst)
- [Scan chain map](doc/chain_map.rst)
- [Runs](runs/README.rst)

## Open

- Clock trees, routing, GDS, abstracts and whole sign-off runs of both levels.
- Coverage and mutants of the testbench.
- The test clock mux is mapped with a consensus term, so the functional
  constraints stop `core_clk` at the register-port flops' clock pins.
