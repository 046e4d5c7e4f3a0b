Release 1.6
===========

Release 1.6 is the 1.1 GHz speed grade of revision 2, built from commit
d10606e. It has the RTL of revision 2, file for file, and new base layers at
both levels, closed at a core clock of 0.908 ns. It is **not signed off**: the
bench of revision 2, which is held fixed, fails its own stimulus check in its
``aid`` run at 0.908 ns, and the sign-off's bench, coverage, mutant and
gate-level checks fail on that run at both levels. Every other check of both
sign-offs passed, and every own step of ``make signoff`` passed.

Two release runs were made. The first, of 510ad9f (below), failed two own
steps: the DRC stand-in, on a fault of the stand-in that b5fb164 mends, and the
top's spare reach. d10606e holds the mended stand-in, spare groups that hold
station cells left over a slice at each of its near edges (979e853; only the
top's layout changed), a whole sweep run of the slice for the top's sweep IR
(6f694f2), and four more DRC draws of the slice (994ee4e).

Run of d10606e
--------------

A clean clone of d10606e beside the locked limits, with ``build/`` linked to an
empty folder, ran every level from its sources through both whole sign-offs
with the release bars, the project's own checks and the hand-off views, in one
command on 15 cores shared with a CI run for its first 15 minutes::

    git clone <repository> rel16b && cd rel16b && git checkout d10606e
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

It took 106 min 56 s (14:21:55 to 16:08:51 UTC) and ended with ``Steps that
failed: signoff-slice signoff-top``. Both final DEFs are MD5-identical to the
development build's (slice 490f1a88, as in the run of 510ad9f; top 920405ab).

Sign-off verdicts of d10606e
----------------------------

Lines of the run's log. Slice (``signoff run signoff/crb_slice_1100mhz.toml -j 8 --release``)::

    FAIL  bench        13 of 14 items passed, 633 s
    PASS  slack        54 of 54 items passed, 662 s
    ERROR coverage     1 of 2 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1069 s
    ERROR mutants      0 of 1 items passed, 1127 s
    FAIL  gatesim      20 of 22 items passed, 1174 s
    PASS  record       19 of 19 items passed, 0 s

Top (``signoff run signoff/crb_top_1100mhz.toml -j 8 --release``)::

    PASS  slack        69 of 69 items passed, 219 s
    FAIL  bench        15 of 16 items passed, 268 s
    ERROR coverage     1 of 2 items passed, 287 s
    ERROR mutants      0 of 1 items passed, 534 s
    FAIL  gatesim      22 of 24 items passed, 536 s
    PASS  drc          3 of 3 items passed, 1615 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

Both ended ``SIGNOFF FAIL`` with 25 checks passed, as in the run of 510ad9f:
the slice failed bench, coverage, mutants and gatesim, the top those and
levels. Every failed item is the bench's ``aid`` run at 0.908 ns (next
section of the first run) and what follows from it. ``make bench-1000`` at
1.0 ns passed at both levels: slice bench 14 of 14, gatesim 22 of 22, mutants
27 of 30 and 19 of 20; top bench 16 of 16, gatesim 24 of 24, mutants 27 of 30
and 16 of 20.

Own steps of d10606e
--------------------

Every own step passed:

* DRC stand-in on the 13 slice windows that no draw reached: no judged
  marker; its latch-up case failed as it must (111 markers);
* clock reports: slice 51.7 ps, top 47.1 ps at the worst pin, lane port
  registers within 13.8 ps;
* chain maps and shift simulations, four-state simulation, register-file
  activity and its bad case;
* flat timing in func, mbist and shift at both corners: setup +22.6 ps (the
  top's register port), hold +10.3 ps, the slice's 320 paths within 0.0 ps;
* floorplan check; spare reports: slice 20 groups, 18.2 um; top 40 groups,
  21.5 um (at most 25), revision pairs reading 2; the bad case failed;
* sweep power and IR (``make acquisition-power``, the slice's sweep a whole
  run): slice 27.39 mW, IR 0.65%; top 228.63 mW with each slice at 27.39 mW,
  IR 1.20% (VDD) and 1.29% (VSS) against 2.2%;
* ``make bench-1000`` (above), the reseed proof and its bad case, sameness
  (16 of 16 runs the same, in 23 s) and its bad case, unit paths, hold
  buffers and the hand-off views.

1.0 GHz part against 1.1 GHz part
---------------------------------

The 1.0 GHz figures are those of release 1.4's base, which release 1.5 keeps
within 0.0 ps (runs/release-1.4.rst, runs/release-1.5.rst); the 1.1 GHz
figures are the run of d10606e's. Slack has 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz part (releases 1.4 and 1.5)
     - 1.1 GHz part (release 1.6)
   * - core clock
     - 1.000 ns
     - 0.908 ns
   * - setup, slow corner (slice / top / flat)
     - +37.1 / +100.0 / +37.0 ps
     - +36.3 / +22.6 / +22.6 ps
   * - hold, fast corner (slice / top / flat)
     - +8.7 / +1.3 / +1.2 ps
     - +10.3 / +13.6 / +10.3 ps
   * - clock slew, worst pin of the project's reports (slice / top)
     - 55.7 / 49.2 ps
     - 51.7 / 47.1 ps
   * - power, workload (slice / block)
     - 18.96 / 159.70 mW
     - 20.68 / 174.46 mW
   * - power, sweep (slice / block)
     - 25.39 mW / not measured
     - 27.39 / 228.63 mW
   * - static IR drop, workload (slice / top)
     - 0.46% / 0.83 to 0.89%
     - 0.49% / 0.97%
   * - static IR drop, sweep (slice / top)
     - 0.61% / not measured
     - 0.65% / 1.20% (VDD), 1.29% (VSS)
   * - outline (slice / top)
     - 10,640.5 / 109,592.6 um²
     - 10,768.6 / 110,723.7 um²
   * - slice core, utilization after placement
     - 105.732 by 96.66 um, 53.9%
     - 107.028 by 96.66 um, 53.8%
   * - SLVT share of standard cells, final netlists (slice / top)
     - 11.6% / 0.3%
     - 12.2% / 4.8% (``scripts/cell_report.py`` on 6_final.v)
   * - cells (synthesis, slice / top)
     - 29,352 / 14,017 (release 1.4)
     - 29,826 / 14,115
   * - hold buffers (slice / top)
     - 1,088 / 1,753
     - 981 / 1,962
   * - scan chains
     - 24 of 2,049 to 2,052 flops
     - 24 of 2,049 to 2,052 flops
   * - throughput of the bench
     - 8,000 MS/s
     - 8,811 MS/s

The record of the run of 510ad9f gave SLVT shares of 23.1% and 11.9%. No count
made for this record reproduces them: ``scripts/cell_report.py`` on that run's
final netlists gives 12.2% (slice) and 3.5% (top). The 1.0 GHz column's shares
are from release 1.4's record and were not counted again.

Worst paths of d10606e
----------------------

The sign-off's worst paths, and the worst path into each unit from ``make
unit-paths`` (the router's timer on the routed levels):

.. list-table::
   :header-rows: 1

   * - level
     - worst path
     - slack
     - what limits it
   * - slice
     - ``u_searcher.u_fft`` stage 1, ``cosine_0[4]`` to ``product_ic[27]``
     - +36.3 ps
     - the 16 by 16 product of the FFT's twiddle multiply, 21 cells, with
       SLVT already on most of the cone
   * - slice
     - ``u_searcher.u_bin_accum``, FFT output to ``square_re[30]``
     - +25.8 ps (router)
     - the bin accumulator's square, 22 cells
   * - top
     - ``u_reg_core.access_addr[2]`` to ``u_reg_core.cross_rdata[7]``
     - +22.6 ps
     - the register port's read mux, 15 stages (``make unit-paths``); the
       router's timer read this unit at +45.9 ps in the run of 510ad9f, whose
       worst top path was a lane input at +58.2 ps. The layout with the new
       spare groups lost that margin; its cause was not analysed further
   * - top, hold
     - ``u_aid_table.report_freq[7][5]`` to the scan input of ``report_freq[7][1]``
     - +13.6 ps
     - a scan link of the aid table at the fast corner

No flat hold slack lies under +2 ps: the least is +10.3 ps, the slice's
derotator (``rotated_i[12]`` to the scan input of ``rotated_q[1]``).

What is left
------------

* The held bench's ``aid`` run at 0.908 ns, and the sign-off items that it
  fails (rows in ``signoff/pending``). The bench is held fixed, so the release
  cannot end with SIGNOFF PASS while the grade runs the bench at 0.908 ns.
* Hold buffers: slice 981 against 900, top 1,962 against 1,100.
* The slice's 13 DRC windows that no draw of the default and seeds 1 to 8
  reached stand on a ``tool:`` row, with the stand-in in their place.
* Top mutant 95, the survivors with reasons but no proof, the ungated top and
  loop, and the register files' estimates stay as in release 1.5.

CI
--

``.ci/run`` from a fresh clone of b417645 (d10606e with the CI script's new
order), with an empty environment, passed in 875 s (14 min 35 s) while this
release run shared the machine, and from a fresh clone of 5777272 (this
record) on a quiet machine in 557 s (9 min 17 s). The CI run of 510ad9f's successor 8ca8a49
failed: the reseed proof's bad case, run with ``build/`` a folder inside the
clone, left revision 2's searcher unpatched and proved it; 7dd85b4 mends that.

First release run (510ad9f)
---------------------------

Run of 510ad9f
~~~~~~~~~~~~~~

A clean clone of 510ad9f beside the locked limits, with ``build/`` linked to an
empty folder, ran every level from its sources through both whole sign-offs
with the release bars, the project's own checks and the hand-off views, in one
command on 15 cores shared with development runs and CI::

    git clone <repository> rel16 && cd rel16 && git checkout 510ad9f
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

It took 135 min 12 s (10:33 to 12:49 UTC) and ended with ``Steps that failed:
signoff-slice drc-stand-in-slice signoff-top spare-report``. Both final DEFs
are MD5-identical to the development build's (slice 490f1a88, top ca5500ac),
so the figures of the development runs on those layouts hold for the release.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

Lines of the run's log.

Slice (``signoff run signoff/crb_slice_1100mhz.toml -j 8 --release``)::

    PASS  slack        54 of 54 items passed, 420 s
    FAIL  bench        13 of 14 items passed, 745 s
            fail run/test=aid: BENCH FAIL, after: ERROR cycle 21104: bench: lane 0 slot 0 driven
            again 7 cycles after its last symbol
    ERROR coverage     1 of 2 items passed, 769 s
    PASS  drc          3 of 3 items passed, 864 s
    ERROR mutants      0 of 1 items passed, 952 s
    FAIL  gatesim      20 of 22 items passed, 968 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL crb_slice_1100mhz (not signed off): 25 passed; failed: bench, coverage, mutants,
    gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/crb_top_1100mhz.toml -j 8 --release``)::

    PASS  slack        69 of 69 items passed, 288 s
    PASS  crossings    13 of 13 items passed, 354 s
    FAIL  bench        15 of 16 items passed, 457 s
            fail run/test=aid: BENCH FAIL, after: ERROR cycle 21104: bench: lane 0 slot 0 driven
            again 7 cycles after its last symbol
    ERROR coverage     1 of 2 items passed, 501 s
    FAIL  gatesim      22 of 24 items passed, 534 s
    PASS  ir           2 of 2 items passed, 834 s
    ERROR mutants      0 of 1 items passed, 878 s
    PASS  drc          3 of 3 items passed, 2430 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail crb_slice: build/signoff/crb_slice/report.json says FAIL
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL crb_top_1100mhz (not signed off): 25 passed; failed: bench, coverage, mutants,
    gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

Every failed item is the bench's ``aid`` run at 0.908 ns and what follows from
it: coverage and mutants need every bench run to pass, and the gate-level runs
repeat it. The same checks at 1.0 ns on the same RTL and netlists
(``make bench-1000``) stand in:

* slice (``signoff run signoff/crb_slice.toml --only design,bench,coverage,mutants,gatesim``):
  design, bench (14 of 14 runs, ``aid`` included), coverage, gate-level
  simulation (22 of 22) and mutants (26 of 30 and 19 of 20) passed;
* top (``signoff/crb_top.toml``, the same checks): design, bench (16 of 16),
  coverage, gate-level simulation (24 of 24) and mutants (27 of 30 and 16 of
  20) passed.

The survivors are those of release 1.4: slice 2, 7, 12 and 27 among the 30 and
103 among the control mutants, top 11, 15 and 30 among the 30 and 92, 95, 97
and 105 among the control mutants (runs/mutants-control.rst).

The held bench's aid run
~~~~~~~~~~~~~~~~~~~~~~~~

The run sets lanes 0 and 1 to one carrier returning every 10 cycles, and later
restarts their schedule at slot 0 (``lane_schedule``) at a cycle that follows
from register writes on the 10 ns register clock. At 1.0 ns the restart lands
at least 9 cycles after slot 0's last symbol. At 0.908 ns it lands 7 cycles
after it on lane 0 (cycle 21104) and 6 on lane 1 (cycle 25333). The bench's own
rule, and the loop, need 9, so the bench fails itself there, and the loop then
reports slot 0 locked but turning. The design plays no part in when the bench
drives a symbol, and the grade's RTL gives the same ports as revision 2's in
that run, cycle for cycle (``make sameness``, which expects exactly those four
errors on both RTLs). The items are rows of ``signoff/pending``.

Own steps
~~~~~~~~~

The project's own steps, in the order of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - DRC stand-in on the 25 slice windows that no draw reached
     - **failed**: 12 markers of ACTIVE.LUP.1, two in each of six windows
       inside the standard-cell area. The latch-up rule looks for a tap within
       30 um, and the stand-in's clips hold 1 um around the window, so a device
       whose taps lie outside the clip is marked. b5fb164 judges that rule on
       each device of the window against the taps within 30 um, which is
       stricter than the deck, and must fail on the slice without its tap cells
       (111 markers in one window). On the development build, whose DEF equals
       the release's, the 25 windows then passed with no judged marker.
   * - clock reports of both levels, every mode and corner
     - passed: slice 51.7 ps, top 56.5 ps at the worst pin (slow corner), top
       taps within 6.2 ps, lane port registers within 11.2 ps
   * - chain maps and shift simulations
     - passed: slice 3 chains of 1,916 to 1,917 flops, top 24 chains of 2,049
       to 2,052 flops, no spare flop on a chain
   * - four-state simulation, register-file activity and its bad case
     - passed (12 of 12 runs, and 12 of 12 failing on the bad case)
   * - flat timing in func, mbist and shift at both corners
     - passed: setup +36.3 ps, hold +10.3 ps, the slice's 320 paths within
       0.0 ps of the slice alone
   * - floorplan check
     - passed: slice 53.8% of the core after placement
   * - spare reports
     - slice passed (20 groups, 18.2 um). The top **failed** its reach:
       ``g_lane[2].u_output_station.out_data[14]`` lies 27.7 um from its
       nearest group, against 25 um. At placement every spine and station cell
       lay within 22.0 um, and the repairs after placement moved that cell
       further. The revision pairs read 2. The bad case failed as it must.
   * - sweep power and IR
     - slice 27.39 mW, IR 0.65% (VDD). The top's run of this step took no
       power for the slices, because the slice's sweep run is not a whole
       run, so its 0.48% leaves the slices out. On the development build,
       whose DEFs equal the release's, a whole sweep run of the slice
       (``signoff run signoff/crb_slice_1100mhz.toml -D activity=test=sweep
       -j 8 --out build/acquisition_whole/crb_slice``) and the top's power
       and IR on it (``-D slice_run=build/acquisition_whole/crb_slice``) gave
       228.47 mW with each slice at 27.39 mW, and IR 1.20% (VDD) and 1.29%
       (VSS) against 2.2%. ``make acquisition-power`` still runs the slice
       with ``--only`` and so still leaves the slices out of the top's IR
   * - the bench's checks at 1.0 ns (``make bench-1000``)
     - passed, as above
   * - reseed count proof, and its failure on revision 1's searcher
     - passed (k-induction; ``held_at_top`` fails at step 1 on revision 1)
   * - sameness of the grade's RTL with revision 2's
     - passed: 16 runs at 0.908 ns on both RTLs, every port equal at every
       clock edge (the ``aid`` run ends BENCH FAIL on both, with the same four
       errors), in 58 s; the four cases of the grade's own compared 2,378 to
       23,485 edges each
   * - the sameness comparison's bad case (a reseed posted one cycle late)
     - passed: the comparison found differences in ``+test=march`` (from clk
       cycle 10,966), ``+test=acquire`` (12,368) and the round-robin case
   * - each unit's worst path, hold buffers, hand-off views
     - written (tables above)

1.0 GHz part against 1.1 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 GHz figures are those of release 1.4's base, which release 1.5 keeps
within 0.0 ps (runs/release-1.4.rst, runs/release-1.5.rst); the 1.1 GHz
figures are this run's. Slack has 5% OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz part (releases 1.4 and 1.5)
     - 1.1 GHz part (release 1.6)
   * - core clock
     - 1.000 ns
     - 0.908 ns
   * - setup, slow corner (slice / top / flat)
     - +37.1 / +100.0 / +37.0 ps
     - +36.3 / +58.2 / +36.3 ps
   * - hold, fast corner (slice / top / flat)
     - +8.7 / +1.3 / +1.2 ps
     - +10.3 / +11.8 / +10.3 ps
   * - clock slew, worst pin of the project's reports (slice / top)
     - 55.7 / 49.2 ps
     - 51.7 / 56.5 ps
   * - power, workload (slice / block)
     - 18.96 / 159.70 mW
     - 20.68 / 174.31 mW
   * - power, sweep (slice / block)
     - 25.39 mW / not measured
     - 27.39 / 228.47 mW (block from the power table)
   * - static IR drop, workload (slice / top)
     - 0.46% / 0.83 to 0.89%
     - 0.49% / 0.97%
   * - static IR drop, sweep (slice / top)
     - 0.61% / not measured
     - 0.65% / 1.20% / 1.29% (VDD / VSS)
   * - outline (slice / top)
     - 10,640.5 / 109,592.6 um²
     - 10,768.6 / 110,723.7 um²
   * - slice core, utilization after placement
     - 105.732 by 96.66 um, 53.9%
     - 107.028 by 96.66 um, 53.8%
   * - SLVT share of standard cells (slice / top)
     - 11.6% / 0.3%
     - 23.1% / 11.9% (final layouts, fill and taps left out)
   * - cells (synthesis, slice / top)
     - 29,352 / 14,017 (release 1.4)
     - 29,826 / 14,115
   * - hold buffers (slice / top)
     - 1,088 / 1,753
     - 981 / 2,199
   * - scan chains
     - 24 of 2,049 to 2,052 flops
     - 24 of 2,049 to 2,052 flops
   * - throughput of the bench
     - 8,000 MS/s
     - 8,811 MS/s

Worst paths
~~~~~~~~~~~

The sign-off's worst setup paths at the slow corner, and the worst path into
each unit from ``make unit-paths`` (the router's timer on the routed levels, a
few ps from the sign-off's):

.. list-table::
   :header-rows: 1

   * - level
     - worst path
     - slack
     - what limits it
   * - slice
     - ``u_searcher.u_fft`` stage 1, ``cosine_0[4]`` to ``product_ic[27]``
     - +36.3 ps
     - the 16 by 16 product of the FFT's twiddle multiply, 21 cells, with
       SLVT already on most of the cone
   * - slice
     - ``u_searcher.u_bin_accum``, FFT output to ``square_re[30]``
     - +25.8 ps (router)
     - the bin accumulator's square, 22 cells
   * - slice
     - ``u_searcher.u_fourth_power``, phase detector output to ``square_i[22]``
     - +31.6 ps (router)
     - the feed from the phase detector to the searcher's squarer
   * - top
     - ``lane_in_i[29]`` to ``g_lane[2].u_input_register``
     - +58.2 ps
     - the lane input budget of 450 ps and the wire to the input register
   * - top
     - ``u_reg_core.access_addr`` to ``u_reg_core.cross_rdata``
     - +45.9 ps (router)
     - the register port's read mux, 16 cells, and the clock skew between the
       two column taps that clock its ends

The hold slacks of flat timing are all +10.3 ps or more, so no flat hold slack
lies under +2 ps. The worst hold path of each level: the slice's derotator
(``rotated_i[12]`` to the scan input of ``rotated_q[1]``, +10.3 ps) and the
top's register port (``reg_wdata[4]`` to ``u_reg_port.cross_wdata[4]``,
+11.8 ps).

What is left
~~~~~~~~~~~~

* The held bench's ``aid`` run at 0.908 ns, and the sign-off items that it
  fails (rows in ``signoff/pending``). The bench is held fixed, so the release
  cannot end with SIGNOFF PASS while the grade runs the bench at 0.908 ns.
* The top's spare reach (27.7 um against 25 um), a row of the project's own in
  ``signoff/pending``.
* Hold buffers: slice 981 against 900, top 2,199 against 1,100. The top's rose
  from release 1.4's 1,753 because the repair on the routes now times them
  with their extraction and pads what misses there.
* The slice's DRC windows that the draws miss stand on a ``tool:`` row, with
  the stand-in of b5fb164 in their place; the release run's own stand-in
  failed as above.
* Top mutant 95, the survivors with reasons but no proof, the ungated top and
  loop, and the register files' estimates stay as in release 1.5.

CI
~~

``.ci/run`` from a fresh clone of f877089, with an empty environment, passed
in 25 min 46 s while the release run and the development sweep runs shared the
machine, over the 20 minutes that it is meant to take. The mutant runs at
1.0 ns took 804 s (slice) and 1,083 s (top) side by side, against 509 s and
732 s in the run of b5fb164 (22 min 48 s, also shared). No run on a quiet
machine was made.
