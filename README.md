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

**Release 1.6** is the 1.1 GHz grade of revision 2, commit d10606e
([runs/release-1.6.rst](runs/release-1.6.rst)). Its RTL is revision 2's, file
for file, and both levels have new base layers closed at 0.908 ns. It is
**not signed off**. From a clean clone, `make signoff SIGNOFF_ARGS=--release`
gave SIGNOFF FAIL at both levels, with 25 checks passed at each, and every
own step passed. What failed is the held bench of revision 2: its `aid` run
fails its own stimulus check at 0.908 ns (it restarts a schedule 7 cycles
after a symbol where it needs 9), which fails the bench, coverage, mutant and
gate-level checks, and the top's levels check with them. The same checks at
1.0 ns on the same RTL and netlists passed in that run (`make bench-1000`;
mutants slice 27/30 and 19/20, top 27/30 and 16/20), and the grade's RTL gives
revision 2's ports in every cycle of every run (`make sameness`). A first
release run, of 510ad9f, had failed the DRC stand-in and the top's spare
reach; d10606e mends both.

**Release 1.5** (commit bae5669) is the 1.0 GHz part of revision 2: release
1.4's base layers with a metal change, signed off with SIGNOFF PASS at both
levels. **Release 1.4** (commit aa1dd57) is signed off. Each release is built
from its own commit, as [runs/releases.rst](runs/releases.rst) says.

## Targets and results of the 1.1 GHz grade

Figures of the release run of d10606e (slack with 5% OCV):

| target | specification | release 1.6 |
|---|---|---|
| setup, slow corner | 0.908 ns | slice +36.3 ps, top +22.6 ps, flat +22.6 ps |
| hold, fast corner | 8 ps uncertainty | slice +10.3 ps, top +13.6 ps, flat +10.3 ps |
| clock slew, every mode and corner | 60 ps | slice 51.7 ps, top 47.1 ps |
| static IR drop, workload | 0.8% slice, 2.2% top | 0.49%, 0.97% |
| static IR drop, sweep | 0.8% slice, 2.2% top | 0.65%, 1.29% (each slice at its sweep power) |
| power, workload and sweep | reported | slice 20.68 and 27.39 mW, block 174.5 and 228.6 mW |
| outline | slice 11,180 um², top 115,180 um² | 10,768.6 and 110,723.7 um² |
| slice utilization, spares counted | 54% | 53.8% after placement |
| SLVT share | at most 32% a level | slice 12.2%, top 4.8% of final cells |
| throughput | 8,800 MS/s | 8,811 MS/s |
| scan chains | 24, at most 2,400 flops, within 10% | 2,049 to 2,052 flops |
| spare cells | slice within 19 um, top within 25 um | 18.2 um, 21.5 um |
| hold buffers | slice 900, top 1,100 | 981 and 1,962 (missed) |

## Open

- The held bench's `aid` run at 0.908 ns and the coverage, mutant and
  gate-level items that it stops (rows in `signoff/pending`).
- The sign-off's DRC draws reach 97 of the slice's 110 windows (default and
  seeds 1 to 8); the stand-in checks the other 13 (a `tool:` row).
- Hold buffers at both levels.
- Top mutant 95 and the survivors with reasons but no proof; the top and the
  slice's loop are not clock-gated; the register files' figures are estimates.

CI (`.ci/run`) passed on 5777272 in 9 min 17 s on a quiet machine.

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
