First coverage and mutation runs
================================

``signoff run signoff/crb_top.toml --only coverage,mutants`` with the nine bench runs, first on commit a4297d5 and then on 59c50cf.

First attempt. The mutation check reads the RTL with its own front end, and
with no mutant on the ``acquire`` run failed there while it passed in the
simulator::

    error run: with no mutant on, run test=acquire of crb_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 10132: acquire: BPSK
    -0.15: AID_FREQ2 holds no report

The same front end, run by hand module by module, located the difference in
``crb_aid_table``: the map was written with an indexed part-select of eight
4-bit elements of a packed array, which that reader turned into a write of
zeros. A random comparison of the two readings of the module showed 19,440
differences in 20,000 cycles before the fix and none after. The map is now
written and read element by element, and the whole design as that reader sees
it passes all nine runs.

Second attempt.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coverage (lines, branches)
     - pass, 90% or more of both
   * - mutants over all modules
     - 20 caught of 29 (1 proved equivalent and replaced), bar 26 of 30
   * - mutants in control logic
     - 7 caught of 20, bar 14 of 20

Survivors lie mostly in the searcher (position release, cancel, landing), the
seed table (aid intake on a locked slot, posts to several slots), FFT stages
(a butterfly select, a twiddle address bit), the reset synchronizer of the
register port and a carry bit of the loop's adders in one slice. The bench
checks the searcher by outcome in a few slices, and several rules are only
met in one slice, which explains most of them. Each gets a better test; the
design is not changed to remove any.
