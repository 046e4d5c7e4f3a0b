Clock driver ECO of the 1.1 GHz grade's top
============================================

The release runs of bcca272 and 63fea33 failed the project's clock report of
the grade's top at one pin: ``spare_g02_dff_0/CLK`` at 60.0 ps at the slow
corner, against 60 ps. The spare flop hangs on the nearest leaf after the tree
is built, and that leaf's buffer, ``clkbuf_leaf_1_clock_tap_0_out``
(BUFx4), drives eleven lane output registers near the die's south-west corner,
a second spare flop, and the 44 um branch to the spare group at the west edge.
Every pin of the leaf read 57.4 to 60.0 ps. Two earlier layouts that added a
repeater for each distant spare flop, rebuilt from the clock tree, met the
slew but missed setup and hold at the register port (runs/register-port-reset.rst).

Fix
---

The top's route stage now ends with a clock driver ECO on the routed database
(``flow/crb_top/clock_eco.tcl``, run from the route step of the Makefile). It
reads the routed top with its extracted parasitics at the slow corner, and
upsizes every buffer that drives a clock pin above 57 ps, one drive step a
round. The resized buffer keeps its place where the fillers beside it give
way. Only its nets are routed again, by the ECO router of ``eco/`` with every
other wire held as a special wire, and the wiring check then holds every other
net of the new DEF to the routed one. The flow's final report step writes the
DEF, netlist and parasitics again.

Before the ECO, sizes tried on the routed parasitics (slow corner, func mode)
gave:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - worst pin of the leaf
     - arrival at the lane registers
     - worst hold from or to them (fast)
   * - BUFx4 (routed)
     - 60.0 ps
     - 512.0 ps
     - 14.5 ps
   * - BUFx5
     - 50.4 ps
     - 504.2 ps
     - 14.5 ps
   * - BUFx6f
     - 42.6 ps
     - 495.3 ps
     - 9.4 ps

The ECO takes one step, to BUFx5, which leaves the hold of the leaf's
registers as it was::

    Clock ECO: worst clock pin 60.0 ps at the slow corner, bound 57.0 ps
    Clock ECO: round 1: clkbuf_leaf_1_clock_tap_0_out BUFx4_ASAP7_75t_L -> BUFx5_ASAP7_75t_L
    Clock ECO: clkbuf_leaf_1_clock_tap_0_out BUFx4_ASAP7_75t_L -> BUFx5_ASAP7_75t_L at (28.944, 3.780)
    ECO route: net clknet_5_0__f_clock_tap_0_out, 3 pins, 7.431 um
    ECO route: net clknet_leaf_1_clock_tap_0_out, 14 pins, 72.537 um
    wiring check: 20372 nets unchanged, 2 ECO nets left out

The route before the ECO gave release 1.7's DEF again (9337d01c); the ECO's
DEF is 2f286369. On the 1.0 GHz part's top the stage found no pin above 57 ps
(worst 46.3 ps) and changed nothing, so its DEF stays c10aa9d3.

Results
-------

Development runs of 19ef78c, whose testbench has the
``handover`` placement of runs/mutants-control.rst, after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - release run of 63fea33
     - after the ECO
   * - own clock report, worst pin (slow / typical / fast)
     - 60.0 ps (missed)
     - 47.9 / 36.7 / 34.9 ps, every mode
   * - lane port spread, tap skew (slow)
     - 16.3 ps, 4.7 ps
     - 16.3 ps, 4.7 ps
   * - sign-off clock slew (typical)
     - 42.4 ps at ``spare_g02_dff_0/CLK``
     - 35.5 ps at ``spare_g31_dff_0/CLK``
   * - top setup, slow corner (sign-off)
     - +37.8 ps
     - +35.1 ps
   * - top hold, fast corner (sign-off)
     - +13.2 ps
     - +13.2 ps
   * - flat timing, setup / hold
     - +36.3 / +10.3 ps
     - +36.3 / +10.3 ps
   * - power, IR drop
     - 174.38 mW, 0.97%
     - 174.38 mW, 0.97%
   * - hold buffers, top
     - 2,203
     - 2,203

Whole sign-offs of both levels in that build::

    SIGNOFF PASS crb_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crb_top_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first whole run of the top after the ECO, before the slice had a run of
its own on its current GDS in the development build, failed only levels
(``crb_slice: no run of its own has judged this GDS``) and, for want of the
slice's power, the record of the power. The spare report, the views and the
layout picture were made again from the new top. No release run has been made
of the ECO's layout.
