Reseed count proof for revision 2
=================================

Revision 2 holds the reseed count of ``SEARCH_STATUS`` at 0xFFFF, where
revision 1 wraps to 0. No bench run comes near that count, so the count is
proved instead. The checker is bound to ``crb_searcher`` and asserts from the
cycle before: a cleared count after ``rst`` from any value (``cleared``), a
count that stays at 0xFFFF (``held_at_top``), and below that one more with
``reseed_post`` (``counted``) or the same count without it (``held``).
``reseed_post`` is left free, so the proof covers every sequence of reseeds.
The proof is by k-induction in SymbiYosys (Yosys 0.69 with ``read_slang``,
SBY 0.68, ``smtbmc`` with Yices 2.7.0, depth 4).

Results
-------

Both targets were run on the patch as committed here, after the copy in
``build/eco/src`` had been made.

.. list-table::
   :header-rows: 1

   * - target
     - searcher
     - result
     - run time
   * - ``make reseed-proof``
     - patched copy
     - pass, base case and induction
     - 3 s (3.7 s for the target)
   * - ``make check-reseed-proof-case``
     - frozen ``rtl/``
     - proof fails at ``held_at_top``, as the target expects
     - 3 s (3.4 s for the target)

The patched searcher::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The frozen searcher::

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion crb_searcher.\u_reseed_count_check.held_at_top at reseed_count_check.sv:29.9-29.57 step 1
    DONE (FAIL, rc=2)

Its counterexample starts at a count of 0xFFFF with ``rst`` low and
``reseed_post`` high, and reads 0x0000 one cycle later.

Each of the other three assertions was seen to fail once, on scratch copies of
the patched searcher that were not kept. A reset that keeps the count failed
``cleared``, a count that rises without ``reseed_post`` failed ``held``, and a
count that adds two failed ``counted``, each at step 1. A first run of the
target that lacked the package file ended in an error of SBY, and the target
failed.

Bench
-----

``make eco-bench`` ran the sign-off's design and bench checks from inside the
patched copy, on 4 jobs:

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
     - bench time
   * - ``crb_slice``
     - 14 of 14 items
     - 14 of 14 items, every run ends in ``BENCH PASS``
     - 124 s
   * - ``crb_top``
     - 14 of 14 items
     - 16 of 16 items, every run ends in ``BENCH PASS``
     - 125 s

The end-of-run read of the reseed counts ran in ``aid`` (slices 0, 1 and 4 to
7) and ``sweep`` (all slices), for example
``end of run: slice 0 counted 16 reseeds, 16 at the last read``. In ``acquire``
the core reset ahead of the reclaim trial clears the counts that were read, so
that run reads none at its end.

The frozen bench on the patched RTL failed every run of the slice bench (0 of
11 items, 126 s), each with ``ERROR cycle 122: ID reads 0x43520210`` (cycle 252
in ``resets``). The end-of-run read was seen to fail once, in the ``aid`` run
in the simulator, on a scratch copy whose count also clears while the search
is disabled::

    ERROR cycle 32342: end of run: slice 0 counted 0 reseeds, fewer than the 1 read before

Not run
-------

The coverage, mutant, gate-level and layout checks of the sign-off were not run
on the patched copy. A mutant of the new compare with 0xFFFF can only show at
the top of the count, which no run reaches, so it would survive the bench,
although the proof covers that compare. The metal change of the layout itself
is not part of this record.
