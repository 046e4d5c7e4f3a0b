First placement of both levels
==============================

Both levels were synthesized from the RTL with ``FFT_POINTS`` = 16 and placed
at the slow corner with 5% OCV, the 10% typical-view derate on the register
files, the specification's uncertainty and ideal clocks, four threads
(``make place-slice place-top``, commit 18a9863).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells after synthesis
     - 29,214
     - 13,827
   * - flops
     - 5,735
     - 3,233
   * - die
     - 102.06 x 93.42 um (aspect 1.09)
     - 448.2 x 221.94 um
   * - utilization after placement
     - 55.2%
     - n/a
   * - SLVT share after placement
     - 9.3%
     - 0%
   * - setup WNS at SS
     - +35.9 ps
     - +227 ps
   * - hold WNS at FF, before repair
     - −18.2 ps (TNS −3.84 ns)
     - −5.6 ps (TNS −0.49 ns)

Worst slice paths, from the placed report::

      35.9 ps  u_searcher.u_fourth_power.a1[3] -> u_searcher.u_fourth_power.product_ab[22]
      44.4 ps  u_loop.u_phase_detector.out_i[2] -> u_searcher.u_fourth_power.square_i[21]

Both are 16 x 16 and 12 x 12 products that have a cycle of their own, so they
need no RTL change; the loop's own stages have over 170 ps to spare.

Outlines. Cells average 0.142 um² against the plan's 0.13, so the slice is
102 x 93 um rather than 95 x 86 um at the same 54%, and the top grows to
448 x 222 um with 10 um channels. The specification's rule on the outline
(it follows the first synthesis) covers this.

Flops. The top has 3,233 flops against the 3,000 that the plan's chain
arithmetic assumed. With 5,735 flops in a slice, a chain holds at most
1,912 slice flops and 135 top flops, 2,047 in all, within the 2,400 limit.

Workaround. The synthesizer maps the test clock mux with a consensus term, so
``clk`` still reaches the register-port flops with ``test_mode`` at 0. Until the
wrapper instantiates kit cells, the functional and MBIST constraints stop
``core_clk`` at those flops' clock pins. Without it the top's synthesis relaxed
the whole clock and missed it by 3.8 ns.

Not run: clock tree, routing, sign-off beyond the early checks.
