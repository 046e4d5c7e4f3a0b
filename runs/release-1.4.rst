Release 1.4
===========

Release 1.4 is built from commit aa1dd57. It puts spare cells and a
metal-programmable revision field into the base layers of both levels and changes no function: the
ID register still reads revision 1. It is **signed off**: both levels end with SIGNOFF PASS under the
release bars, and every check of the project's own passed.

Release 1.4 is the frozen base of revision 2 (release 1.5). Its RTL, bench and flow scripts stay as
they are, and the placement digests ``eco/crb_slice.placement`` and ``eco/crb_top.placement``
(written by ``make eco-digest-crb_slice eco-digest-crb_top`` from the development build, whose DEFs
the release run rebuilt exactly) hold every cell's name, master, place and orientation, fill
included.

Run
---

A clean clone of aa1dd57 beside the locked limits, with ``build/`` linked to an empty folder, ran
every level from its sources through both whole sign-offs with the release bars, the project's own
checks and the hand-off views, in one command on 15 cores shared with the development runs of
revision 2::

    git clone -b rel-1.4 <repository> rel14 && cd rel14
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

It took 74 min 23 s (04:10 to 05:25 UTC) and ended with ``Every step passed``. Both final DEFs are
MD5-identical to the development build's (slice 2a54020b, top b646a103), and ``make
check-base-digest`` found both equal to the committed digests. A first release run of e8630e4 was
stopped after its slice had passed, because ``make spare-report`` could not read the instance power
table's header (fixed in aa1dd57, which changes no file that the layout or the sign-off reads).

Sign-off verdicts
-----------------

Lines of the run's log, with the mutant items from each level's report.json.

Slice (``signoff run signoff/crb_slice.toml -j 8 --release``)::

    PASS  drc          3 of 3 items passed, 963 s
            note: the deck ran on 36 of the die's 110 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1189 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/crb_top.toml -j 8 --release``)::

    PASS  crossings    13 of 13 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 2246 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2790 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The survivors are those of release 1.3: slice 2, 7, 12, 27 and 103, top 11, 15, 30, 92, 95, 97 and
105 (runs/mutants-control.rst). ``signoff/pending`` held its three rows of the project's own, which
neither verdict names.

Every own step passed: the DRC stand-in of the five slice windows, both clock reports in every mode
and corner, flat timing in func, mbist and shift at both corners with the slice's paths within
0.0 ps, the chain maps and shift simulations (3 and 24 chains), the four-state check, the
register-file activity check (12 of 12 runs) and its bad case (12 of 12 failing), the floorplan
check (slice 53.9%), both spare reports and their bad case, the placement digests and the views.

What changed in the layout
--------------------------

Spare cells. ``flow/common/spare_cells.tcl`` places them after global placement, from the placed
design by query: the core, the macros with their halo, the hard blockages and the fixed cells are
read from the database. The slice has 20 groups: 16 at the middle of the standard cells of each
square of a 4 by 4 grid and 4 beside the configuration registers, the searcher's position state and
the two context collars. The top places groups until every standard cell of the spine and the lane
stations lies within 22 um of one, 3 um inside the specification's 25 um for the moves of
legalization. Where no row near the point is wide enough for a whole group, as in the 1.45 um strip
west of slices 0 and 4, its cells are stacked in the nearest free sites.

The spare flops are taken off the clock while each tree is built and hung on the nearest leaf after
it (``flow/common/spare_cells.tcl``, ``flow/common/spare_clocks.tcl``). Built as sinks, they pulled
a slice leaf across the core, and ``make clock-report-slice`` found 65.7 ps of slew at the slow
corner. With them hung afterwards, the slice tree's root carried the four register-file feeds and
two leaves at 63 to 64 ps, so ``flow/crb_slice/cts.tcl`` now sizes the feeds' driver up to
BUFx16f. The slice's worst clock slew is then 55.7 ps (slow) and the top's 49.2 ps.

Outline. The spares take 24.2 um² of the slice, which put a first build at 54.0% (0.5400703) of the
old core. A core one row taller held 54% but moved the north register files up by a row, and on that
build the router left a short and five spacing faults at two pins of ``u_bin_mem``. The release core
is eight sites wider (105.732 by 96.66 um), four of them out of the east margin, and the die is
107.676 by 98.82 um.

Revision cells. The ID register's revision field comes from ``crb_revision`` (instance
``u_revision``), eight pairs of TIEHIx1 and TIELOx1 that synthesis keeps and
``flow/crb_top/pre_floorplan.tcl`` marks ``dont_touch`` before the floorplan's removal of dead logic
and its tie repair, which stops the run unless it finds all 16. ``flow/crb_top/place.tcl`` places
each pair side by side at the load of its bit.

Figures
-------

From the development record runs of aa1dd57's sources (the release run's figures are within the
record check's 2%), ``make spare-report`` and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - spare groups, cells, area
     - 20, 280, 24.2 um²
     - 37, 518, 44.8 um²
   * - farthest standard cell from a group
     - 18.3 um (about 18)
     - 21.5 um of the spine and stations (at most 25)
   * - standard cells with and without the spares
     - 33,621 and 33,341
     - 27,509 and 26,991
   * - utilization after global placement
     - 53.9% with the spares, 53.7% without
     - not a target (the core is the slices')
   * - power of the spares (instance report)
     - 0.025 mW of 11.559 mW
     - 0.046 mW of 8.024 mW
   * - power, workload (sign-off)
     - 18.96 mW
     - 159.70 mW
   * - die area (goal)
     - 10,640.5 um² (at most 10,650)
     - 109,592.6 um² (at most 109,700)
   * - setup, slow corner
     - +37.1 ps
     - +100.0 ps
   * - hold, fast corner
     - +8.7 ps
     - +1.3 ps
   * - flat timing, slow setup and fast hold
     - func +37.0 / +4.6 ps, shift +949.5 / +1.2 ps, mbist +37.0 / +4.6 ps; slice paths within 0.0 ps
     -
   * - clock slew, worst pin of the tree
     - 55.7 ps (slow)
     - 49.2 ps (slow)
   * - static IR drop, workload
     - 0.46%
     - 0.83% (VDD), 0.89% (VSS)
   * - SLVT share
     - 11.6%
     - 0.3%
   * - hold buffers (target)
     - 1,088 (900, missed)
     - 1,753 (1,100, missed)
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 16 of 20
   * - scan chains
     - 3 of 1,916 to 1,917 flops
     - 24 of 2,049 to 2,052 flops

The slice's setup fell from +60.9 ps (release 1.3) to +37.1 ps and the top's hold from +10.2 to
+1.3 ps (``reg_wdata[20]`` to ``u_reg_port.cross_wdata[20]`` in shift at the fast corner); both still
pass. The top's setup fell from +115.3 to +100.0 ps in the record run; an earlier development
build of the same sources before the spare flops were hung after the tree gave +41.3 ps. The
slice's hold buffers rose from 942 to 1,088, the top's fell from 2,013 to 1,753; both rows stay in
``signoff/pending``.

A first whole sign-off of the development top failed ``crossings`` only: the stitching by place now
ends chain 1's top segment on the register port's flops, so the lockup latch ``scan_lockup_1_1``
(``reg_clk``) feeds ``u_slice_0.scan_in[1]``. It joined the scan-only crossing entry of the other two
such latches, and ``--only crossings`` then passed. ``make spare-report`` stopped on the instance
power table's header in the first release attempt of e8630e4, which was stopped and restarted on
aa1dd57 with the fix.

Not run
-------

Acquisition power on the ``sweep`` run's activity was measured for the slice only, after the
release, on the development build of the same layout: ``signoff run signoff/crb_slice.toml --only
power,ir -D activity=test=sweep`` gave 25.39 mW (18.96 mW on the workload) and a static IR drop of
0.61% (VDD) and 0.50% (VSS) against the slice's 0.8%. ``make acquisition-power`` itself stopped,
because its table reads the slice's whole run in ``build/signoff/crb_slice``, which then held the
revision 2 run. The top's sign-off counts each slice with that whole run's workload power, so its
``sweep`` run (160.08 mW, IR 0.83% and 0.89%) does not measure the top while the searchers are busy,
and no whole slice run on the ``sweep`` activity was made for it. The top's IR on the ``sweep`` run
is therefore not measured for release 1.4; release 1.3's (1.13% and 1.17% against 2.2%) is of the
release 1.3 layouts. The sign-off's DRC draws of the release 1.4 slice
were not repeated beyond the default draw (``signoff/pending``, ``crb_slice-drc-windows``).
