# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7. Eight copies of a hardened slice each track
the 32 carriers of one lane in an interleaved Costas loop and acquire unlocked
carriers with a Doppler sweep and a 16-point FFT. The top holds the lane
stations, a Doppler-aid table, the register port, the MBIST controller and the
24 scan chains. Revision 2 comes in two speed grades with the same ports and
function: 1.0 GHz (release 1.5) and 1.1 GHz (release 1.7, core clock
0.908 ns). The register port's reset mend is laid out in the 1.1 GHz grade
only.

<img src="doc/images/crb_top.png" alt="routed top" width="480">

*The routed top of the 1.1 GHz grade: slices 0 to 3 north, 4 to 7 mirrored
south. The routed slice is in [doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

The RTL takes the core reset into the register port through a catch flop and a
two-flop synchronizer (8151c11), so that no reset assertion reaches a port flop
mid-cycle ([runs/register-port-reset.rst](runs/register-port-reset.rst)).

**Release 1.7** is the 1.1 GHz grade on that RTL, commit bcca272
([runs/release-1.7.rst](runs/release-1.7.rst)). Its slice layout is release
1.6's, and its top was laid out again. It is **not signed off**. From a clean
clone, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF FAIL at both levels,
with 25 checks passed at each. As in release 1.6, what failed is the bench's
`aid` run, unchanged since revision 2: it fails its own stimulus check at
0.908 ns (it restarts a schedule 7 cycles after a symbol where it needs 9),
which fails the bench, coverage, mutant and gate-level checks, and the top's
levels check with them. The same checks at 1.0 ns on the same RTL and netlists
pass (`make bench-1000`). One own step failed as well: the top's clock report
finds a spare flop's clock pin at 60.0 ps against 60 ps.

**Release 1.6** (commit d10606e) is the 1.1 GHz grade before the mend, with the
same misses but the clock report's. **Release 1.5** (commit bae5669) is the
1.0 GHz grade of revision 2: release 1.4's base layers with a metal change,
signed off with SIGNOFF PASS at both levels. Its layout still has the register
port before the mend. **Release 1.4** (commit aa1dd57) is signed off. Each
release is built from its own commit, as [runs/releases.rst](runs/releases.rst)
says.

## Targets and results of the 1.1 GHz grade

Figures of the release run of bcca272 (slack with 5% OCV):

| target | specification | release 1.7 |
|---|---|---|
| setup, slow corner | 0.908 ns | slice +36.3 ps, top +37.8 ps, flat +36.3 ps |
| hold, fast corner | 8 ps uncertainty | slice +10.3 ps, top +13.2 ps, flat +10.3 ps |
| clock slew, every mode and corner | 60 ps | slice 51.7 ps, top 60.0 ps at a spare flop (missed by the project's report; the sign-off's 42.4 ps) |
| static IR drop, workload | 0.8% slice, 2.2% top | 0.49%, 0.97% |
| static IR drop, sweep | 0.8% slice, 2.2% top | 0.65%, 1.29% (each slice at its sweep power) |
| power, workload and sweep | reported | slice 20.68 and 27.39 mW, block 174.4 and 228.5 mW |
| outline | slice 11,180 um², top 115,180 um² | 10,768.6 and 110,723.7 um² |
| slice utilization, spares counted | 54% | 53.8% after placement |
| SLVT share | at most 32% a level | slice 12.2%, top 3.6% of final cells |
| throughput | 8,800 MS/s | 8,811 MS/s |
| scan chains | 24, at most 2,400 flops, within 10% | 2,050 to 2,052 flops |
| spare cells | slice within 19 um, top within 25 um | 18.2 um, 21.7 um |
| hold buffers | slice 900, top 1,100 | 981 and 2,203 (missed) |

## Open

- The 1.0 GHz grade has not been laid out or signed off with the register
  port's reset mend. Its layout (release 1.5) has the register port of
  revision 2, whose core reset can still mix a read's data or an access's
  address near a `reg_clk` edge. A metal-only change cannot make the mend, since
  no spare flop of that top is on `reg_clk`; the grade needs a new run of its
  top on release 1.5's slice.
- The top's clock report: one spare flop's clock pin at 60.0 ps (a row in
  `signoff/pending`; two repeater layouts that mended it missed the register
  port's port paths).
- The bench's `aid` run at 0.908 ns and the coverage, mutant and
  gate-level items that it stops (rows in `signoff/pending`).
- The sign-off's DRC draws reach 97 of the slice's 110 windows (default and
  seeds 1 to 8); the stand-in checks the other 13 (a `tool:` row).
- Hold buffers at both levels.
- Top mutant 95 and the survivors with reasons but no proof; the top and the
  slice's loop are not clock-gated; the register files' figures are estimates.
  `ID` still reads revision 2 with the mend, so software cannot tell the
  mended register port from the old one.

CI (`.ci/run`) passed on 70553a1 in 17 min 31 s while the release run of bcca272 shared the machine.

## Building and signing off

You need the installed `signoff` command (only its SIGNOFF PASS counts), the
ASAP7 platform of OpenROAD-flow-scripts, KLayout's Python module, SymbiYosys
and the tools in [tools/README.rst](tools/README.rst), which says which tool
runs each step. Link `build/` to a scratch folder first.

| command | what it does |
|---|---|
| `make signoff` | builds both levels of the 1.1 GHz grade from the RTL, signs them off with the project's own checks and writes the hand-off views (`SIGNOFF_ARGS=--release` for the release bars) |
| `make bench-1000` | the bench's checks at the 1.0 ns clock on the same RTL and netlists |
| `make sameness` | the grade's RTL against the reference RTL (revision 2 with the register port's reset mend), every port at every edge |
| `make reseed-proof` | the proof of the saturating reseed count |
| `bash .ci/run` | what CI runs |

The documents are the [specification](doc/plan.rst), [interface](doc/interface.rst),
[integration guide](doc/integration.rst), [design review](doc/design_review.rst),
[reference model](doc/model.rst), [testbench](tb/README.rst),
[sameness comparison](tests/sameness/README.rst) and
[scan chain map](doc/chain_map.rst). Records of the runs are in [runs/](runs/README.rst).
