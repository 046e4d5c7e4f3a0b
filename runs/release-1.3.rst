Release 1.3
===========

Release 1.3 is built from commit a971214. It is **signed off**: both levels
end with SIGNOFF PASS under the release bars, and every check of the project's own passed. The RTL,
constraints and layout scripts are those of release 1.2, and both DEFs are identical to the
development build's, which equal release 1.2's. The bench is that of release 1.3.

Run
---

A clean clone of a971214 beside the locked limits, with ``build/`` linked to an empty folder, ran
every level from its sources through both whole sign-offs with the release bars, the project's own
checks and the hand-off views, in one command on 15 cores on a quiet machine::

    git clone <repository> rel13 && cd rel13
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

It took 67 min 9 s and ended with ``Every step passed``. A first release run of e09c669 from a clone
with no locked limits beside it was stopped after its slice had passed (lock not applicable
there), so that the release's lock check compares the project with them.

Sign-off verdicts
-----------------

Slice (``signoff run signoff/crb_slice.toml -j 8 --release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 1102 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/crb_top.toml -j 8 --release``)::

    PASS  mutants      2 of 2 items passed, 1982 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2472 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The survivors are those of CI (slice 2, 7, 12, 27 and 103; top 11, 15, 30, 92, 95, 97 and 105), each
with its reason in runs/mutants-control.rst. ``signoff/pending`` held its three rows of the
project's own (``crb_slice-hold-buffers``, ``crb_top-hold-buffers`` and ``crb_slice-drc-windows``),
and the release run took them as such: neither verdict names them, and both passed. The record
check passed at both levels, so every recorded figure equals the development record runs', and
``runs/signoff.csv`` was not renewed.

Own checks
----------

Every step of ``make signoff`` passed: the DRC stand-in of the five slice windows (0 judged markers),
both clock reports in every mode and corner (slice worst slew 53.0 ps), flat timing in func, mbist
and shift at the slow and fast corners (slice paths within 0.0 ps of the slice's own run), the chain
maps (6 and 13 checks), the shift simulations (3 and 24 chains), the four-state check, the
register-file activity check (12 of 12 runs) and its bad case (12 of 12 runs failing), the
floorplan check (slice 53.9%) and the views.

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
   * - static IR drop, workload
     - 0.46%
     - 0.85% (VDD), 0.88% (VSS)
   * - power, workload
     - 18.99 mW
     - 160.02 mW
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 16 of 20

Not run
-------

The bench guide of a971214 held two placeholders for run times, which f493510 fills in; no file that
a check reads changed after the release commit. The acquisition power (``make acquisition-power``)
is not part of ``make signoff``; its figures come from the runs in runs/acquisition-power.rst on the
same layouts. Releases 1.1 and 1.2 were not rebuilt from their commits in this work.
