Reference model
===============

The reference model is the executable form of the slice arithmetic and of the
rules in *Chetwynd-CRB specification* and *Chetwynd-CRB interface*. It is
written in Python 3.11 and needs nothing beyond the standard library, except
NumPy for its self-check. It produces the expected lane outputs of the vector
cases in ``tests/cases/``, and it gives the outcome that the testbench should
see in the searcher, Doppler-aid and MBIST scenarios, whose cycle timing it
does not claim to match.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``model/arith.py``
     - sine and cosine table, derotator, phase detector, lock metric, loop
       filter and NCO, lock-metric filter
   * - ``model/spectrum.py``
     - square and fourth power, FFT with the engine's rounding and
       bit-reversed output, bin power, accumulation, peak, reseed frequency,
       step sequence
   * - ``model/searcher.py``
     - searcher positions and FFT engine (claim, wait for landing, collect,
       dwell, decide, free, cancel, timeout)
   * - ``model/slice_model.py``
     - slice page registers, 32 carrier contexts, pending seeds, the e6 and
       e7 stages with the update rules, write-back reports, aid seed intake,
       MBIST hand-over
   * - ``model/top.py``
     - lane stations, global and Doppler-aid pages, aid groups and walkers,
       lock counts, MBIST controller and March C- with an injected stuck bit
   * - ``model/crb_model.py``
     - vector file formats, a run of a case at the pins, case replay and the
       searcher expectation table
   * - ``model/test_model.py``
     - self-check
   * - ``scripts/gen_cases.py``
     - generator of the vector cases

What is exact
-------------

The loop is exact to the bit and to the order of symbols in a lane. Every
symbol reads its carrier's context as the previous symbol of that carrier left
it, which is what the pipeline gives as long as a carrier returns no sooner
than 9 cycles. The model computes e6 (derotation, output, phase error, lock
metric, seed taken) and e7 (update rule, write-back) of each symbol in the
cycles where the slice does. The lane output appears 7 cycles after the slice
input and 11 cycles after the top's pins, as in the interface.

The following are bit-exact as well, as functions: the searcher's sample
arithmetic, the FFT, bin power and accumulation with saturation, the peak and
its tie rule, the reseed frequency with the Doppler-window wrap, the step
sequence, the register reset values and the MBIST fail bits for a stuck bit.

Transaction-level parts
-----------------------

The searcher makes the same decisions as the design, in the same order per
carrier, but its timing is approximate. The FFT engine holds a block for
3 *N* − 2 cycles, including the bin updates and the decision. A cancelled
block that is still queued is dropped at once, and its position is free again
in the same cycle. The Doppler-aid table acts on a lock report one cycle after the
write-back, each walker starts in the cycle it takes a group, and a seed reaches
the slice one cycle after the walker sends it. Register writes take effect at
once. The MBIST controller is a cycle counter with the march result computed
in one step. For these parts the testbench should check outcomes (which seed
landed, which carrier locked at which frequency, which positions are busy,
which fail bits are set), not cycles.

Choices where the specification leaves room
-------------------------------------------

* The phase update always adds the frequency read from the context (the old
  *f*), also in the rules that hold the frequency or land a seed.
* Under the last update rule the lock detector runs its track-state rules, even
  when the context was read in search or hold state. That context is always
  unlocked, so its count may start to rise at this update.
* The settle count goes down by one at every update under the last rule while
  the context read is unlocked, the update that declares lock included. It is
  kept while locked and cleared under the hold and search rules.
* Lock is declared when the new count is equal to or above the lock count.
* Bits of a writable register that hold no field read back as 0.
* Symbols that passed e0 before ``bist_mode`` rose still leave the slice, so
  lane outputs can be valid for up to 11 cycles after a march starts.

Running the model
-----------------

Run every command from the top of the checkout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - command
     - what it does
   * - ``python3 model/test_model.py``
     - runs the self-check in about 1 s and ends with ``N passed, N failed``
   * - ``python3 scripts/gen_cases.py``
     - regenerates every case in ``tests/cases/`` (``--case NAME`` for one,
       ``--outdir DIR`` to write elsewhere)
   * - ``python3 model/crb_model.py tests/cases/workload``
     - replays a case through the model and compares it with its ``.out.hex``
   * - ``python3 model/crb_model.py --acquisition``
     - prints the searcher expectations below

The generator is deterministic. Each case has its own seed, so regenerating
one case leaves the others as they are, and a second run gives identical
files. Every file starts with comment lines that name the command.

Vector files
------------

A case named *C* is three files in ``tests/cases/``. Lines that start with
``//`` are comments, which ``$readmemh`` skips.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - one line per
   * - *C*\ ``.cfg.hex``
     - register write before traffic, 48 bits {4'b0, addr[11:0], data[31:0]},
       in order. The last line is ``FFFF`` and the number of traffic cycles in
       32 bits.
   * - *C*\ ``.in.hex``
     - lane and cycle, word *cycle* × 8 + *lane*, 32 bits {2'b0, valid,
       slot[4:0], i[11:0], q[11:0]}. Cycle 0 is the first traffic cycle.
   * - *C*\ ``.out.hex``
     - lane and cycle, same index, 32 bits {1'b0, lock, valid, slot[4:0],
       i[11:0], q[11:0]}, expected at the lane outputs 11 cycles after the
       input word of that index. A word with valid at 0 is written as 0, and
       no valid output may appear there.

Vector cases
------------

Each carrier is a BPSK or QPSK symbol stream with random data, a random
initial phase, a fixed frequency offset and Gaussian noise, rounded and
clamped to 12 bits. The searcher and the Doppler aid are off in every case,
and no register is written during traffic.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - case
     - cycles
     - traffic
     - result in the model
   * - ``workload``
     - 3,000
     - all eight lanes valid every cycle, 32 carriers a lane, lanes 0 to 3
       in round robin and lanes 4 to 7 in a new shuffled order every 32 cycles
       (gaps of 9 to 63 cycles), random ``SLOT_QPSK`` per slice, 650 to 750 a
       rail, offsets within ±0.002 cycle per symbol, noise σ 20
     - 256 of 256 carriers locked, the first at cycle 846 and the last at
       cycle 2,106. 15,200 of 24,000 outputs carry the lock flag.
   * - ``partial``
     - 3,000
     - lane 0 only, slots 0 to 19 enabled, symbols also on disabled slots
       20 to 23, 20% idle cycles and idle stretches at cycles 1,200 to 1,499
       and 2,600 to 2,609
     - slots 0 to 19 locked, slots 20 to 23 held and never locked
   * - ``corners``
     - 2,500
     - one setting per lane: 9-cycle return (lane 0), full-scale inputs and
       output saturation (1), carriers that fade out and return (2), kp, ki
       and kl at 0 with frequency wrap (3), lock count 0 and negative
       thresholds (4), kp and ki at 31 and kl at 15 (5), noise only (6),
       offsets outside the pull-in (7)
     - lane 2 loses and regains lock on all 16 carriers, 1,107 outputs of
       lane 1 are saturated, lanes 5 and 6 never lock

The workload is the sustained-throughput run. All 24,000 input words are
valid, so the bank derotates 8,000 MS/s at 1.0 GHz over the run.

The cases set ``LOOP_GAIN`` to 0x0003_0601 (kp 1, ki 6, kl 3), its reset
value. Slower gains such as kp 3 and
ki 10 are too slow for the 93 symbols that a carrier gets in 3,000 cycles. With a detector gain *A* (700 for BPSK at amplitude 700, 1,400 for
QPSK at 700 a rail) the loop has Kp = 2π *A* 2\ :sup:`−14−kp` and
Ki = 2π *A* 2\ :sup:`−14−ki` per radian.

.. list-table::
   :header-rows: 1

   * - gains
     - carrier
     - ωn (rad per symbol)
     - ζ
     - lock in the model
   * - kp 3, ki 10
     - BPSK
     - 0.016
     - 1.0
     - about 66 symbols at +0.001. 175 of 256 carriers by the end of the
       workload.
   * - kp 1, ki 6 (reset, cases)
     - BPSK
     - 0.065
     - 1.0
     - 26 to 66 symbols in the workload
   * - kp 1, ki 6 (reset, cases)
     - QPSK
     - 0.092
     - 1.5
     - 26 to 66 symbols in the workload

Searcher expectations
---------------------

These outcomes come from ``crb_model.py --acquisition``. Each row is one
carrier alone on slot 0 of a slice, returning every 9 cycles, 700 a rail with
noise σ 10. The settings are ``FFT_POINTS`` 32, ``SEARCH_SWEEP`` 0x0CCD_E666
(first step −0.1, step 0.05 cycle per symbol), ``SEARCH_CTRL`` 0x8000_0205
(5 steps, dwell 2 blocks), ``SEARCH_THRESH`` 4,000, ``SEARCH_WINDOW`` 0 and
``LOOP_GAIN`` 0x0003_0601, unless the row says otherwise. Frequencies are in
cycles per symbol.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 22 22 24

   * - carrier
     - type
     - change
     - first decision (step, peak bin, level)
     - seed
     - locked at
   * - +0.08
     - QPSK
     -
     - 0, 23, 24,811
     - 0x1466 (+0.0797)
     - +0.0800
   * - +0.11
     - QPSK
     -
     - 0, 27, 23,714
     - 0x1C66 (+0.1109)
     - +0.1100
   * - −0.09
     - QPSK
     -
     - 0, 1, 19,335
     - 0xE866 (−0.0922)
     - −0.0900
   * - −0.12
     - QPSK
     -
     - 0, 29, 12,631
     - 0xE066 (−0.1234)
     - −0.1200
   * - +0.08
     - QPSK
     - window centre +0.05
     - 0, 23, 24,811
     - 0x1466 (+0.0797)
     - +0.0800
   * - −0.13
     - BPSK
     -
     - 0, 30, 111,880
     - 0xDE66 (−0.1313)
     - −0.1300
   * - +0.20
     - BPSK
     -
     - 0, 19, 99,288
     - 0x3266 (+0.1969)
     - +0.2000
   * - +0.08
     - QPSK
     - threshold 100,000
     - 0, 23, 24,811
     - none, steps 0 to 4 repeat
     - not locked

Without the window wrap the first row would be seeded at −0.1703, a quarter
off, and the carrier would lock with its data turned by 90 degrees a symbol.
The peak bin and the seed depend only on the carrier offset and the step, so
they hold for any amplitude whose peak clears the threshold. The level depends
on which samples the position drops while its first block is in the engine,
so expect it to differ a little from the table. The accumulated peak scales
with the fourth power of the amplitude for QPSK and the square for BPSK.
Every carrier is claimed at its first update after reset, because a
cleared context is unlocked, in track state and has a settle count of 0.

Note that with ``LOOP_GAIN`` 0x0004_0A03 (kp 3, ki 10) and the reset settle
count (64 updates), a QPSK carrier seeded up to half a bin (1/256 cycle per
symbol) off does not lock before its settle count runs out. It is then claimed
again, reseeded at the same frequency and never locks (carriers at +0.082 and
+0.0835 in the model). Acquisition runs should therefore keep the reset
``LOOP_GAIN`` or use a settle count of 255.

MBIST expectations
------------------

A march passes with ``MBIST_FAIL`` at 0 and ``STATUS`` at 0xD. A bit stuck at
0 or 1 in macro *m* of slice *k* fails that macro alone, so ``MBIST_FAIL`` has
bit 4 *k* + *m* set and ``STATUS[3]`` clear. For example, bit 5 of
``u_slice_3.u_bin_mem`` stuck at 1 gives ``MBIST_FAIL`` = 0x0000_8000. The
model counts about 1,350 cycles for a march that finds the FFT engine idle.

Self-check
----------

``model/test_model.py`` checks the table at all 1,024 phase bins, the
derotator's rounding and saturation, the FFT against NumPy for 16, 32 and 64
points (worst error 3.2 LSB), the output order, the power samples, the tie
rule and the reseed wrap. It runs BPSK and QPSK carriers to lock at their
offset, holds a disabled slot, acquires the QPSK carrier at +0.08 with the
sweep from −0.1 and checks that its constellation stays fixed, and frees a
position by timeout. It then covers the outcomes where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - outcome
     - test
   * - seed against an update of the same carrier in flight
     - ``test_seed_waits_for_update_in_flight``
   * - aid seed and step seed for one slot
     - ``test_aid_beats_step_seed``, ``test_aid_cancels_block_in_engine``
   * - two seeds of one source for one slot
     - ``test_newer_seed_replaces``
   * - seed posted in the cycle the slot's symbol passes e6
     - ``test_seed_posted_at_e6``
   * - seed to a carrier that is locked, or that locks in that cycle
     - ``test_seed_meets_lock``
   * - aid seed to a slot that is not enabled or is locked
     - ``test_aid_dropped_when_disabled_or_locked``
   * - lock reports from several slices in one cycle, and during a walk
     - ``test_lock_reports_meet``
   * - MBIST start under traffic, and a second start while busy
     - ``test_mbist_under_traffic``

The model does not cover register writes under traffic, the macro
read-during-write, the register port and the resets, because they depend on
cycle timing that only the RTL has. The last check replays every case in
``tests/cases/`` and fails if a model change has left the vectors stale.
