The 1.0 GHz part with the register port's reset mend
====================================================

Release 1.5, the 1.0 GHz part of revision 2, was release 1.4's layout with a
metal change, and it kept the register port from before the reset mend
(runs/register-port-reset.rst). A metal change cannot carry the mend: it needs
five flops on ``reg_clk`` (the catch flop and two two-flop synchronizers), the
old acknowledge synchronizer frees two, and all 37 spare flops of that top hang
on leaves of the core clock's tree. The part's top is therefore laid out again
on release 1.5's slice, whose RTL the mend does not touch.

Build
-----

``make part-1000-layout`` builds the part in ``build/part_1000``:

1. The sources of release 1.5 (commit bae5669) are unpacked from the
   repository's history, and that commit's own make builds the slice: the
   release 1.4 base from the frozen sources, checked against its committed
   placement digest, its abstract, the revision 2 metal change, the timing
   views of the changed slice and the synthesized netlist of revision 2.
2. These files are laid out as the slice build of this make, which is then
   run on ``build/part_1000`` with ``CORE_PERIOD_PS=1000`` and the slice taken
   as it is. The top is synthesized from the current RTL and laid out by the
   same flow as the 1.1 GHz grade's top.

The constraint files are shared by both speed grades and take the core clock
period from ``CORE_PERIOD_PS``, which the build exports and each sign-off
configuration sets in its modes. Rebuilt that way, the 1.1 GHz grade gave its
release 1.7 DEFs again (slice 490f1a88, top 9337d01c, by md5).

The top's floorplan follows the slice's abstract, so the die is release 1.5's
(470.88 by 232.74 um). Every pin keeps its edge and layer, and lies up to
2.2 um (``lane_out_valid[1]``) from its place in release 1.5.

Results
-------

Development runs of 8bb7249 (the layout itself is that of cefd505, since no
later commit changes a layout input):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - the part now
   * - top setup, slow corner (sign-off)
     - +100.0 ps
     - +89.1 ps
   * - top hold, fast corner (sign-off)
     - +1.3 ps
     - +11.1 ps
   * - flat timing, setup / hold
     - n/a
     - +37.0 / +8.7 ps
   * - top die area
     - 109,593 um²
     - 109,592.6 um² (limit 109,700)
   * - top cell area
     - 2,715.2 um²
     - 2,750.9 um²
   * - top clock slew (own report, slow corner)
     - n/a
     - 46.3 ps (limit 60)
   * - top spare groups, reach
     - 37 groups
     - 44, 21.2 um (target 25)
   * - hold buffers, slice / top
     - 1,088 / n/a
     - 1,088 / 2,188 (targets 900 / 1,100)
   * - scan chains
     - 24
     - 24, every one shifting (``make shift-top`` on the part)

The slice is release 1.5's, so its figures are too. Its whole sign-off with
``signoff/crb_slice.toml`` gave SIGNOFF PASS with 29 checks passed, the record
check included.

The top's whole sign-off of 8bb7249's layout with ``--record`` (57 min)
passed 28 checks, among them drc, lvs, gatesim (24 of 24), mutants (27 of 30
drawn, 16 of 20 control), levels and the goals, with a workload power of
159.96 mW and a static IR drop of 0.89% (limit 2.2%). It failed the crossing
check on one item: the
scan-only entry listed the lockup latches of the 1.1 GHz grade's stitching
(five), where the part's top has two (``scan_lockup_0_1`` into slice 0 and
``scan_lockup_12_1`` into slice 4). Each top configuration now has its own
entry, and the crossing check passes on both tops.

Release run
-----------

The release run of 63fea33 (runs/release-1.8.rst) built the part from a clean
clone, with the same DEFs (slice fbe5cd96, top c10aa9d3), and gave
``SIGNOFF PASS crb_slice: 29 passed`` and ``SIGNOFF PASS crb_top: 30 passed``
under the release bars, with the figures above. The part's own steps (clock
reports of both levels, flat timing, shift of the top's chains, spare report,
hold buffers) and its views ran without a failure.

Open
----

- The part's hold buffers miss their targets (1,088 and 2,188 against 900 and
  1,100), as the grade's do, so the part is not signed off.
