Release 1.7
===========

Release 1.7 is the 1.1 GHz speed grade with the register port's reset mend
(runs/register-port-reset.rst), built from commit bcca272. Its RTL is revision
2's with the mend, the slice's layout is release 1.6's, and the top was laid out
again. It is **not signed off**. The bench's ``aid`` run, unchanged since
revision 2, fails its own stimulus check at 0.908 ns as in release 1.6, and the
project's own clock report of the top finds one clock pin at 60.0 ps (a spare
flop's).

Run of bcca272
--------------

A clean clone of bcca272 beside the locked limits, with ``build/`` linked to an
empty folder, ran every level from its sources through both whole sign-offs
with the release bars, the project's own checks and the hand-off views, in one
command on 15 cores::

    git clone <repository> rel17 && cd rel17 && git checkout bcca272
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

It took 189 min 31 s (03:06:31 to 06:16:02 UTC), with a CI run and development
layouts of the top sharing the machine for most of it, and ended with ``Steps
that failed: signoff-slice signoff-top clock-report-top``. Both final DEFs are
MD5-identical to the development build's (slice 490f1a88, as in release 1.6;
top 9337d01c).

Sign-off verdicts
-----------------

Lines of the run's log. Slice (``signoff run signoff/crb_slice_1100mhz.toml -j 8 --release``)::

    FAIL  bench        13 of 14 items passed, 1145 s
    ERROR coverage     1 of 2 items passed, 1108 s
    ERROR mutants      0 of 1 items passed, 1660 s
    FAIL  gatesim      20 of 22 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL crb_slice_1100mhz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

Top (``signoff run signoff/crb_top_1100mhz.toml -j 8 --release``)::

    PASS  crossings    13 of 13 items passed, 199 s
    FAIL  bench        15 of 16 items passed, 615 s
    PASS  slack        63 of 63 items passed, 622 s
    ERROR coverage     1 of 2 items passed, 825 s
    FAIL  gatesim      22 of 24 items passed, 980 s
    ERROR mutants      0 of 1 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 3854 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL crb_top_1100mhz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

Every failed item of both sign-offs is the bench's ``aid`` run at 0.908 ns and
what follows from it, as in release 1.6 (rows in ``signoff/pending``). The
record check passed at both levels against the rows of the development runs.

Own steps
---------

One own step failed. The top's clock report (``make clock-report-top``) found
one of its 3,964 clock pins over the limit at the slow corner in every mode::

    slow   spare_g02_dff_0/CLK                    60.0 ps
    Clock network: 3964 pins, 1 over 60 ps, the worst at spare_g02_dff_0/CLK
    slew   worst clock pin                        60.0 ps  limit 60     MISS

The spare group stands at the die's west edge and its flop hangs on a leaf
whose nearest register is 44 um away. The two layouts tried since are in
runs/register-port-reset.rst, and the miss is a row in ``signoff/pending``.

Every other own step passed:

* DRC stand-in on the slice's 13 undrawn windows (0 judged markers) and its
  latch-up case (111 markers, as it must);
* the slice's clock report (51.7 ps at the worst pin), chain maps (chains of
  2,050 to 2,052 flops, slice chains of 1,916 and 1,917) and shift simulations,
  four-state simulation (``reg_ack`` known after reset), register-file
  activity and its bad case;
* flat timing in func, mbist and shift at both corners: setup +36.3 ps, hold
  +10.3 ps, the slice's 320 paths within 0.0 ps;
* floorplan check; spare reports: slice 20 groups, 18.2 um; top 41 groups,
  21.7 um (at most 25), revision pairs reading 2; the bad case failed;
* sweep power and IR: slice 27.39 mW, IR 0.65%; top 228.53 mW with each slice
  at 27.39 mW, IR 1.29%;
* ``make bench-1000``: slice bench 14 of 14, coverage, gatesim 22 of 22,
  mutants 26 of 30 and 19 of 20; top bench 16 of 16, gatesim 24 of 24, mutants
  27 of 30 and 16 of 20;
* the reseed proof and its bad case, sameness (16 of 16 runs the same against
  8151c11) and its bad case, unit paths, hold buffers (slice 981, top 2,203)
  and the hand-off views.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup, slow corner (slice / top / flat)
     - +36.3 / +22.6 / +22.6 ps
     - +36.3 / +37.8 / +36.3 ps
   * - hold, fast corner (slice / top / flat)
     - +10.3 / +13.6 / +10.3 ps
     - +10.3 / +13.2 / +10.3 ps
   * - clock slew, worst pin of the project's reports (slice / top)
     - 51.7 / 47.1 ps
     - 51.7 / 60.0 ps (missed)
   * - power, workload and sweep (block)
     - 174.46 and 228.63 mW
     - 174.38 and 228.53 mW
   * - static IR drop, workload and sweep (top)
     - 0.97% and 1.29%
     - 0.97% and 1.29%
   * - top cell area, cells after synthesis
     - 2,752.3 um², 14,115
     - 2,754.1 um², 14,004
   * - SLVT share of the top's final cells
     - 4.8%
     - 3.6%
   * - spare groups and reach at the top
     - 40, 21.5 um
     - 41, 21.7 um
   * - hold buffers (slice / top)
     - 981 / 1,962
     - 981 / 2,203
   * - mutants at 1.0 ns (slice all and control / top all and control)
     - 27/30, 19/20 / 27/30, 16/20
     - 26/30, 19/20 / 27/30, 16/20

Not done or not met
-------------------

* The bench's ``aid`` run at 0.908 ns, and the coverage, mutant, gate-level and
  levels items that it stops.
* The top's clock report at one spare flop's clock pin (60.0 ps).
* Hold buffers: slice 981 against 900, top 2,203 against 1,100.
* Mutants that survived the runs at 1.0 ns got no new test in this release:
  slice 2, 7, 12 and 27 (all) and 103 (control); top 11, 15 and 30 (all) and
  92, 95, 97 and 105 (control).
* The 1.0 GHz grade has no layout with the mend.
