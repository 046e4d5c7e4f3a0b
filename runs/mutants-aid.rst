Aid seeds and free positions in the top's mutants
=================================================

Five survivors of the top's release 1.2 draw act on the aid seeds or on a free
searcher position: 4 (all), and 92, 94, 97 and 108 (control). Three of them are
now caught by new checks at the end of the ``handover`` run, and two change no
output at the ports. The design was not changed.

Each check was first seen to fail on the mutated netlist of the release 1.2
sign-off run, built with the changed bench from the top of the checkout and run
as the mutant check runs it::

    bench +verilator+seed+1 +verilator+rand+reset+1 +test=handover +period_ns=1 +signoff_mutant=N

Without ``+signoff_mutant`` the same netlist passes. The unmutated bench went
through the sign-off's own check at both levels::

    signoff run signoff/crb_top.toml --only design,bench -j 3 --out so-top
    signoff run signoff/crb_slice.toml --only design,bench -j 3 --out so-slice

Documents
---------

The checks needed rules that the documents did not give. These were added:

* *Chetwynd-CRB specification*, *Top*: the aid latency. A report's write-back
  *W* is registered by the table at *W*, its pending bits are set at *W* + 1, an
  idle walker starts at *W* + 2, a busy one after it has visited slot 31 and
  with the lowest pending group, and the seed of slot *s* arrives at *S* + 3 +
  *s* for a walk that starts at *S*. With idle walkers that is *W* + 5 + *s* in
  every slice, or *k* + 16 + *s* for a reporting symbol driven in cycle *k*.
* *Seeds*: an arriving aid seed is judged by ``SLOT_ENABLE`` and ``LOCK_STATUS``
  as they stand before its arrival edge, and ``LOCK_STATUS`` changes at e8. A
  seed arriving at e6, e7 or e8 of the update that unlocks the carrier is
  dropped, and one arriving at e8 + 1 lands on the next symbol.
* *Sweep searcher*, Claim: a claim starts the dwell count at 0 whatever the
  position held before, and a free position's records are never used before
  the claim that sets them.
* *Chetwynd-CRB interface*, slice ports: ``aid_lock_locked``, ``aid_lock_slot``
  and ``aid_lock_freq`` carry a report only with ``aid_lock_valid``.

Caught
------

Mutant 94 accepts an aid seed for a locked slot of slice 4. The arrival trials
now place the seed from the new latency: eleven reporters in slice 5 are held
back one update before they lock, a locked target in slice 4 loses lock at its
next update (``LOCK_THRESH`` 0x7FFF_7FFF), and the bench drives that update so
that the seed arrives at e6, e7, e8 or e8 + 1 of it. Two more trials arrive at
e8 and e8 + 1 behind two walks, the second of them for a lower group than the
target's. The design drops the first three and lands the fourth on the next
symbol, and the loop model follows both. The mutant lands all of them::

    ERROR cycle 20145: lane 4 slot 20: got lock 0 (-679,720), model gives lock 0 (-684,715) for input (306,942)

The trials at e6, e7 and e8 fail on the mutant (slots 20, 21, 22 and 24), and
the trials at e8 + 1 pass, as they must. With the landing left out of the model
the unmutated design fails the e8 + 1 trial, so the latency is pinned to the
cycle on both sides.

Mutant 4 sets the write enable of the pending state of slot 31 of slice 6
(``g_group[7].state_q[3]``, the fourth slot of the group of slots 28 to 31) to
1. Every edge on which that group's clock runs, that is every seed written into
slots 28 to 31, then loads slot 31's pending state from the searcher's last
post, which is the search state except just after a reseed. An aid seed for
slot 31 therefore lands in search state with a settle count of 0, so the
carrier is claimed at its next write-back. The arrival trials aid slots 28 to 31
of slice 6, which searches with a settle count of 255, before their first
symbol, and model them on the loop from that seed::

    ERROR cycle 19593: lane 6 slot 31: got lock 0 (974,-174), model gives lock 0 (966,-210) for input (985,-99)

Slots 28 to 30 stay bit-exact on the mutant.

Mutant 108 inverts the match of the free state for the dwell count of position
3 in slice 0, so a claim there keeps the dwell count that the last carrier left.
A carrier reseeded at the end of a dwell of two blocks leaves 1. In the trials,
slice 0 searches on a dwell of two blocks, three silent fillers hold positions 0
to 2, the carrier in position 3 is reseeded and a fresh carrier takes the
position (``SEARCH_STATUS`` 0x0001_0007, then 0x000F busy). Its first sweep step
must last at least 2 *N* + 1 symbols. On the mutant it decides after one block::

    ERROR cycle 21802: arrival: lane 0 slot 20 held at its first sweep step for 23 symbols after its claim, expected 33 or more for a dwell of 2 blocks

The unmutated design holds it for 44 symbols. The earlier reason for 108, that a
free position's clock runs only for a claim or a flush, does not hold, because
the mutant acts on the claim itself.

Equivalent
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mutant
     - reason
   * - 92, step frequency of position 4 in slice 0 loaded while free
     - The mutant loads ``SEARCH_SWEEP[15:0]`` into the step frequency of a free
       position whenever its clock runs. A free position's records are never
       used (a freed position posts no seed and takes no decision), and the
       claim that ends the free state loads the same value in the design.
   * - 97, ``aid_lock_slot`` of slice 2 loaded in every cycle
     - On the edge where a lock changes, the design and the mutant both load the
       slot of that update, and ``aid_lock_valid`` is high only in the cycle
       after that edge. The aid table and ``LOCK_STATUS`` read the slot only in
       that cycle, so no port can show the slot in any other.

Both passed the changed ``handover`` run on the mutated netlist.

Run times
---------

The arrival trials add about 6,000 cycles to ``handover`` after a core reset
(16 µs to 22 µs of simulated time). The machine was loaded (load average 8 to
10), so the figures below are the best of several runs of the same binaries.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``handover``, RTL build of the sign-off's bench check
     - 0.58 s
     - 0.74 s
   * - ``handover``, mutated netlist without a mutant
     - 1.76 s
     - 2.43 s

The other runs did not change. The sign-off's bench check passed 16 of 16 items
for the top and 14 of 14 for the slice (runs ``so-top`` and ``so-slice``).
``handover`` also passed on the RTL from zero, all-ones and four random start
states, and on the unmutated netlist from zero, all-ones and two random ones.
The gate-level runs were not repeated.

Mutant check
------------

The sign-off's mutant check of the top, with the changed bench::

    signoff run signoff/crb_top.toml --only mutants -j 3 --out so-top-mut

    FAIL  mutants      2 of 3 items passed, 1319 s
            fail pending/control: nothing fails under the pending row crb_top:mutants:control: remove the row

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - survivors
     - control logic
     - survivors
   * - release 1.2
     - 26 of 30 (bar 26)
     - 4, 11, 15, 30
     - 12 of 20 (bar 14)
     - 92, 93, 94, 95, 97, 105, 108, 109
   * - ``so-top-mut``
     - 27 of 30
     - 11, 15, 30
     - 14 of 20
     - 92, 93, 95, 97, 105, 109

Mutants 4, 94 and 108 are caught by ``handover``. Both bars are met, so the
control row of ``tb/pending`` was removed, which was the only item that failed.
A second run after that passed with the same survivors::

    signoff run signoff/crb_top.toml --only mutants -j 3 --out so-top-mut2

    PASS  mutants      2 of 2 items passed, 1357 s
