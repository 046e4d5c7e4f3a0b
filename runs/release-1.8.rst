Release 1.8: the release run of 63fea33
=======================================

Release 1.8 is commit 63fea33: both speed grades with the register port's reset
mend and the mended bench. Its release run gave SIGNOFF PASS at all four levels
under the release bars.

- **The 1.0 GHz part** passed both sign-offs, and none of its own steps failed.
  Its hold-buffer counts (slice 1,088, top 2,188) stay over their targets of
  900 and 1,100 (rows in ``signoff/pending``), so it is not signed off.
- **The 1.1 GHz grade is not signed off.** It passed both sign-offs, but the
  project's own clock report of its top misses at 60.0 ps (a row of
  ``signoff/pending`` at this commit, since mended by the clock driver ECO of
  runs/clock-eco.rst), and its hold-buffer counts (981 and 2,203) miss the
  same targets.

Run
---

A clean clone of 63fea33 beside the locked limits, with ``build/`` linked to an
empty folder, ran::

    make signoff SIGNOFF_ARGS=--release

from 08:35 UTC on 15 cores, with a CI run sharing the machine for its first 21
minutes. It took 256 min 7 s and ended with ``Steps that failed:
clock-report-top`` (the grade's). The result lines of every step in its log
were read after the run; the table below gives them.

The DEFs are MD5-equal to the development builds: grade slice 490f1a88 and top
9337d01c (release 1.7's), part slice fbe5cd96 (release 1.5's) and part top
c10aa9d3 (cefd505's).

Sign-off verdicts
-----------------

Lines of the run's log::

    SIGNOFF PASS crb_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crb_top_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS crb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - setup (slow)
     - hold (fast)
     - power, IR drop
     - mutants (all, control)
   * - 1.1 GHz slice
     - +36.3 ps
     - +10.3 ps
     - 20.68 mW, 0.49%
     - 26 of 30, 19 of 20
   * - 1.1 GHz top
     - +37.8 ps
     - +13.2 ps
     - 174.38 mW, 0.97%
     - 27 of 30, 15 of 20
   * - 1.0 GHz slice
     - +37.1 ps
     - +8.7 ps
     - 18.96 mW, 0.46%
     - 26 of 30, 19 of 20
   * - 1.0 GHz top
     - +89.1 ps
     - +11.1 ps
     - 159.96 mW, 0.89%
     - 27 of 30, 16 of 20

In the part's top sign-off the clock slew was 31.9 ps at
``u_aid_table.group_map[576]``, the gate-level check passed 24 of 24 items and
the record check 20 of 20.

Own steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - 1.1 GHz grade
     - 1.0 GHz part
   * - clock report, slice (9 mode and corner pairs)
     - passed, worst 51.7 ps
     - passed, worst 55.7 ps
   * - clock report, top (9 pairs)
     - **failed** at the slow corner of every mode: ``slew worst clock pin
       60.0 ps limit 60 MISS`` (``spare_g02_dff_0/CLK``, 1 of 3,964 pins)
     - passed, worst 46.3 ps, tap skew 4.3 ps, lane port spread 21.5 ps
   * - flat timing (func, mbist, shift; slow and fast)
     - passed: setup +36.3 ps, hold +10.3 ps, slice paths within 5 ps
     - passed: setup +37.0 ps, hold +8.7 ps, slice paths within 0.0 ps
   * - scan shift of the top
     - 24 of 24 chains
     - 24 of 24 chains
   * - spare report
     - passed: slice 18.2 um, top 41 groups at 21.7 um
     - top passed: 44 groups at 21.2 um
   * - hold buffers (report; targets 900 and 1,100)
     - 981 and 2,203 (missed)
     - 1,088 and 2,188 (missed)
   * - views
     - written
     - written
   * - chain map, slice shift, four-state, register-file activity, floorplan
     - passed (7, 3, 3, 12 of 12, all targets)
     - slice as release 1.5
   * - DRC stand-in of the 13 windows the sign-off never drew
     - passed, 0 markers
     - slice as release 1.5
   * - reseed proof, sameness
     - proved; 16 of 16 cases the same
     - the same RTL
   * - cases that must fail (DRC latch-up, register-file activity, spare
       report, reseed proof on revision 1, sameness)
     - each failed as it must
     - n/a

The acquisition power run of the grade gave 27.39 mW for the slice and
228.53 mW for the top with the sweep stimulus; its slice run's record check
fails by design, since the recorded figures come from the workload.
