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

Third attempt, after the new tests. Two runs were added and one extended,
all from the specification: ``sweep`` keeps all 16 searcher positions of every
slice busy and checks each claim, the order of the sweep steps, the dwell and
every reseed; ``peak`` computes the first block's peak level to the unit and
sets the threshold at it and one below; ``resets`` checks that a read held
through ``reg_rst_n`` is acknowledged exactly 2 ``reg_clk`` cycles later than on
a running port, and that ``reg_ack`` follows ``clk`` in test mode::

    PASS  bench        15 of 15 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 723 s
      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
      70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

The control bar is met with no margin. The remaining survivors and the reason
each is left:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - 14, lock count saturation at 255
     - a carrier locks before its count reaches 255 with any lock count the
       register allows, so the saturation is never reached
   * - 92, searcher release under reset
     - the 32-cycle context clear after reset also clears the searcher, so only
       one cycle inside the reset differs
   * - 96, ``aid_lock_slot`` while ``aid_lock_valid`` is low
     - the value is free while the report is not valid, and the top ignores it
   * - 94, aid seed accepted for a locked slot
     - such a seed is always taken by a symbol whose context says locked, so it
       is discarded and nothing changes at the ports
   * - 95 and 107, a second read of an unchanged word
     - nothing downstream changes
   * - 11 and 29, an extra internal FFT valid and the done position
     - the bin accumulator ignores the extra valid, and the done position is
       the same block's either way
   * - 98, a cancelled position counted as busy
     - the difference lasts at most the 46 cycles that its block stays in the
       engine, a window that cannot be placed from the ports

Mutant 94 shows that the check on a locked slot at the aid intake is
redundant with the discard at e7; it stays, because the specification states
both.

Slice level. The slice's own mutation check places its mutants in the slice
instance that its design names (``u_slice_0``). With the tests above it caught
25 of 30 over all modules (bar 26) and passed in control logic. Mutant 5 made
an accepted aid seed for slot 25 land in slot 29. The ``aid`` run now gives
group 7 half of slice 0's slots, so that every slot and its neighbour four
apart fall on opposite sides, and checks after one report that every member
locks at the group's frequency and every non-member stays off it. The check
then caught 26 of 30. Still surviving there: the reset value of a write
address register that loads before it is used (3), the reset value of the
fourth-power valid (10), the lowest input bit of one butterfly (24) and the
BIST read enable while the collars are switched (26); in control logic, the
fourth-power busy term (106).
