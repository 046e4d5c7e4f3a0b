Release run of 63fea33
======================

A clean clone of 63fea33 beside the locked limits, with ``build/`` linked to an
empty folder, started ``make signoff SIGNOFF_ARGS=--release`` at 08:35 UTC on 15
cores, with a CI run sharing the machine for its first 21 minutes. The session
ended before the run did: at 12:23 UTC it was in the 1.0 GHz part's top
sign-off, the last sign-off of the run, so this record gives what had ended.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - 1.1 GHz grade, slice, whole sign-off with the release bars
     - ``SIGNOFF PASS crb_slice_1100mhz: 29 passed``; setup +36.3 ps, hold
       +10.3 ps, 20.68 mW, IR 0.49%, mutants 26 of 30 and 19 of 20
   * - 1.1 GHz grade, top, whole sign-off with the release bars
     - ``SIGNOFF PASS crb_top_1100mhz: 30 passed``; setup +37.8 ps, hold
       +13.2 ps, 174.38 mW, IR 0.97%, clock slew 42.4 ps, mutants 27 of 30 and
       15 of 20
   * - the grade's own clock report of the top
     - failed as in release 1.7: ``slew worst clock pin 60.0 ps limit 60 MISS``
       at the slow corner (``spare_g02_dff_0/CLK``)
   * - the grade's flat timing
     - setup +36.3 ps, hold +10.3 ps in func
   * - the grade's other own steps up to the views
     - ran; their logs were not read through before the session ended
   * - 1.0 GHz part, slice, whole sign-off with the release bars
     - ``SIGNOFF PASS crb_slice: 29 passed``
   * - 1.0 GHz part, top, whole sign-off, own checks and views
     - still running when the session ended; not judged

Both DEFs of the grade are MD5-equal to release 1.7's (slice 490f1a88, top
9337d01c). The grade is signed off at both levels. The part's top has no
release-bar verdict from this run. Its development sign-off of 8bb7249's layout
passed every check but crossings, which passed alone after the fix of 8bb7249
(runs/part-1000.rst).
