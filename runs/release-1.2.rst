Release 1.2
===========

Release 1.2 is built from commit ada050f. It is **not signed off**:
``crb_slice`` failed its mutant check by one mutant, and the top's control mutants are one of its
open items. Both are listed in ``tb/pending``.

Run
---

A clean clone of ada050f, with ``build/`` linked to an empty folder, ran every level from its
sources through both whole sign-offs with the release bars, the project's own checks and the
hand-off views, in one command on 15 cores::

    git clone <repository> rel && cd rel && git checkout ada050f
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

A first release run from 3042139 was stopped once its slice had failed the same check beside the
DRC draws of the final layouts, and this one was started on a quiet machine; only the DRC draws of
item 8 and the CI run joined it once its slice sign-off had ended.

Sign-off verdicts
-----------------

Slice (``signoff run signoff/crb_slice.toml -j 8 --release``)::

    FAIL  mutants      1 of 2 items passed, 918 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 929 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL crb_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The one survivor that decides it, mutant 7, changes no output. The sign-off's proof of that
finished in the record run (s12/slice-record, 26 of 30) and in run s12/mutants-p4, and not in this
one (runs/mutants-control.rst). The record check passed, so every recorded figure of the release
equals the development record run's, and the slice's DEF is identical to the development build's.

Top (``signoff run signoff/crb_top.toml -j 8 --release``): ::

    FAIL  mutants      1 of 2 items passed, 2214 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent) [open: tb/pending]
    PASS  drc          3 of 3 items passed, 2424 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail crb_slice: build/signoff/crb_slice/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL crb_top (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

The levels check fails because the slice's run failed. The control mutants are open in
``tb/pending``, and every other check of the top passed. The top's DEF is identical to the
development build's.

The run took 60 min 29 s and ended with::

    Steps that failed: signoff-slice signoff-top

Every own check of the run passed: both clock reports in every mode and corner, flat timing in
func, mbist and shift at the slow and fast corners, the chain maps (6 and 13 passed), the shift
simulations (3 and 24 chains), the four-state check, the floorplan check (slice 53.9%) and the views.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, slow corner
     - +60.9 ps
     - +115.3 ps
   * - hold, fast corner
     - +8.1 ps
     - +10.2 ps
   * - die area (goal)
     - 10,619 um² (at most 10,650)
     - 109,341 um² (at most 109,700)
   * - static IR drop
     - 0.46%
     - 0.85% (VDD), 0.88% (VSS)
   * - power on the workload (estimate)
     - 19.0 mW, 13.2 mW of it in the register files
     - 160 mW
   * - hold buffers
     - 942
     - 2,013
   * - mutants
     - 25 of 30, 17 of 20
     - 26 of 30, 12 of 20
   * - DRC markers judged
     - 0 (36 of 110 windows; 105 with 31 more draws, runs/drc-draws-1.2.rst)
     - 0 (226 of 1,128 windows; 548 with ``--seed 1`` to ``3``)

The top's figures are those of its development record run (s12/top-record), whose DEF the release's
top equals.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock report, slice, every mode and corner
     - worst clock pin 53.0 ps at the slow corner (``u_bin_mem_macro_clock_repeater/A``), no pin
       over the constraints' 60 ps in any mode
   * - chain map, slice
     - 6 passed; chains of 1,916, 1,917 and 1,916 flops, no lockup latch
   * - shift simulation, slice
     - 3 of 3 chains shift
   * - four-state check
     - 3 passed, no control output unknown after reset
   * - clock report, top, every mode and corner
     - tap skew 5.1 ps (slow) and 5.4 ps (typical, fast); lane port registers within 9.9 ps of their
       mean (slow); worst clock pin 43.3 ps at the slow corner
   * - flat timing, func, mbist and shift at the slow and fast corners
     - setup +60.9 ps (func, mbist), +937.0 ps (shift), hold +8.1 ps in every mode; the slice's 20
       worst setup and 20 worst hold register paths agree with each slice read flat to 0.0 ps

   * - chain map, top
     - 13 passed; chains of 2,049 to 2,052 flops, 26 lockup latches
   * - shift simulation, top
     - 24 of 24 chains shift, 2,049 to 2,052 flops
   * - clock gate check (``make gate-activity``)
     - no miss on the workload and on seven more held runs (runs/clock-gates.rst)

CI
--

``.ci/run`` ran from a fresh clone of ada050f with an empty environment and passed in 23 min 42 s,
beside the release run's top sign-off and three DRC streams; it took 15 min in release 1.1 on a
quiet machine.

Not run
-------

The deck on every window. After this record, 31 more slice draws and the top's
``--seed 1`` to ``--seed 3`` ran on the same layouts (runs/drc-draws-1.2.rst):
all passed, covering 105 of the slice's 110 windows and 548 of the top's 1,128.
The sign-off's draws do not reach five slice windows over the register files;
``make drc-stand-in-slice`` (added to the sign-off steps after this release, so
not part of its run) found no judged marker there.
