Search time of the sweep searcher
=================================

Five control mutants of the searcher and its engine survived the release 1.2
sign-off, because no run measured how long a search takes: 93 and 109 of the
top, and 100, 103 and 107 of the slice. *Chetwynd-CRB specification*, section *Sweep searcher*, now gives
the search time as a rule of the design. Each step hold, counted in symbols
from the landing of a step seed to the landing of the next seed, lies between
*D* (*N* + floor(56 / *T*)) + 1 and *D* (*N* + floor((64 + *B N*) / *T*)) + 1
for a dwell of *D* blocks, a carrier that returns every *T* cycles and *B*
busy positions. A waiting carrier is claimed at its first write-back after a
position is freed, or after a cancelled block has left the engine. The design
was not changed.

Checks
------

The bench measures a hold as the run of rotation deltas at one step's rate, and
judges every hold that ends in the next step or in a reseed in the ``sweep``,
``handover`` and ``acquire`` runs (948, 1,448 and 18 holds). The shortest hold
is met exactly by many holds, because the engine's fixed latency is all a block
waits when no other block is queued. The longest is a worst case in which all
*B* positions queue at once. With a dwell of one block the ``sweep`` and
``handover`` runs come within two symbols of it, because their positions are
claimed in consecutive cycles and queue their blocks together:

.. list-table::
   :header-rows: 1

   * - run
     - dwell
     - bounds (symbols)
     - holds seen
   * - ``sweep``, 20-cycle return
     - 1
     - 19 to 33
     - 20 to 31
   * - ``sweep``, 20-cycle return
     - 2
     - 37 to 65
     - 38 to 50
   * - ``handover``, 21- to 33-cycle return
     - 1
     - 18 to 32 (by lane)
     - 18 to 30, each within its lane's bounds
   * - ``acquire``
     - 1 and 2
     - 20 to 57 (by lane)
     - 20 to 49, each within its lane's bounds

The ``handover`` run now ends with every position busy and sixteen carriers
waiting in each of slices 1 to 7, and then disables the sixteen held slots. The
waiting carriers reach the first step 157 to 224 cycles after the write is
requested, against a bound of about 600 cycles after it is acknowledged, and
``SEARCH_TIMEOUT`` is 4,096 cycles there. In ``acquire`` the late carrier
reaches the first step 677 cycles after the silent carriers stop, inside the
window of 600 to 1,063 cycles.

Mutants
-------

Each mutant was run on the mutated netlist of the release 1.2 sign-off with the
new bench, from the sign-off's start state (``+verilator+seed+1
+verilator+rand+reset+1``).

Mutant 93 keeps the sample count of position 3 of slice 3 when a step seed
lands, so a position that was freed in the middle of a block fills its next
block with fewer new samples. In ``handover`` the fillers that time out leave
their counts behind, and the members claimed into their positions hold the
first step for too few symbols. In ``sweep`` the count left by the start state
shortens the first hold::

    ERROR cycle 9478: lane 3 slot 9 held at sweep step 0 for 15 symbols, at least 19 with a dwell of 1
    ERROR cycle 5207: lane 3 slot 3 held at sweep step 0 for 23 symbols, at least 37 with a dwell of 2

Mutant 109 keeps a position of slice 1 when the write-back reports that its
slot left search, so it is freed only by the idle timeout::

    ERROR cycle 19423: lane 1 slot 31 not held at the first sweep step by cycle 19417

Mutant 100 of the slice moves position 0 from posting to landing on any edge
of its clock, not only when it posts its step seed. That clock runs in the
posting state without a post only when the last sample of a block that the
position held before it was freed is written in that state, and another
position's reseed keeps it from posting in that cycle. None of the slice's
runs did that, so ``acquire`` now ends with it. After a core reset, slice 0
disables the slot in position 0 as the last sample of its first block passes,
a new carrier claims the position before that sample is written, and the
carrier in position 1, whose last sample went 57 cycles earlier, has its
reseed posted in the cycle of the write. The mutant then lands without a step
seed and waits for the idle timeout::

    ERROR cycle 12222: lane 0 slot 9 not held at the first sweep step by cycle 12213

Mutant 107 of the slice leaves the first two stages of the fourth power out of
its busy, which only the drain before a march reads. *Chetwynd-CRB
specification*, section *MBIST controller*, now says that the drain waits for
the samples in flight to reach ``u_sym_mem``. ``march`` ends with two more
marches after a core reset, each requested so that the last symbol of lane 0
passes e6 two cycles before slice 0 sees ``bist_mode``. That symbol is a sample
in one and the first symbol of another carrier in the other. The design reports
1,363 and 1,359 cycles in ``MBIST_CYCLES``, and the check asks for at least 2
more with the sample, because it is written 2 cycles after the update. In this
run the placement held for the 1.0-ns core clock only, so the check was skipped
at other periods::

    ERROR cycle 23762: march: MBIST_CYCLES 1359 with a sample in flight, 1359 without, expected at least 2 more

Since bc4518a the bench places that symbol from the edge at which the core
first samples the request, so the check runs at any core period, and at
0.908 ns it catches mutant 107 as well.

Mutant 103 of the slice holds the valid of FFT stage 2 at 1. It changes no lane
output in ``sweep``, ``acquire``, ``march``, ``aid``, ``peak`` or ``handover``,
and every slice run passes on it. The extra valid cycles carry the stage's
output count, which is 0 after every block, and stage 3 starts a block only at
index 1, so it drops them. Only a start state in which the count, which has no
reset, is 1 would change the first block. A probe of the unmutated RTL found no
idle cycle with that count in the slice's eleven runs, and the sign-off's start
state does not have it, so no input at the ports shows this mutant.

Result
------

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - top 93
     - survived
     - caught by ``sweep`` and ``handover``
   * - top 109
     - survived
     - caught by ``handover``
   * - slice 100
     - survived
     - caught by ``acquire``
   * - slice 107
     - survived
     - caught by ``march`` (both runs)
   * - slice 103
     - survived
     - survived, for the reason above

With no mutant on, all twelve top runs and all eleven slice runs pass on the
mutated netlists, and the sign-off's design and bench checks of both levels
pass (14 of 14 and 16 of 16, 14 of 14 and 14 of 14 items). ``sweep``,
``handover``, ``acquire`` and ``march`` also pass from three random start
states. The runs with new checks are below, and the others keep their
length:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - sign-off bench time, release run
     - sign-off bench time, here
   * - ``acquire``
     - 11,000
     - 13,000
     - 0.40 s
     - 0.63 s
   * - ``handover``
     - 16,000
     - 21,000
     - 0.68 s
     - 1.47 s
   * - ``sweep``
     - 17,000
     - 17,000
     - 0.73 s
     - 0.90 s
   * - ``march``
     - 19,000
     - 24,000
     - 0.74 s
     - 1.30 s

The machine was busy here, and runs that did not change took 4 to 100% longer
than in the release run. All runs of the sign-off's bench check took 11.4 s of
CPU time together, against 8.1 s in the release run. The whole mutant check and
the gate-level runs were not repeated.

Reseeds at a step's rate
------------------------

The check used to tell a reseed from a step seed by the rate at which the
carrier turned after the landing. In the ``sweep`` run every step lies on the
bin grid of the others, and a reseed lands on the bin nearest the carrier, so
a carrier within half a bin of a step is reseeded at exactly that step's
frequency. A reseed posted from another step then looked like a landing at
that step. Where it was the first step, the check took the landing for a
claim and the loop's first pull for the end of a hold. A reseed posted at
that step itself shows nothing at the lane, because the seed equals the
frequency that the NCO already holds and the loop acts only from the next
update, so the hold ran on into the tracked symbols and read too long. A
landing at a rate near zero was also always taken for the reseed, even where
it was the next step, which left the holds at such steps untimed.

With a dwell of two blocks in slice 2 the old check failed on slot 1 of lane
2, which is BPSK a quarter of a bin above the first step. Its reseed from
step 2 landed at the first step's rate::

    ERROR cycle 10325: lane 2 slot 1 held at sweep step 0 for 12 symbols, at least 37 with a dwell of 2

The check now keeps a carrier on the steps only while each landing is at the
next step's rate, and takes the first step for a claim only when the carrier
came to it from off the steps. A run at a step within half a bin of the
carrier that the next step does not end holds or follows the reseed, and it
is not timed. With ``+pace`` such a run is printed as ``ends a reseed at its
rate, not timed``. The rules that the check uses were already in *Chetwynd-CRB
specification*, sections *Sweep searcher* (reseed frequency) and *Update
rules at e7* (a landing seed sets the frequency and the loop is held while a
position holds the carrier). The design was not changed.

Slice 2 of ``sweep`` searches with a dwell of two blocks again. Its 107 holds
last 38 to 50 symbols, within the bounds of 37 to 65. The holds timed by the
bench, each run built with Verilator and run with ``+pace``:

.. list-table::
   :header-rows: 1

   * - run
     - old check, slice 2 at one block
     - old check, slice 2 at two blocks
     - new check, slice 2 at two blocks
     - runs not timed, new check
   * - ``sweep``
     - 948
     - 887, then the error above
     - 1,227
     - 10
   * - ``handover``
     - 1,448
     - 1,448
     - 1,448
     - 0
   * - ``acquire``
     - 18
     - 18
     - 18
     - 0

Of the ten runs left untimed in ``sweep``, one lasted 64 symbols (slot 8 of
lane 2 at step 2), longer than any timed hold of its slice, and two lasted 12
and 27 symbols, shorter than the shortest hold of their slices.

The sign-off's bench check passes at both levels at the 1.0-ns period, on
commit 6657c39, which restores the dwell::

    signoff run signoff/crb_top.toml --only bench --out build/so-bench-top -j 4
    PASS  bench        16 of 16 items passed, 154 s
    signoff run signoff/crb_slice.toml --only bench --out build/so-bench-slice -j 4
    PASS  bench        14 of 14 items passed, 158 s

The top's twelve runs took 11.8 s of CPU time together and the slice's eleven
10.9 s. ``sweep`` took 0.92 s. The sign-off's design check passes at both
levels (14 of 14 items each, ``--only design``), and ``make regfile-activity``
passes all twelve runs. ``sweep``, ``handover`` and ``acquire`` also pass from
three random start states (``+verilator+rand+reset+2``, seeds 1 to 3), with the
same counts as in the table.

Seen failing
~~~~~~~~~~~~

``tests/cases/sweep_dwell_short.patch`` changes only the bench. It writes a
dwell of one block to slice 2 while the check still expects two, so every
hold in that slice is about half as long as the bound allows. Apply it to a
copy of ``tb``, build as in the bench guide with that copy on the include
path, and run ``+test=sweep +period_ns=1 +pace``. The run ends in ``BENCH
FAIL`` with 41 errors, the first being::

    ERROR cycle 5144: lane 2 slot 0 held at sweep step 0 for 20 symbols, at least 37 with a dwell of 2

The ``+pace`` lines show that the hold at slot 8's own-bin step is now
timed as well, where the old check took that landing for the reseed::

    cycle 6072: pace lane 2 slot 8 step 2 held 20 [37, 65]

Mutants after the correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant was run on the mutated netlist of the release 1.3 sign-off, built
with the corrected bench as the sign-off builds it, from the sign-off's start
state (``+verilator+seed+1 +verilator+rand+reset+1``) with
``+signoff_mutant=N``.

Top mutant 95 reads the bin accumulator's word again at the odd output of
each pair in slice 2, on every block after the first of a dwell. It survives
all twelve top runs with the dwell of two blocks in slice 2. The second read
returns the same word as the first, because the word is written back only
after the odd output has passed, so no value reaches a port. ``sweep`` prints
the same lines with and without the mutant. The project's own register-file
check, built into the same mutant bench with ``CRB_MACRO_CHECKS``, catches it
again in ``sweep`` now that slice 2 accumulates (four errors, and none without
the mutant)::

    ERROR cycle 5422: register file crb_tb.dut.u_slice_2.u_bin_mem.u_macro: word 0 read again with no write since its last read

The catches named above still hold on the release 1.3 netlists. Top 93 fails
``sweep`` and ``handover`` at the same cycles as before, and the others fail
as follows::

    top 109, handover:  ERROR cycle 19431: lane 1 slot 31 not held at the first sweep step by cycle 19427
    slice 100, acquire: ERROR cycle 12222: lane 0 slot 9 not held at the first sweep step by cycle 12213
    slice 107, both march runs: ERROR cycle 23762: march: MBIST_CYCLES 1359 with a sample in flight, 1359 without, expected at least 2 more

Every mutant that release 1.3 caught first in ``sweep`` (top 2, 5, 29, 90,
91, 93, 100 and 107, slice 22, 24, 99, 101, 108 and 110) still fails the new
``sweep``. No survivor of release 1.3 (top 11, 15, 30, 92, 95, 97 and 105,
slice 2, 7, 12, 27 and 103) fails it. Mutants caught first by other runs
were not run again beyond those named above, and the sign-off's whole mutant
check was not repeated.
