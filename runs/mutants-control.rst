Surviving mutants of the top's testbench
========================================

The whole top run in ``build/signoff/crb_top`` caught 26 of 30 mutants over all
modules and exactly 14 of 20 in control logic, the bar. This record gives each
of its ten survivors, the check that now catches it or the reason that none
can, and the counts after the bench was changed. The design was not changed.

Commands
--------

All runs are from the top of the checkout::

    signoff run signoff/crb_top.toml --only bench --out build/mut3/bench2 -j 4
    signoff run signoff/crb_top.toml --only mutants --out build/mut3/m1 -j 4
    signoff run signoff/crb_top.toml --only mutants --out build/mut3/m2 -j 4

Each new check was first seen to fail on the mutated netlist of the earlier
run (``mutated.v``, copied to ``build/mut3/mnet``), built with the changed
bench and run with ``+signoff_mutant=N``. A mutant is placed in one instance,
and in one element of a generated loop, so each check had to reach that
instance. Slice 5's walker holds mutant 11 and position 15 of slice 1 holds
mutant 98.

Caught by new checks
--------------------

Mutant 11 keeps the aid table's pending bits through reset. While reset is
held each walker still takes one group a cycle, so a reset of minimum length
from the all-ones start state of the mutant check leaves groups 11 to 15
pending, and their walks then seed any member slot. The ``resets`` run now
writes the ``AID_MAP`` word of slots 24 to 31 of slice 5 and their enables as
its first accesses, raised while the resets are asserted, and checks those
slots against the loop model::

    ERROR cycle 279: lane 5 slot 29: got lock 0 (344,-927), model gives lock 0 (507,-848) for input (347,-927)

Mutant 29 holds the valid of FFT stage 1 in slice 3 at 1, so the engine
reports a finished block every 16 cycles. With a dwell of one block, a
decision that comes early on a running position has the same outcome as the
real one. With a dwell of two, the extra report sends positions back to
collecting before their dwell is over. The ``sweep`` run now uses a dwell of
two blocks in slices 1, 3 and 7::

    ERROR cycle 49871: sweep: all carriers locked: lane 3 slot 4 not locked after 40000 cycles

Mutant 98 counts a cancelled position as holding its carrier. The new run
``handover`` gives seven slices a settle count of 0, so that an aided member
is claimable at its aid seed's own write-back. In the design the member is
claimed there, so it leaves its sweep step for one symbol only, turning at
the group frequency, and is then held at the first step. In the mutant, a
member whose position was cancelled with a block in the engine is blocked by
its own old position and is claimed one symbol later. Silent fillers take
the low positions first, so that the members hold the top ones, and the first
report is placed so that the last position of slice 1 is in the engine when
its aid seed arrives::

    ERROR cycle 9102: lane 1 slot 15 took 2 symbols from its aid seed to the first sweep step, expected 1

Equivalent
----------

None of these changes an output under any input. The check's own proof did
not finish on them within its time, so they stay survivors.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mutant
     - reason
   * - 10, ``done_position`` loaded when ``high_turn`` is low
     - A pair of FFT outputs takes two cycles, so write cycles and high-turn
       cycles alternate. The mutant loads ``write_position`` in the write
       cycle of the last pair and the design in the high-turn cycle after it.
       ``write_position`` does not change between the two, and
       ``done_position`` is read only with ``done_valid`` in the next cycle.
   * - 14, lock count saturation at 255
     - A count that reaches the lock count locks the carrier and returns to 0,
       and the lock count is at most 255, so a stored count is at most 254.
       Contexts are cleared after reset and after MBIST.
   * - 92, flush as the condition of ``slot``
     - During a flush the mutant may load the slot of a free position. The
       slot is read only while the position is not free, and a position leaves
       the free state only through a claim, which loads the slot on the same
       edge.
   * - 95, bin-power read on odd outputs
     - The odd read addresses the word of the even read one cycle earlier. No
       write reaches that word in between, because the block writes it back
       only after both reads and no other block in the engine belongs to the
       same position. Its data arrive in a cycle in which the accumulation
       does not use them.
   * - 96, ``aid_lock_slot`` loaded in every cycle
     - The slot is loaded with ``aid_lock_valid`` on the same edge whenever a
       lock changes. The aid table and ``LOCK_STATUS`` use the slot only
       together with that valid.
   * - 107, symbol-memory read enable held high
     - The macro then reads the held address in every cycle. The searcher uses
       the read data only 3 cycles after each read request, and the macro's
       output then comes from a read of the same address on the same edge in
       both. The collar compares only march reads.

Not caught
----------

Mutant 94 lets slice 4 accept an aid seed for a locked slot. Such a seed is
normally taken by the slot's next symbol and discarded at e7, because the
context says locked. It differs only when it arrives in the 3 cycles between
the take at e6 of an update that unlocks the carrier and the write of that
update at e8. It then stays pending and lands on the next symbol, while the
design drops it at arrival. You cannot see the arrival cycle of an aid seed at
the ports, and the documents do not give the latency from a lock report to the
seed at a slice. A check written from them therefore cannot tell such a
landing from a legal one that arrived a few cycles later, so the limit is
listed in ``tb/README.rst``.

Result
------

In ``build/mut3/m1`` mutant 28, which ``peak`` caught before, was first
reached by ``handover``. The run went on waiting after its first errors and
hung. The waits of that run are now bounded and end the run at the first
timeout. The last run, on the final bench::

    PASS  mutants      2 of 2 items passed, 966 s
            note: survivor 10 (all): rtl/crb_bin_accum.sv:215: ...
            note: survivor 14 (all): rtl/crb_lock_detector.sv:27: ...
            note: survivor 92 (control): rtl/crb_searcher.sv:491: ...
            note: survivor 94 (control): rtl/crb_seed_table.sv:44: ...
            note: survivor 95 (control): rtl/crb_bin_accum.sv:112: ...
            note: survivor 96 (control): rtl/crb_costas_loop.sv:374: ...
            note: survivor 107 (control): rtl/crb_blk_mem.sv:96: ...

Mutant 28 is caught there by ``handover`` without a hang, and mutants 11, 29
and 98 by ``resets``, ``sweep`` and ``handover``.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - survivors
     - control logic
     - survivors
   * - ``build/signoff/crb_top``
     - 26 of 30 (bar 26)
     - 10, 11, 14, 29
     - 14 of 20 (bar 14)
     - 92, 94, 95, 96, 98, 107
   * - ``build/mut3/m1``
     - 28 of 30
     - 10, 14
     - 15 of 20
     - 92, 94, 95, 96, 107
   * - ``build/mut3/m2``
     - 28 of 30
     - 10, 14
     - 15 of 20
     - 92, 94, 95, 96, 107

The bench has twelve runs. The sign-off's bench check passed 16 of 16 items
(``build/mut3/bench2``), and its RTL simulation time went from 7.0 s to
7.7 s. The ``handover``, ``resets`` and ``sweep`` runs also passed from three
random start states. The gate-level runs were not repeated here.

Release 1.2: the gated RTL and the held bench
---------------------------------------------

The clock gates changed the RTL, so the draw changed, and the bench of release 1.1 is held fixed,
so no survivor can get a better test. The slice's configuration gives the sign-off's tools eight
times their time-out (``patience = 8``). With the default minute the slice caught 25 of 30 and its
check failed. With four, the proof that the bin accumulator's clock enable needs no ``valid_2``
term (mutant 7) finished on a quiet machine (25 of 29), and was left undecided in a whole run beside
other jobs; the record run with eight caught 26 of 30 and 17 of 20. The release run, with eight and
no other job, left it undecided again and failed at 25 of 30. The proof logs show why: each attempt
runs under a CPU limit of its own (13 to 20 s), which patience does not raise, and the prover's
first strategy differs between runs. In the record run a property-directed proof finished in
11.0 s (``Property proved``); in the release run the first attempt used its 20 s and wrote nothing.
The slice's check therefore passes or fails with the proof's time, and ``tb/pending`` lists it. The
top's proofs did not finish with four either (run s12/top-mutants-p4), so the top keeps the
default. Commands::

    signoff run signoff/crb_slice.toml -j 4 --only mutants --out build/so-mut-p4
    signoff run signoff/crb_top.toml -j 4 --only mutants --out build/so-top-mut

Slice (record run: 26 of 30, 17 of 20, both bars met; release run: 25 of 30, listed in ``tb/pending``):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason it survives
   * - 2
     - ``u_ctx_nco.write_addr_q`` resets to 2
     - the address reaches the macro only with a write, and every write loads it first
   * - 12
     - the fourth power's ``out_valid`` set by reset
     - a sample is written into the block memory while the searcher is flushed, and every
       position's block is written again before it is read
   * - 23
     - bit 0 of an FFT stage-1 input stuck at 1 in the sum
     - a rounding error of one LSB in half the bins; the held runs show no difference, and it was
       not proved either way
   * - 27
     - ``bist_read_q`` stuck at 1 in the collar's select
     - extra march reads that no compare uses
   * - 100, 103, 107
     - control: a position's post condition, a stage-2 valid, the fourth power's busy term
     - the search still ends with the same seeds in the held runs; not proved either way

Top (the bar of all mutants met, control 12 of 20 against a bar of 14, listed in ``tb/pending``):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason it survives
   * - 4, 11, 15, 30
     - a seed's state on an aid hit, the bin accumulator's done position, the lock detector's count
       saturation, an FFT stage valid
     - none of the held runs observes them; not proved either way
   * - 92, 108
     - a position's claim condition forced on, or inverted
     - the registers act only while the position is free, and a free position's clock now runs
       only for a claim or a flush, so the gated design shows nothing; the proof, which takes clock
       gates aside, did not finish
   * - 95, 105
     - extra block- or bin-memory reads
     - reads that no output uses; the analysis that sets such mutants aside did not finish
   * - 93, 109
     - a landing or a discarded step no longer frees or advances a position
     - the position waits for the idle timeout, which slows the search but gives the same seeds in
       the held runs
   * - 94
     - an aid seed accepted for a locked slot
     - as in release 1.1: no test reaches it from the ports within the documents
   * - 97
     - a slice's ``aid_lock_slot`` updated in every cycle
     - the aid table reads it only with its valid

Release 1.3: the bench grows again
----------------------------------

For release 1.3 the bench is the project's own again, with the vector cases still held, while the
RTL, constraints and layouts stay those of release 1.2, so the draw of both levels is unchanged. No
run or check of the bench of release 1.2 was taken out or loosened. Four groups of checks went in,
each written from a statement that the specification or the interface document now makes, and each
first seen failing on the mutated netlist of the release 1.2 sign-off run with ``+signoff_mutant=N``
(records: runs/search-time.rst, runs/mutants-aid.rst, runs/mutants-fft.rst,
runs/regfile-checks.rst):

* Search time (*Chetwynd-CRB specification*, *Sweep searcher*, Search time): every step hold and
  reseed of the ``sweep``, ``handover`` and ``acquire`` runs lies between the shortest and longest
  hold for the carrier's return, its dwell and the busy positions, and a carrier that waits for a
  position shows its first step within the bound from the event that frees one.
* Aid latency (*Top*, Doppler-aid table, and *Seeds*): arrival trials after the ``handover`` run
  place aid seeds at e6, e7, e8 and e8 + 1 of an update that unlocks the carrier, from an idle
  walker and behind two walks, and aid fresh slots of a searching slice.
* FFT rounding (*Sweep searcher*, FFT engine): three more passes of the ``peak`` run put two peaks
  in the bins fed by the stage-1 sums, one unit either side of the threshold.
* Register-file access (*Clocks, resets and modes*): a checker bound into the macros. The sign-off's
  design check counts a bind as reaching inside the design, so it is built only for the project's
  own check ``make regfile-activity`` and does not count for the sign-off.

The mutant check of both levels in CI, from a fresh clone of de58fc7 (the bench of release 1.3),
with the default time-outs (the slice's ``patience = 8`` was taken out)::

    signoff run signoff/crb_slice.toml --only lock,design,bench,coverage,mutants -j 6
    PASS  mutants      2 of 2 items passed, 327 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    signoff run signoff/crb_top.toml --only lock,design,bench,coverage,mutants -j 8
    PASS  mutants      2 of 2 items passed, 558 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The mutants proved equivalent are 109 of the slice's control draw and 0 of the top's, both proved
in release 1.2 as well, which put 110 and 30 into the draws. Had those proofs not finished, 109 and
0 would have stayed as survivors in place of 110 and 30: slice control 18 of 20 (bar 14) and top
27 of 30 (bar 26). So both bars are met by the bench without any proof.

.. list-table::
   :header-rows: 1

   * - run
     - slice, all
     - slice, control
     - top, all
     - top, control
   * - release 1.2 (held bench)
     - 25 of 30 (bar 26)
     - 17 of 20
     - 26 of 30
     - 12 of 20 (bar 14)
   * - release 1.3 bench, CI of de58fc7
     - 26 of 30
     - 19 of 20
     - 27 of 30
     - 16 of 20

The slice's aim of 27 of 30 is not reached by the sign-off's bench: mutants 12 and 27 are caught
only by the project's own register-file check.

Slice survivors of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - test or reason
   * - 23
     - caught by ``peak``: ``ERROR cycle 29512: peak sums: slice 0 counted 1 reseeds with first
       block peaks 11558 and 8185 and threshold 11558, expected 0``
   * - 100
     - caught by ``acquire``, whose last phase frees position 0 at its block's last sample and
       claims it again before that sample is written: ``ERROR cycle 12222: lane 0 slot 9 not held
       at the first sweep step by cycle 12213``
   * - 107
     - caught by both ``march`` runs, which start a march as the last symbol of lane 0 passes e6
       and need the drain to wait for the sample in flight: ``ERROR cycle 23762: march:
       MBIST_CYCLES 1359 with a sample in flight, 1359 without, expected at least 2 more``
   * - 12
     - survives the sign-off's bench: the fourth power's output valid set by reset writes one
       sample into the symbol memory while the searcher is flushed, and every position's block is
       written again before it is read, so no port shows it. The own register-file check catches
       it (``written after a reset before the searcher was enabled or a march started``)
   * - 27
     - survives the sign-off's bench: the collar's read select held at 1 adds march reads that no
       compare uses. The own check catches it in both ``march`` runs and ``resets`` (``word 0 read
       again with no write since its last read``)
   * - 2
     - no input can show it: the context write address register's reset value reaches the macro
       only at a clocked edge, and the macro is clocked only for a registered read or write; the
       first edge after reset is the context clear's first write, which loads the address on the
       same edge. The sign-off's analysis found a difference only on the idle address pin
   * - 7
     - no input can show it: the FFT emits a block's outputs in consecutive cycles, so whenever
       ``valid_2`` is high, ``valid_1`` or the high turn is high too and the gate opens in the same
       cycles. The sign-off's proof finished in run s12/mutants-p4 (``Property proved``, 10.7 s)
       and was left undecided in the release 1.2 run and in this one
   * - 103
     - no input can show it: stage 2's held output count is 0 after every block and stage 3
       starts a block only at index 1, so the extra valid cycles are dropped. Only a start state
       whose unreset count is 1 changes the first block; no port shows it in any run, and it was not
       proved either way

Top survivors of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - test or reason
   * - 93
     - caught by ``sweep`` and ``handover``: the sample count is not cleared at a landing, so a
       reused position's block fills early. ``ERROR cycle 5207: lane 3 slot 3 held at sweep step 0
       for 23 symbols, at least 37 with a dwell of 2``
   * - 109
     - caught by ``handover``, whose phase frees all sixteen positions by disabling their slots
       while sixteen carriers wait: ``ERROR cycle 19423: lane 1 slot 31 not held at the first sweep
       step by cycle 19417``
   * - 94
     - caught by the arrival trials: a seed at e6, e7 or e8 of the unlocking update must be
       dropped. ``ERROR cycle 20145: lane 4 slot 20: got lock 0 (-679,720), model gives lock 0
       (-684,715) for input (306,942)``
   * - 4
     - caught by the arrival trials: the mutant reloads slot 31's pending state from the
       searcher's last post on any seed into slots 28 to 31 of slice 6, so an aid seed lands there
       in search state. ``ERROR cycle 19593: lane 6 slot 31: got lock 0 (974,-174), model gives lock
       0 (966,-210) for input (985,-99)``
   * - 108
     - caught by the arrival trials (the earlier reason was wrong: the mutant acts on the claim
       itself and keeps the old dwell count). ``ERROR cycle 21802: arrival: lane 0 slot 20 held at
       its first sweep step for 23 symbols after its claim, expected 33 or more for a dwell of 2
       blocks``
   * - 105
     - survives the sign-off's bench: the symbol memory's read enable held at 1 adds reads that no
       output uses. The own check catches it in every run (``read after a reset before the searcher
       was enabled or a march started``)
   * - 95
     - no port shows it: the odd output's read addresses the word of the even read one cycle
       earlier, and no write reaches that word in between. The own check caught it on a trial bench
       whose ``sweep`` run gave slice 2 a dwell of two blocks; that trial fails the search-time
       check (open item in runs/regfile-checks.rst), so the sweep keeps slice 2 at one block and
       the own check no longer reaches this mutant
   * - 92
     - no input can show it: the specification now says that a claim sets the step frequency and
       that a free position's records are unused until then; the mutant only loads
       ``SEARCH_SWEEP`` into a free position's step frequency, and the claim loads the same value
   * - 97
     - no input can show it: ``aid_lock_slot`` carries a report only while ``aid_lock_valid`` is
       high (*Chetwynd-CRB interface*), and on every lock change the design and the mutant load the
       same slot
   * - 30
     - no input can show it: stage 1's held output count is 0 after every complete block and
       stage 2 starts a block only on index 2, so only a start state or a reset that cuts a block
       with the count at 2 changes anything, and then only one bin-memory write that the block's
       own first write overwrites
   * - 11
     - no input can show it: a pair of outputs takes two cycles, so ``write_position`` does not
       change between the write cycle of the last pair and the high-turn cycle after it, and
       ``done_position`` is read only with ``done_valid``
   * - 15
     - no input can show it: a stored lock count is at most 254, since a count that reaches the
       lock count (at most 255) locks the carrier and returns to 0, and contexts start at 0 after
       reset and after MBIST. The sign-off's proof cuts out the context macros, so for it 255 is
       reachable and the proof does not finish

None of these survivors was taken out of the draw. ``signoff/pending`` holds no mutant row.

Releases 1.4 and 1.5
--------------------

The release 1.4 run (aa1dd57) and the release 1.5 run of revision 2 (bae5669, with the patched RTL
and bench) drew the same mutants and left the same survivors at both levels: slice 2, 7, 12, 27 and
103 (26 of 30, 19 of 20), top 11, 15, 30, 92, 95, 97 and 105 (27 of 30, 16 of 20). CI of revision 2
(s15/ci) gave the same. The corrected search-time check and the dwell of two blocks in slice 2 of
``sweep`` catch no further survivor of the sign-off's draw; top 95 stays a survivor of the
sign-off's bench (runs/search-time.rst). The new compare of the count at 0xFFFF was not drawn in
these runs; a mutant of it would survive the bench, which never reaches that count, and the
reseed count proof covers it (runs/reseed-proof.rst).

The 1.1 GHz grade: mutant 99
----------------------------

The top of the 1.1 GHz grade drew the change of mutant 98 again as control mutant 99 (``state[p] !=
CANCELLED`` stuck at 1 in ``holding`` of ``u_slice_1.u_searcher``). The ``handover`` run caught it
at 1.0 ns and missed it at 0.908 ns, where the mutant survived. The design is unchanged.

The run counted the first report from the end of ``handover_wait``, which polls every 100 cycles from
the end of the register reads before it. Those reads run on ``reg_clk``, so their length in core
cycles follows the core period, while the members' search runs in core cycles from the start of the
lanes. At 0.908 ns the reporter started 139 cycles after the last landing of slot 15's step seed,
against 29 at 1.0 ns, and every aid seed of the first report arrived while the members of slice 1
were collecting. No position was then cancelled with a block in the engine, so the cancelled position
that still held its carrier never blocked a claim. Only the first report can show it in positions 14
and 15, because the members are claimed into lower positions after it.

The first report now starts 30 cycles after slot 15 of lane 1 shows the rate of a new step. Counted
from that landing, its aid seed arrives 40 cycles after the last sample of the member's block passes
e6 and is taken 4 cycles later, while the block is in the engine behind the block of position 14
(*Chetwynd-CRB specification*, *Sweep searcher*, Search time, and *Top*, Aid latency). The run checks
that placement from the ports and fails if the seed comes before the block is written or is taken
after the block could have been reported. The reporter's start lies 20 cycles inside a window of
five starts, 10 cycles apart, that catch the mutant in position 15. In the run at both periods::

    cycle 9648: handover: lane 1 slot 15: last sample at e6 in 9610, aid seed at 9650, taken by the symbol written back at 9654, block reported from 9667
    cycle 9012: handover: lane 1 slot 15: last sample at e6 in 8974, aid seed at 9014, taken by the symbol written back at 9018, block reported from 9031

The mutant was applied to a copy of the RTL outside the checkout, in slice 1 alone and in one
position at a time, and the bench was built in Verilator with ``+test=handover``. The sign-off names no
position. Mutant 98 sat in position 15, and positions 2, 14 and 15 are the three that the old bench
caught at 1.0 ns and missed at 0.908 ns. With the mutant in position 15::

    0.908 ns: ERROR cycle 9738: lane 1 slot 15 took 2 symbols from its aid seed to the first sweep step, expected 1
    1.0 ns:   ERROR cycle 9102: lane 1 slot 15 took 2 symbols from its aid seed to the first sweep step, expected 1

.. list-table::
   :header-rows: 1

   * - position of the mutant in slice 1
     - old bench, 1.0 ns
     - old bench, 0.908 ns
     - new bench, 1.0 and 0.908 ns
   * - 1, 3, 4, 5, 10, 11
     - caught
     - caught
     - caught
   * - 2, 14, 15
     - caught
     - survived
     - caught
   * - 0
     - survived
     - caught
     - survived
   * - 6 to 9, 12, 13
     - survived
     - survived
     - survived

Positions 14 and 15 were also caught at 0.5, 0.7, 0.8, 1.2, 1.5, 2.0 and 3.0 ns, with the
same placement at each, and the real RTL passed ``handover`` at all of these periods. The sign-off's
bench check passed 16 of 16 items at both grades::

    signoff run signoff/crb_top_1100mhz.toml --only bench -j 4 --out build/signoff/bench_908
    PASS  bench        16 of 16 items passed, 139 s
    signoff run signoff/crb_top.toml --only bench -j 4 --out build/signoff/bench_1000
    PASS  bench        16 of 16 items passed, 125 s

The mutant check itself was not run here, so the sign-off's own verdict on mutant 99 is still to be
seen. Positions 0, 6 to 9, 12 and 13 of slice 1 are not reached at either period, and the other
slices only where their lane periods happen to place a seed. These positions are listed as a limit in
*Chetwynd-CRB top-level testbench*, section *Limits*.
