# Chetwynd-CRB

Chetwynd-CRB is a 256-carrier Costas carrier-recovery bank for a LEO telemetry
ground-station receiver, in ASAP7. Eight copies of a hardened slice each track
the 32 carriers of one lane in an interleaved Costas loop and acquire unlocked
carriers with a Doppler sweep and a 16-point FFT. The top holds the lane
stations, a Doppler-aid table, the register port, the MBIST controller and the
24 scan chains. Revision 2 comes in two speed grades with the same ports and
function, built from the same RTL: 1.0 GHz and 1.1 GHz (core clock 0.908 ns).
Both carry the register port's reset mend.

<img src="doc/images/crb_top.png" alt="routed top" width="480">

*The routed top of the 1.1 GHz grade: slices 0 to 3 north, 4 to 7 mirrored
south. The routed slice is in [doc/images/crb_slice.png](doc/images/crb_slice.png),
and the top of the 1.0 GHz part in
[doc/images/crb_top_1000mhz.png](doc/images/crb_top_1000mhz.png).*

## Status

The RTL takes the core reset into the register port through a catch flop and a
two-flop synchronizer (8151c11), so that no reset assertion reaches a port flop
mid-cycle ([runs/register-port-reset.rst](runs/register-port-reset.rst)).

**Release 1.8** is commit 63fea33 ([runs/release-1.8.rst](runs/release-1.8.rst)),
whose release run from a clean clone gave SIGNOFF PASS at all four levels under
the release bars.

**The 1.0 GHz part** passed in that run: SIGNOFF PASS for `crb_slice`
(29 checks) and `crb_top` (30 checks), and no own step of the part failed,
but its hold-buffer counts stay over their targets at both levels (slice 1,088,
top 2,188; rows in `signoff/pending`), so it is not signed off. It is
release 1.5's slice in a top laid out again at 1.0 ns on the mended RTL
([runs/part-1000.rst](runs/part-1000.rst)), since a metal change of release
1.5's top could not carry the mend.

**The 1.1 GHz grade is not signed off.** In the release run of 63fea33 it gave
SIGNOFF PASS for `crb_slice_1100mhz` (29 checks) and `crb_top_1100mhz` (30
checks), but the project's own clock report of its top missed: one spare
flop's clock pin at 60.0 ps against 60 ps. Since then the top's route stage
ends with a clock driver ECO ([runs/clock-eco.rst](runs/clock-eco.rst)), which
upsizes that pin's leaf buffer. In development runs of 19ef78c the report reads
47.9 ps, both levels give SIGNOFF PASS again (29 and 30 checks) and the
top's flat timing, spare report and views were made again without a failure
(its placed steps, such as the shift of the chains, were not run again, since
the ECO changes nothing before the route), but the ECO's layout (top DEF 2f286369) has
had no release run, and the grade's hold-buffer counts miss their targets as
the part's do. The slice keeps release 1.7's layout (DEF 490f1a88).

The testbench's `handover` run now places its first report from what slice 1's
lane shows, so it catches top control mutant 99 at 0.908 ns as well as at
1.0 ns ([runs/mutants-control.rst](runs/mutants-control.rst)). The bench check
passes at every level of both grades with it.

**Release 1.5** (commit bae5669) is the 1.0 GHz part before the mend, with
SIGNOFF PASS at both levels. Each release is built from its own commit, as
[runs/releases.rst](runs/releases.rst) says.

## Targets and results

Figures of the 1.0 GHz part from the release run of 63fea33, and of the
1.1 GHz grade from the development runs of 19ef78c with the clock driver ECO
(slack with 5% OCV):

| target | 1.1 GHz grade | 1.0 GHz part |
|---|---|---|
| setup, slow corner | slice +36.3 ps, top +35.1 ps, flat +36.3 ps (0.908 ns) | slice +37.1 ps, top +89.1 ps, flat +37.0 ps (1.0 ns) |
| hold, fast corner (8 ps uncertainty) | slice +10.3 ps, top +13.2 ps, flat +10.3 ps | slice +8.7 ps, top +11.1 ps, flat +8.7 ps |
| clock slew, every mode and corner (60 ps) | slice 51.7 ps, top 47.9 ps | slice 55.7 ps, top 46.3 ps |
| static IR drop, workload (0.8% slice, 2.2% top) | 0.49%, 0.97% | slice release 1.5's, top 0.89% |
| outline | 10,768.6 and 110,723.7 um² (11,180 and 115,180) | 10,640.5 and 109,592.6 um² (10,650 and 109,700) |
| throughput | 8,811 MS/s (8,800) | 8,000 MS/s (8,000) |
| scan chains (24, at most 2,400 flops, within 10%) | 2,050 to 2,052 flops | 24 chains, every one shifting |
| spare cells (slice 19 um, top 25 um) | 18.2 um, 21.7 um | slice release 1.5's, top 21.2 um |
| hold buffers (slice 900, top 1,100) | 981 and 2,203 (missed) | 1,088 and 2,188 (missed) |

## Open

- The 1.1 GHz grade's top with the clock driver ECO has development runs only;
  its last release run (63fea33) missed the top's clock report at 60.0 ps.
- The sign-off's DRC draws reach 102 of the grade slice's 110 windows (default
  and seeds 1 to 12); the 8 never drawn lie on the west and east edges, and the
  stand-in checks them with 5 others (a `tool:` row).
- Hold buffers over their targets at both levels of both grades (rows in
  `signoff/pending`), so neither grade is signed off.
- Surviving mutants: at 0.908 ns slice 2, 7, 12, 27 and 103, top 11, 15, 30, 92,
  95, 97 and 105. Top mutant 95 and the survivors have reasons but no proof.
  The `handover` run shows a cancelled position that still holds its carrier
  in 10 of the 16 positions of slice 1 only. The top and the slice's loop are not
  clock-gated, and the register files' figures are estimates.
- `ID` still reads revision 2 with the mend, so software cannot tell the
  mended register port from the old one.

CI (`.ci/run`) passed on dee6a09 in 19 min 34 s, from a fresh clone with an
empty environment. The figures above name their runs.

## Building and signing off

You need the installed `signoff` command (only its SIGNOFF PASS counts), the
ASAP7 platform of OpenROAD-flow-scripts, KLayout's Python module, SymbiYosys
and the tools in [tools/README.rst](tools/README.rst), which says which tool
runs each step. Link `build/` to a scratch folder first.

| command | what it does |
|---|---|
| `make signoff` | builds both levels of the 1.1 GHz grade from the RTL and the 1.0 GHz part in `build/part_1000`, signs them off with the project's own checks and writes the hand-off views (`SIGNOFF_ARGS=--release` for the release bars) |
| `make part-1000` | the 1.0 GHz part alone: release 1.5's slice from its commit, the top at 1.0 ns, both sign-offs, the own checks and the views |
| `make sameness` | the grade's RTL against the reference RTL (revision 2 with the register port's reset mend), every port at every edge |
| `make reseed-proof` | the proof of the saturating reseed count |
| `bash .ci/run` | what CI runs |

The documents are the [specification](doc/plan.rst), [interface](doc/interface.rst),
[integration guide](doc/integration.rst), [design review](doc/design_review.rst),
[reference model](doc/model.rst), [testbench](tb/README.rst),
[sameness comparison](tests/sameness/README.rst) and
[scan chain map](doc/chain_map.rst). Records of the runs are in [runs/](runs/README.rst).
