# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7 at 1.0 GHz. Eight copies of a hardened slice
each track the 32 carriers of one lane in an interleaved Costas loop and
acquire unlocked carriers with a Doppler sweep and a 16-point FFT. The top
holds the lane stations, a Doppler-aid table, the register port, the MBIST
controller and the 24 scan chains.

<img src="doc/images/crb_top.png" alt="routed top" width="480">

*The routed top of releases 1.2 and 1.3: slices 0 to 3 north, 4 to 7 mirrored
south. The routed slice is in
[doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

**Release 1.3** is commit a971214, tag `release-1.3`, and is **signed off**:
from a clean clone, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
`crb_slice` (29 checks) and `crb_top` (30 checks), and the project's own
checks all passed ([runs/release-1.3.rst](runs/release-1.3.rst)).

Release 1.4 (spare cells and a metal-programmable revision) and release 1.5
(revision 2, metal-only on 1.4's base) are in progress. Earlier
releases and the open items in full are in [runs/releases.rst](runs/releases.rst).

## Targets and results

Figures come from the record runs s12/slice-record and s12/top-record and
the runs in the last column ([runs/README.rst](runs/README.rst)), with 5% OCV.

| target | specification | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| slice logic power, workload | at most 10.0 mW | 5.8 mW | as 1.2 | power, runs/power |
| register files' power, workload | reported | 13.2 mW, searcher's macros on in 0.0% of cycles | as 1.2 | power, `make gate-activity` |
| slice hold buffers | at most 900 | 942 (missed) | as 1.2 | `make hold-buffers`, runs/hold-buffers |
| top hold buffers | at most 1,100 | 2,013 (missed) | as 1.2 | `make hold-buffers`, runs/hold-buffers |
| power, workload, whole block | none set | 160 mW (slice 19.0 mW) | as 1.2 | power |
| power, `sweep` run | reported, an estimate | not reported | slice 25.4 mW, whole block 212 mW | runs/acquisition-power |
| core clock, setup | 1.0 GHz at SS | slice +60.9 ps, top +115.3 ps, flat +60.9 ps, shift +937.0 ps | as 1.2 | record runs, flat timing |
| hold | at FF, 8 ps uncertainty | slice +8.1 ps, top +10.2 ps, flat +8.1 ps | as 1.2 | record runs, flat timing |
| slice alone and flat | agree within 5 ps | 0.0 ps | as 1.2 | flat timing |
| clock slew | 60 ps | slice 53.0 ps, top 43.3 ps; taps within 5.4 ps, lane port registers 9.9 ps | as 1.2 | `make clock-report-slice clock-report-top` |
| bank throughput | 8,000 MS/s | 8,000 MS/s | as 1.2 | bench `workload` |
| port-to-port latency | at most 16 cycles | 11 cycles | as 1.2 | bench `workload` |
| loop update | write by e9 | e8, bit-exact with 1.1 | as 1.2 | bench `workload`, `partial`, `corners` |
| march | at most 5,000 cycles | 1,367 cycles | as 1.2 | bench `march`, gatesim |
| slice size | about 28,000 cells | 29,352 | as 1.2 | synthesis |
| top size | about 12,000 cells | 14,041 | as 1.2 | synthesis |
| SLVT share | at most 32% a level | slice 11.5%, top 0.6% | as 1.2 | placement |
| slice utilization | 54% after global placement | 53.9% | as 1.2 | `make check-floorplan` |
| outline | slice 10,650 um², top 109,700 um² | 10,619 and 109,341 um² | as 1.2 | sign-off goals |
| static IR drop | 0.8% slice, 2.2% top | 0.46%, 0.85/0.88% | as 1.2; `sweep` run 0.61%, 1.13/1.17% | record runs, runs/acquisition-power |
| scan chains | 24, at most 2,400 flops, within 10% | 2,049 to 2,052 flops | as 1.2 | `make chain-map-top shift-top` |
| DRC | no marker | none in 105 of 110 slice windows and 548 of 1,128 top windows, the other 5 by the stand-in | as 1.2 | runs/drc-draws-1.2, `make drc-stand-in-slice` |
| coverage | 90% lines and branches | met | met | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | slice 26/30, 17/20; top 26/30, 12/20 (open) | slice 26/30, 19/20; top 27/30, 16/20 | sign-off mutants, runs/mutants-control |

## Open

- Hold buffers at both levels (see the table), rows in `signoff/pending`.
- The sign-off's DRC draws never reach five slice windows, which `make
  drc-stand-in-slice` stands in for.
- The register-file access check is only the project's own, so the slice's
  mutant aim of 27 of 30 is missed in the sign-off (26). No check catches the
  top's mutant 95.
- Survivors with a reason but no proof: slice 2, 7 and 103, top 11, 15, 30, 92 and 97.
- The search-time check takes a reseed at a step's own rate for that step, so
  slice 2 of the `sweep` run keeps a one-block dwell.
- The top's power check and IR count each slice at its whole run's power.
- An incremental `make acquisition-power` rebuilt views and routing with no
  source changed.
- The top and the slice's loop and port registers are not clock-gated.
- The register files have an abstract, typical-only model, so figures that
  include them are estimates, and their layout is not in the GDS.
- The top's `min_period` check at the slices' clock pins passes by 44.0 ps, its
  smallest margin.
- The ECO layout steps were tried on release 1.3 only. Release 1.4's placement
  digests are not committed yet, and no sign-off has judged an ECO layout.

## Building and signing off

You need the installed `signoff` command (only its SIGNOFF PASS counts), the
ASAP7 platform of OpenROAD-flow-scripts, KLayout's Python module and the tools
in [tools/README.rst](tools/README.rst), which says which tool runs each step.
Link `build/` to a scratch folder first.

| command | what it does |
|---|---|
| `make` | both levels through placement, with their early sign-off |
| `make signoff` | everything from the sources: both sign-offs, the project's own checks and the hand-off views (`SIGNOFF_ARGS=--release` for the release bars) |
| `make eco-crb_slice`, `make eco-crb_top` | the metal-only ECO of a level on its frozen base, into `build/eco/` (record "ECO route prototype") |
| `bash .ci/run` | what CI runs |

More targets are in [runs/releases.rst](runs/releases.rst). The
documents are the [specification](doc/plan.rst), [interface](doc/interface.rst),
[integration guide](doc/integration.rst), [design review](doc/design_review.rst),
[reference model](doc/model.rst), [testbench](tb/README.rst) and
[scan chain map](doc/chain_map.rst).
