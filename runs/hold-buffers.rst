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

Final layouts of commit 58ea588 (``make hold-buffers`` on the development build that the record runs
of both levels read; slice 942, top 2,013)::

   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================
   Level  Class                             Buffers  Shared  Endpoints  Per endpoint  Most  Commonest endpoint units (buffers)
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================
   slice  scan links                        91       0       81         1.12          5     -
   slice  register-file pins                102      0       79         1.29          2     -
   slice  slice inputs                      222      0       100        2.22          3     -
   slice  others                            527      0       457        1.23          3     gates (419), u_searcher (63), u_loop (22), top level (10), u_searcher.u_fft (8)
   top    scan links                        290      6       260        1.27          7     -
   top    slice inputs                      4        4       3249       2.00          2     -
   top    top lane input registers          1174     0       327        3.59          8     -
   top    aid-table inputs from the slices  229      0       96         2.39          4     -
   top    others                            316      0       265        1.60          4     u_reg_core (151), ports (69), u_aid_table (55), gates (18), u_lock_count (15)
   =====  ================================  =======  ======  =========  ============  ====  ===============================================================================

Slice: clock arrival of the register files
  The register files' clock gates are taken off the clock while the tree is built and hung
  afterwards (``flow/crb_slice/cts.tcl``) where the macro's clock comes about 90 ps (slow corner)
  ahead of the wrapper registers that drive its pins, with a BUFx16f after the gate. The feed is
  the clock port or a tree buffer within 150 um, and a wire of more than 40 um has a repeater
  midway. On the final run (log of the tree step)::

     Clocked u_bin_mem.u_gate_macro.u_cell from clkbuf_0_clk (arrival 57.6 ps, wanted 24.9 ps, 111.9 um away); launch registers at 209.9 ps
     Clocked u_ctx_nco.u_gate_macro.u_cell from port clk (arrival 0.0 ps, wanted 27.6 ps, 50.0 um away); launch registers at 212.6 ps
     Clocked u_ctx_track.u_gate_macro.u_cell from clkbuf_0_clk (arrival 57.6 ps, wanted 40.0 ps, 41.4 um away); launch registers at 225.0 ps
     Clocked u_sym_mem.u_gate_macro.u_cell from clkbuf_0_clk (arrival 57.6 ps, wanted 42.4 ps, 100.5 um away); launch registers at 227.4 ps
     Register file u_bin_mem clocked at 195.9 ps
     Register file u_ctx_nco clocked at 120.7 ps
     Register file u_ctx_track clocked at 177.6 ps
     Register file u_sym_mem clocked at 192.2 ps

  The slice falls from 1,787 to 942 buffers (682 after the tree, 260 after global routing), against
  a target of 900. The lead is what limits it: every gate, wire and buffer on the macro's clock path
  comes out of the lead, and the earliest feed, the clock port, lies 100 um and more from the
  searcher's macros. Runs on the way, each with its count:

  .. list-table::
     :header-rows: 1

     * - feed of the register files' gates
       - hold buffers
       - clock report
     * - a tree buffer within 40 or 80 um, no repeater
       - 683 to 1,246
       - not run on the first; leads of 6 to 92 ps
     * - the root buffer, no repeater
       - 724
       - fails: the four wires put 61 to 76 ps of slew on the root's net and the gates' pins
     * - the root buffer through a repeater midway
       - 1,028
       - passes (worst 56.3 ps)
     * - the clock port or the root buffer, repeaters every 50 um from the feed
       - 1,565
       - passes; the searcher's macros came 4 ps after their registers
     * - the clock port or the root buffer through a repeater midway (kept)
       - 942
       - passes (worst 53.0 ps at the slow corner)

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
     there with the placement's estimates (19 buffers on 27318f6's slices, none on the final ones).
  3. A scripted repair on the routed top (``flow/crb_top/route_repair.tcl``) times hold with the
     extracted parasitics and the constraints read again, pads what misses and routes the new
     buffers' nets again (final run: worst -43.3 ps on the routes, 59 buffers, 0 router violations).

  The shift mode's repair after global routing still uses the global routes' estimates and places
  1,001 buffers (1,171 on the final slices). With the placement's estimates there, the top had 693 buffers before the routed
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

  The top is not at its target of 1,100: the layout kept passes the sign-off's timing with 1,715
  buffers on the slices of 27318f6 and with 2,013 on the final slices. What limits it is the
  shift repair after global routing, whose estimates pad the lane
  inputs that the routed timing finds met, against a scan input path that only those estimates
  protect.
