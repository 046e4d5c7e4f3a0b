1.1 GHz grade: first run
========================

The first run of the 1.1 GHz grade is the RTL of revision 2, unchanged, at a
core clock of 0.908 ns. Synthesis read the slow corner with LVT and SLVT cells,
and each level was placed with its scan flops swapped in, its clock gates, the
5% OCV derate and 30 ps of setup uncertainty. Slack after placement uses ideal
clocks and the placement's wire estimates, at the slow corner. The tables come
from ``make unit-paths-slice`` and ``make unit-paths-top``
(``scripts/unit_paths.tcl``), which give the worst path into each unit and the
number of cells on it. Commit 009fe07, build of 27 December.

Slice
-----

Synthesis gave 29,826 cells and 10.4% SLVT, and its own timer found the
worst paths 70.8 ps short, all in the FFT engine's multipliers and the
fourth power. Placement, with the flow's sizing and SLVT swaps, met the clock:

.. list-table::
   :header-rows: 1

   * - unit
     - placed slack (ps)
     - cells on the path
     - routed slack (ps)
   * - ``u_searcher.u_fft``
     - +7.4
     - 21
     - +13.8
   * - ``u_searcher.u_bin_accum``
     - +12.0
     - 25
     - +30.8
   * - ``u_searcher.u_fourth_power``
     - +14.3
     - 24
     - +35.8
   * - ``u_loop.u_phase_detector``
     - +20.5
     - 26
     - +39.6
   * - ``u_loop.u_derotator``
     - +20.6
     - 30
     - +27.5
   * - ``u_loop``
     - +49.0
     - 25
     - +26.2
   * - ``u_ctx_nco``
     - +50.2
     - 21
     - +30.7

The placed slice was within 1% of the period, so no register stage was needed
and the RTL was left as it is. The slice was routed at once (32,717 cells
after placement, 14.4% SLVT). The sign-off's timing checks on the routed slice
(``signoff run signoff/crb_slice_1100mhz.toml --only timing,electrical``)
passed with setup +31.9 ps and hold +8.9 ps.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - placed slack (ps)
     - cells on the path
     - routed slack (ps)
   * - ``u_reg_core``
     - +66.5
     - 18
     - −19.6
   * - ``u_aid_table``
     - +76.4
     - 12
     - +27.6
   * - ``u_lock_count``
     - +136.0
     - 13
     - +111.9
   * - ``u_mbist_ctrl``
     - +210.3
     - 21
     - +101.9

Two rows of the placed table are not paths of the mission mode. The scan
lockup latches (−374.5 ps) and the scan outputs behind the slices (−345.6 ps)
are timed there on ideal clocks, where a latch closes half a cycle early; on
the built tree they have +46 ps and +130 ps.

The routed top missed setup on two endpoints. The sign-off's timing check gave
``setup/func/SS: -0.027869 ns``, on the register port's read from
``u_reg_core.access_addr`` to ``u_reg_core.cross_rdata``. The path had +13.2 ps
on the tree's placement estimates, and then took six hold buffers from the
repair after global routing (four in front of ``cross_rdata[7]``). On the
extracted routes the hold check through them had +54.6 ps, so the estimates
were far off for that cone. The address register and the read data register
hang on different column taps, 70 ps apart at the slow corner.

Two faults of the flow came to light in the same run:

* The repair on the routed top timed the routes without wires. The router
  keeps an extraction apart from timing until a SPEF brings it in, so the
  repair read +78.9 ps of setup where the routes had −19.1 ps. The repair now
  writes the extraction to a SPEF and reads it back.
* With real wires, that repair found a few hold misses, and it now also tries
  to win back setup by removing buffers, sizing and swapping. It found no move
  for the register port's read (``RSZ-0062``).

The fix at the cause is a setup margin of 40 ps for the repair on the tree, in
place of 10 ps, because the routes lose about 33 ps against the estimates on
this read. With it the routed top has +23.0 ps on the same path.

.. list-table::
   :header-rows: 1

   * - top
     - worst routed setup (ps)
     - hold buffers added on the routes
   * - setup margin 10 ps, routes timed without wires
     - −19.6
     - 1
   * - setup margin 10 ps, routes timed with their extraction
     - −20.3
     - 397
   * - setup margin 40 ps, routes timed with their extraction
     - +23.0
     - 503

The hold buffers that the repair on the routes adds are counted with the rest
in the hold-buffer rows of ``signoff/pending``.
