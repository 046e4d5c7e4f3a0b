Hold buffers by endpoint
========================

Every hold buffer that the layout's repair placed is classed by the endpoint that it pads, with
``make hold-buffers`` (``scripts/hold_buffers.tcl`` traces each buffer through buffers to its
endpoints and its source, and ``scripts/hold_table.py`` makes the table). A buffer that pads
endpoints of several classes counts once, in the first class of the table's order. The table's
script is seen failing on ``tests/cases/hold_buffers_bad.tsv`` (``make check-hold-table-cases``:
``unknown class 'collar'``), and the tracing script fails where a buffer can't be traced (seen on a
copy of the slice with one buffer's input cut, and on a placed database with no hold buffer). No
repair margin was changed: the hold margin stays 10 ps at both levels.

Release 1.1
-----------

Run on the release layouts (commit 08a34c0).

::

   slice: 1787 hold buffers in 4 classes
   top: 2236 hold buffers in 5 classes
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================================
   Level  Class                             Buffers  Shared  Endpoints  Per endpoint  Most  Commonest endpoint units (buffers)
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================================
   slice  scan links                        36       0       29         1.24          4     -
   slice  register-file pins                159      0       46         3.46          5     -
   slice  slice inputs                      312      0       100        3.12          4     -
   slice  others                            1280     0       684        2.51          4     gates (1249), u_searcher.u_fft (15), top level (13), u_ctx_nco (1), u_ctx_track (1)
   top    scan links                        251      3       153        1.71          9     -
   top    slice inputs                      3        3       2603       1.80          2     -
   top    top lane input registers          1584     0       270        5.87          11    -
   top    aid-table inputs from the slices  129      0       72         1.79          3     -
   top    others                            269      0       1305       2.78          7     u_reg_core (81), ports (67), u_reg_port (50), u_aid_table (44), g_lane[*].u_output_station (17)
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================================

At the slice the fakeregfile libraries ask 50 ps of hold at every input pin (5.5 ps for a scan
flop). About 1,400 of the 1,787 slice buffers padded register-file pins: 159 end at a pin, and 1,249
of the 1,280 "others" end at the AO21, NAND2, AO32 or OR2 gate of the collar's 2:1 select in front
of ``wdata_in`` and ``wmask_in``. The register files' clock buffer hung beside the leaf buffer
nearest to its pins, so the macro was clocked with the registers that drive it. At the fast corner
those paths would miss by 5 to 19 ps without their buffers, and pass by 19 to 30 ps with them.

At the top, 1,514 of the 1,584 lane-input buffers pad the lane input registers from the
``lane_in`` ports, about five a port. The lane budget counts from the mean clock arrival, for which
the layout chose ``u_aid_table.report_freq[6][10]/CLK``, at 261.7 ps at the fast corner against
296.2 ps at a lane input register.

Release 1.2
-----------

Final layouts of commit 27318f6 (``make hold-buffers`` on the development build, whose DEFs the
release reproduced; slice 724, top 1,715)::

   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================
   Level  Class                             Buffers  Shared  Endpoints  Per endpoint  Most  Commonest endpoint units (buffers)
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================
   slice  scan links                        100      0       81         1.23          4     -
   slice  register-file pins                62       0       61         1.02          2     -
   slice  slice inputs                      213      0       101        2.11          3     -
   slice  others                            349      0       421        1.01          2     gates (158), u_searcher.u_fft (77), u_searcher (61), u_loop (33), top level (9)
   top    scan links                        270      4       186        1.48          6     -
   top    slice inputs                      3        3       3249       2.90          3     -
   top    top lane input registers          937      0       290        3.23          8     -
   top    aid-table inputs from the slices  115      0       74         1.55          3     -
   top    others                            390      0       305        1.62          4     ports (155), u_reg_core (96), u_reg_port (67), gates (36), u_lock_count (15)
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================

Slice: clock arrival of the register files
  The register files' clock gates are taken off the clock while the tree is built and hung
  afterwards (``flow/crb_slice/cts.tcl``) on the tree buffer whose arrival puts the macro's clock
  about 90 ps (slow corner) ahead of the wrapper registers that drive its pins, with a BUFx16f after
  the gate. On the final run all four hang on the tree's root buffer, and the macros are clocked 53
  to 70 ps (slow corner) ahead of their launch registers (log of the tree step)::

     Clocked u_bin_mem.u_gate_macro.u_cell from clkbuf_0_clk (arrival 57.6 ps, wanted 39.9 ps, 111.9 um away); launch registers at 209.9 ps
     Clocked u_ctx_nco.u_gate_macro.u_cell from clkbuf_0_clk (arrival 57.6 ps, wanted 45.7 ps, 58.2 um away); launch registers at 215.7 ps
     Register file u_bin_mem clocked at 172.6 ps
     Register file u_ctx_nco clocked at 158.2 ps

  Buffers at register-file pins, counting the collars' select gates ahead of ``wdata_in`` and
  ``wmask_in``, fell from about 1,400 to about 220, and the slice from 1,787 to 724 (318 after the
  tree, 406 after global routing). The lead depends on which tree buffers lie near the macros: on
  earlier runs, with the buffers limited to 40 or 80 um, it was 6 to 92 ps and the slice took 683
  to 1,246.

Top: lane input registers, the repair's timing, and the routed repair
  The lane inputs' hold is set by a pessimism of the timer. A lane input counts from the register
  at the mean arrival, taken at its early arrival, and the input register is taken at its late
  one, both through the whole tree with 5% derates and no common-path credit. On a probe of the
  top of 57ce794 (fast corner, extracted routes) the reference came at 279.9 ps and an input
  register at 319.2 ps on the same leaf buffer, so every lane input needed about 40 ps of delay.

  Changes kept:

  1. Each lane input register stands beside its input station in the spine
     (``flow/crb_top/place.tcl``). Placed by the north pins, at the far end of a channel between
     slices, its clock came later and less predictably than any other register's.
  2. After global routing, the flow repairs the design rules and hold alone. Its own repair there
     sized some 300 cells on paths that met, and timed with the global routes' estimates it found
     the lane inputs 22 ps short, where the tree step, the placement's estimates and the extracted
     routes found them met; it padded them with about 900 buffers. Functional hold is now repaired
     there with the placement's estimates (19 buffers).
  3. A scripted repair on the routed top (``flow/crb_top/route_repair.tcl``) times hold with the
     extracted parasitics and the constraints read again, pads what misses and routes the new
     buffers' nets again (worst -45.0 ps on the routes, 21 buffers, 0 router violations).

  The shift mode's repair after global routing still uses the global routes' estimates and places
  1,001 buffers. With the placement's estimates there, the top had 693 buffers before the routed
  repair and 940 after it, but one scan input's path to the first flop of its chain missed hold in
  the sign-off: by 2.5 ps at the slow corner, and with the constraints read again in the routed
  repair, another by 11 to 13 ps at every corner. The layout's timer, which takes one reference
  register for both corners, had both met.

  Changes tried and taken out again, each with the top's count:

  .. list-table::
     :header-rows: 1

     * - change
       - hold buffers
       - why it went
     * - aid table's clock gates on the column taps
       - 5,066 after the tree alone
       - the 1,024 map flops came 140 ps late and moved the mean arrival
     * - the same gates on the H-tree's branches
       - 3,587
       - the mean then fell on a gated map register
     * - lane input registers on a tap of their own, ahead of the mean
       - 2,924
       - the buffers moved to the paths into the input stations
     * - lane input registers and stations on lane taps fed 30 ps ahead, by arrival
       - 1,307 to 1,801
       - the routed lane registers came 59 to 62 ps before the port registers' mean at the slow
         corner, over the sign-off's 50 ps, and the counts varied by 500 between runs
     * - as above, with the input registers in the spine and the repair after global routing timed
         with the placement's estimates
       - 936
       - the same port skew (62 ps), and one slew 6 ps over the limit

  The top is not at its target of 1,100: the layout kept, the only one here that passes the
  sign-off's timing with these changes, has 1,715. What limits it is the shift repair after global routing, whose estimates pad the lane
  inputs that the routed timing finds met, against a scan input path that only those estimates
  protect.
