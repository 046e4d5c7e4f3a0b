# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7. Eight copies of a hardened slice each track
the 32 carriers of one lane in an interleaved Costas loop and acquire unlocked
carriers with a Doppler sweep and a 16-point FFT. The top holds the lane
stations, a Doppler-aid table, the register port, the MBIST controller and the
24 scan chains. Revision 2 comes in two speed grades with the same ports and
function: 1.0 GHz (release 1.5) and 1.1 GHz (release 1.6, core clock
0.908 ns).

<img src="doc/images/crb_top.png" alt="routed top" width="480">

*The routed top of the 1.1 GHz grade: slices 0 to 3 north, 4 to 7 mirrored
south. The routed slice is in [doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

**Release 1.6**, the 1.1 GHz grade of revision 2, is this commit's target.
The RTL is revision 2's, file for file, and both levels have new base
layers closed at 0.908 ns. The figures below come from the development runs
of the final layouts (records in `runs/signoff.csv`, commit a0ef350); the
release run's verdicts go into [runs/release-1.6.rst](runs/release-1.6.rst).
Release 1.6 cannot end with SIGNOFF PASS: the held bench of revision 2 fails
its own stimulus check in its `aid` run at 0.908 ns (it passes at 1.0 ns),
which also stops the sign-off's coverage and mutant checks there. Those items
are listed in `signoff/pending`, and the same checks run at 1.0 ns on the
same RTL and netlists stand in (`make bench-1000`).

**Release 1.5** (commit bae5669) is the 1.0 GHz part of revision 2: release
1.4's base layers with a metal change, signed off with SIGNOFF PASS for both
levels ([runs/release-1.5.rst](runs/release-1.5.rst)). **Release 1.4**
(commit aa1dd57) is signed off. Each release is built from its own commit, as
[runs/releases.rst](runs/releases.rst) says.

## Targets and results of the 1.1 GHz grade

| target | specification | 1.1 GHz grade (development runs) |
|---|---|---|
| setup, slow corner | 0.908 ns | slice +36.3 ps, top +58.2 ps |
| hold, fast corner | 8 ps uncertainty | slice +10.3 ps, top +11.8 ps |
| clock slew, every mode and corner | 60 ps | slice 51.7 ps, top 45.0 ps |
| power, workload | reported | slice 20.68 mW, block 174.3 mW |
| outline | slice 11,180 um², top 115,180 um² | 10,768.6 and 110,724 um² |
| slice utilization, spares counted | 54% | 53.8% after placement |
| throughput | 8,800 MS/s | 8,811 MS/s |
| scan chains | 24, at most 2,400 flops, within 10% | 2,049 to 2,052 flops |
| hold buffers | slice 900, top 1,100 | 981 and 2,199 (missed) |

## Open

- The held bench's `aid` run at 0.908 ns, and the coverage, mutant and
  gate-level items that it stops (rows in `signoff/pending`).
- Hold buffers at both levels.
- The slice's DRC windows that the sign-off's draws do not reach (a `tool:`
  row), with `make drc-stand-in-slice` in their place.
- Top mutant 95 and the survivors with reasons but no proof; the top and the
  slice's loop are not clock-gated; the register files' figures are estimates.

## Building and signing off

You need the installed `signoff` command (only its SIGNOFF PASS counts), the
ASAP7 platform of OpenROAD-flow-scripts, KLayout's Python module, SymbiYosys
and the tools in [tools/README.rst](tools/README.rst), which says which tool
runs each step. Link `build/` to a scratch folder first.

| command | what it does |
|---|---|
| `make signoff` | builds both levels of the 1.1 GHz grade from the RTL, signs them off with the project's own checks and writes the hand-off views (`SIGNOFF_ARGS=--release` for the release bars) |
| `make bench-1000` | the bench's checks at the 1.0 ns clock on the same RTL and netlists |
| `make sameness` | the grade's RTL against revision 2's, every port at every edge |
| `make reseed-proof` | the proof of the saturating reseed count |
| `bash .ci/run` | what CI runs |

The documents are the [specification](doc/plan.rst), [interface](doc/interface.rst),
[integration guide](doc/integration.rst), [design review](doc/design_review.rst),
[reference model](doc/model.rst), [testbench](tb/README.rst),
[sameness comparison](tests/sameness/README.rst) and
[scan chain map](doc/chain_map.rst). Records of the runs are in [runs/](runs/README.rst).
