# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7 at 1.0 GHz. Eight copies of a hardened slice
each track the 32 carriers of one lane in an interleaved Costas loop and
acquire unlocked carriers with a Doppler sweep and a 16-point FFT. The top
holds the lane stations, a Doppler-aid table, the register port, the MBIST
controller and the 24 scan chains.

<img src="doc/images/crb_top.png" alt="routed top" width="480">

*The routed top of release 1.4, the base layers of revision 2: slices 0 to 3
north, 4 to 7 mirrored south. The routed slice is in
[doc/images/crb_slice.png](doc/images/crb_slice.png).*

## Status

**Release 1.5** is revision 2, commit bae5669, tag `release-1.5`: release
1.4's base layers with a metal change, in which the reseed count saturates at
0xFFFF and `ID` reads revision 2. From a clean clone, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS for `crb_slice_eco` (30 checks) and
`crb_top_eco` (31 checks), frozen base layers and no cell added or moved. One
own check of that run, the edit's cone proof, could not start for a missing
make rule; cd95171 adds it, and the proof passed on the run's build. A
release run of b141605 passed every step up to the top's sign-off, where it
was stopped for time ([runs/release-1.5.rst](runs/release-1.5.rst)).

**Release 1.4** is commit aa1dd57, tag `release-1.4`, and is **signed off**:
from a clean clone, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
`crb_slice` (29 checks) and `crb_top` (30 checks), and every check of the
project's own passed ([runs/release-1.4.rst](runs/release-1.4.rst)). It adds
spare cells and a metal-programmable revision field and changes no function.

Earlier releases are in [runs/releases.rst](runs/releases.rst).

## Targets and results

Figures of release 1.4 come from the development record runs of its sources,
which its release run repeats within the record check's 2%
([runs/release-1.4.rst](runs/release-1.4.rst)); those of revision 2 from its
release run ([runs/release-1.5.rst](runs/release-1.5.rst)). Slack has 5% OCV.

| target | specification | release 1.4 | release 1.5 (revision 2) |
|---|---|---|---|
| setup, slow corner | 1.0 GHz | slice +37.1 ps, top +100.0 ps, flat +37.0 ps | as 1.4 |
| hold, fast corner | 8 ps uncertainty | slice +8.7 ps, top +1.3 ps, flat +1.2 ps | as 1.4 |
| clock slew, every mode and corner | 60 ps | slice 55.7 ps, top 49.2 ps | as 1.4 |
| static IR drop, workload | 0.8% slice, 2.2% top | 0.46%, 0.83/0.89% | as 1.4 |
| power, workload | reported | slice 18.96 mW, block 159.7 mW | as 1.4 |
| outline | slice 10,650 um², top 109,700 um² | 10,640.5 and 109,592.6 um² | as 1.4 |
| slice utilization, spares counted | 54% | 53.9% (53.7% without) | as 1.4 |
| spare cells | slice 20 groups, about 18 um; top within 25 um | 20 groups, 18.3 um; 37 groups, 21.5 um | 2 cells of slice group g02 used |
| revision cells | 8 pairs | 8 pairs, revision 1 | revision 2 |
| ECO targets | 0 cells added, removed, resized or moved | not an ECO | 0 cells; 7 slice nets and 2 top nets rerouted, none a clock net |
| reseed count | saturates at 0xFFFF (revision 2) | wraps (revision 1) | proved (`make reseed-proof`) |
| SLVT share | at most 32% a level | slice 11.6%, top 0.3% | as 1.4 |
| scan chains | 24, at most 2,400 flops, within 10% | 2,049 to 2,052 flops | as 1.4 |
| hold buffers | slice 900, top 1,100 | 1,088 and 1,753 (missed) | as 1.4 |
| mutants | 85% of 30, 70% of 20 | slice 26/30, 19/20; top 27/30, 16/20 | as 1.4 |
| bench | held vector cases bit-exact | passes | passes |

## Open

- Hold buffers at both levels, rows in `signoff/pending`.
- Five slice DRC windows that the sign-off's draws never reached in release
  1.3 stand on a `tool:` row, with `make drc-stand-in-slice` in their place;
  the draws of release 1.4 were not counted again.
- Top mutant 95 survives the sign-off's bench; only the project's own
  register-file check catches it. The slice's aim of 27 of 30 is not met (26).
- Survivors with a reason but no proof: slice 2, 7 and 103, top 11, 15, 30, 92
  and 97.
- The search-time check leaves a hold that ends in a reseed at its own step's
  rate untimed.
- The top and the slice's loop and port registers are not clock-gated.
- The register files have an abstract, typical-only model, so figures that
  include them are estimates, and their layout is not in the GDS.
- Thin hold margins: the top's +1.3 ps and flat shift +1.2 ps.
- Release 1.5's run missed the edit's cone proof for a make rule, fixed in
  cd95171; the release run of b141605 was stopped before its top sign-off.
- The `sweep` run: slice 25.39 mW and IR 0.61% on the release 1.4 layout; the
  top's IR on it was not measured for release 1.4 or 1.5.

## Building and signing off

You need the installed `signoff` command (only its SIGNOFF PASS counts), the
ASAP7 platform of OpenROAD-flow-scripts, KLayout's Python module, SymbiYosys
and the tools in [tools/README.rst](tools/README.rst), which says which tool
runs each step. Link `build/` to a scratch folder first.

| command | what it does |
|---|---|
| `make signoff` | builds the release 1.4 base, checks it against `eco/*.placement`, applies revision 2 and signs it off with the project's own checks and hand-off views (`SIGNOFF_ARGS=--release` for the release bars) |
| `make signoff-base` | signs off the release 1.4 base alone |
| `make eco-crb_slice`, `make eco-crb_top` | the metal-only ECO of a level on its base |
| `make reseed-proof` | the proof of the saturating count |
| `bash .ci/run` | what CI runs |

The documents are the [specification](doc/plan.rst), [interface](doc/interface.rst),
[integration guide](doc/integration.rst), [design review](doc/design_review.rst),
[reference model](doc/model.rst), [testbench](tb/README.rst) and
[scan chain map](doc/chain_map.rst). Records of the runs are in [runs/](runs/README.rst).
