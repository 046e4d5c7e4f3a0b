Chetwynd-CRB specification
==========================

Chetwynd-CRB recovers the carriers of a LEO telemetry ground-station receiver.
A channelizer delivers eight lanes of matched-filtered, timing-corrected complex
symbols, one a cycle on each lane, each tagged with a 5-bit carrier slot. Every
lane feeds one slice partition, which runs a decision-directed Costas loop for
each of its 32 carriers in one interleaved pipeline, detects lock, and searches
unlocked carriers with a sweep and a streaming FFT. The bank therefore tracks
256 carriers and derotates 8 GS/s at 1.0 GHz. It is built in ASAP7 at two
levels: ``crb_slice``, hardened and placed eight times, and ``crb_top``, which
holds the slices, a central spine of logic and the pins. The ports and
registers are given in *Chetwynd-CRB interface*.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - module
     - level
     - contents
   * - ``crb_top``
     - top
     - ``u_slice_0`` to ``u_slice_7`` (lane *k* feeds ``u_slice_k``), lane
       stations, reset synchronizers and reset tree, register port and its clock
       crossing, register decode and configuration bus, Doppler-aid table, MBIST
       controller, status collection, test clock mux
   * - ``crb_slice``
     - partition
     - Costas loop, lock detector, pending seeds, sweep searcher with FFT
       engine, BIST collars and sequencing, configuration registers, four
       register-file macros

The sizing parameter is ``FFT_POINTS`` (*N*), set in the design package to 16,
32 or 64. The searcher has ``256 / N`` positions, so the bin-power memory
always holds 256 accumulators. The first synthesis of the slice gave 28,949
cells at *N* = 16, 29,663 at 32 and about 33,000 at 64, against a planned
28,000, so *N* is 16: the searcher takes up to 16 carriers at a time, with bins
of 1/64 cycle per symbol for QPSK (1/32 for BPSK).

Memories
--------

Each slice has four ``fakeregfile`` macros of the kit. Each stands behind a
wrapper that holds its address and write registers, its first read-data
register and its BIST collar. The wrapper registers are reset and load only on
an access, so an idle macro never sees an unknown address.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - instance
     - macro
     - word
   * - ``u_ctx_nco``
     - fakeregfile_32x46
     - ``[21:0]`` NCO phase, ``[45:22]`` NCO frequency
   * - ``u_ctx_track``
     - fakeregfile_32x46
     - ``[15:0]`` filtered lock metric *L*, ``[23:16]`` hysteresis count,
       ``[24]`` lock, ``[26:25]`` loop state, ``[34:27]`` settle count,
       ``[45:35]`` zero
   * - ``u_sym_mem``
     - fakeregfile_128x64
     - two searcher samples, the even one in ``[31:0]``; a sample is
       ``{Q[15:0], I[15:0]}``. Position *p* owns words *p N*/2 to (*p* + 1) *N*/2 − 1.
   * - ``u_bin_mem``
     - fakeregfile_128x64
     - two 32-bit bin-power accumulators: bin *k* in ``[31:0]`` and bin
       *k* + *N*/2 in ``[63:32]`` at word *p N*/2 + *k*

The loop state is 0 for track, 1 for search and 2 for hold. The search step
of a carrier is kept by the searcher position that holds it, not in the context.

The macros have a typical view only, so every timing figure through them is an
estimate and carries the 10% typical-view derate. Their pins are on one edge on
M4. Clock-to-output is 218 ps, setup and hold 50 ps. The kit's behavioural
models OR each write into the array, so the project uses its own models. In
them a write replaces the bits that the write mask selects, a read with the
read enable low keeps the last output, and a read of a word that is written in
the same cycle returns the old word.

Data flow in a slice
--------------------

The loop is one pipeline shared by the 32 carriers of the lane. Edges are
counted from the one that captures a symbol in the slice input register (e0).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - register and the logic ahead of it
   * - e0
     - input register: valid, I, Q, slot. The slot register is also the read
       address register of both context wrappers.
   * - e1
     - context macros sample the read address
   * - e2
     - read data captured in the first register, with nothing between macro and register
   * - e3
     - sine and cosine from the quarter-wave table
   * - e4
     - the four products of the derotator
   * - e5
     - the two rounded sums
   * - e6
     - slice output register (saturated symbol, slot, lock flag), phase
       error, lock metric; the slot's pending seed is taken
   * - e7
     - loop filter, NCO, lock detector, seed injection; write data registered
   * - e8
     - both context macros sample the write

The next symbol of the same carrier is captured at e9 at the earliest and its
context is read at e10, so every update has been written before it is read and
the loop needs no forwarding. One edge is spare.

Arithmetic
~~~~~~~~~~

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right (floor), ``sat12`` clamps to [−2048, 2047] and ``sat16``
to [−32768, 32767]. The reference model in ``model/`` is the executable form
of this section.

Sine and cosine (e3). The phase φ is 22 bits of a cycle. Its top ten bits give
the quadrant *q* = φ[21:20] and the index *i* = φ[19:12]. The table holds
T[*i*] = floor(1023 sin(π (2 *i* + 1) / 1024) + 0.5) for *i* = 0 to 255.
With *s* = T[*i*] and *c* = T[255 − *i*]:

.. list-table::
   :header-rows: 1

   * - *q*
     - sin
     - cos
   * - 0
     - *s*
     - *c*
   * - 1
     - *c*
     - −*s*
   * - 2
     - −*s*
     - −*c*
   * - 3
     - −*c*
     - *s*

Derotation (e4 to e6). The symbol is multiplied by exp(−j 2π φ):

* *yI* = I cos + Q sin + 512 and *yQ* = Q cos − I sin + 512
* outI = sat12(*yI* >>> 10) and outQ = sat12(*yQ* >>> 10)

Phase error and lock metric (e6), from the saturated outputs, with
sgn(*x*) = +1 for *x* ≥ 0 and −1 otherwise:

.. list-table::
   :header-rows: 1

   * - modulation
     - phase error *e* (14 bits)
     - lock metric *m* (14 bits)
   * - BPSK
     - sgn(outI) outQ
     - \|outI\| − \|outQ\|
   * - QPSK
     - sgn(outI) outQ − sgn(outQ) outI
     - 2 min(\|outI\|, \|outQ\|) − max(\|outI\|, \|outQ\|)

Loop filter and NCO (e7). With *x* = *e* · 2\ :sup:`10` as a 24-bit value,
*p* = *x* >>> *kp* and *t* = *x* >>> *ki*:

* frequency *f*\ ' = *f* + *t* (24 bits, wrapping)
* phase φ' = φ + *f*\ [23:2] + *p*\ [23:2] (22 bits, wrapping)

The frequency is in units of 2\ :sup:`-24` cycle per symbol, so its upper 16
bits, used by seeds and lock reports, are in units of 2\ :sup:`-16`.

Lock detector (e7). *L*\ ' = *L* + ((*m* − *L*) >>> *kl*), always. The
decision uses *L* as read from the context, before this update:

* In track state and unlocked: if *L* > lock threshold the count goes up by one
  (saturating at 255), else it returns to 0. When the new count is at least
  the lock count (0 counts as 1) the carrier locks and the count returns to 0.
* In track state and locked: if *L* < loss threshold the carrier loses lock.
  The count stays 0.
* The detector runs only under the last update rule below, after that rule has
  set the state to track. Under the other rules the carrier is unlocked and the
  count is 0.
* In track state and unlocked, the settle count goes down by one until it is 0.

Update rules at e7
~~~~~~~~~~~~~~~~~~

Each symbol updates its carrier by exactly one of these rules, taken in order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - update
   * - slot not enabled
     - state hold, *f*\ ' = *f*, φ' = φ + *f*\ [23:2], unlocked, counts 0. A
       pending seed is discarded.
   * - seed taken and context unlocked
     - the seed lands: *f*\ ' = {seed, 8'b0}, φ' = φ + *f*\ [23:2], state from
       the seed, unlocked, count 0, settle count from ``LOCK_COUNT`` if the
       seed's state is track, else 0
   * - state search and the slot held by a searcher position
     - loop filter held: *f*\ ' = *f*, φ' = φ + *f*\ [23:2], unlocked, count 0
   * - otherwise (a seed taken with the context locked is discarded here)
     - state track, full loop filter, NCO and lock detector as above

A carrier in search state that no searcher position holds returns to track at
its next update, so a freed position never leaves its carrier held. A symbol
that passes e6 at the edge after its position is freed is still held. *L* is
filtered under every rule.

Each write-back reports to the searcher and, where the lock flag changes, to
the top through ``aid_lock_*`` (slot, new lock flag and *f*\ '[23:8]).

Seeds
~~~~~

The searcher and the Doppler-aid table never write a context macro. Each posts
a seed (16-bit frequency, loop state, source) into the pending-seed register of
its slot, one per carrier, so pending seeds can never overflow.

* An aid seed is accepted only for a slot that is enabled and not locked. It
  writes the pending register with state track, replacing whatever was pending,
  and frees the searcher position that holds the slot, if any.
* The slice judges an aid seed at the edge at which it arrives (*Top*,
  Doppler-aid table) by the slot's bits of ``SLOT_ENABLE`` and ``LOCK_STATUS`` as
  they stand before that edge. A ``LOCK_STATUS`` bit changes at the write-back
  (e8) of the update that locks or unlocks the carrier. An aid seed that arrives
  at e6, e7 or e8 of the update that unlocks a carrier is therefore dropped,
  although the carrier is unlocked from the next symbol on. One that arrives at
  e8 + 1 or later is accepted and lands on the next symbol.
* A searcher seed is dropped if an aid seed for the slot is pending or arrives
  in the same cycle. Otherwise it replaces the pending seed.
* When the slot's symbol passes e6 its pending seed is taken, and it lands at
  e7 under the rules above. A seed posted in that same cycle stays pending for
  the next symbol.
* A seed never lands on a locked carrier, and a landing seed restarts lock
  counting.
* A reseeded carrier stays held until its reseed is pending, so no claim
  replaces it.

Sweep searcher
~~~~~~~~~~~~~~

The searcher has *P* = 256 / *N* positions. A position holds one carrier, its
sweep step, its step frequency, its dwell count and its sample count.

Claim. At each write-back the searcher claims the lowest free position for the
slot if the searcher is enabled, the slot is enabled, the new context is
unlocked in track state with settle count 0, no position holds the slot, no
aid seed is pending for it (an aid seed that arrives at the write-back's edge
counts as pending), and the slice is not entering MBIST. The settle
count keeps a carrier that has just been handed to the loop, by the searcher
or by the aid, from being claimed again before it has had time to lock. The
position starts at step 0 with the step frequency ``SEARCH_SWEEP[15:0]`` and a
dwell count of 0, whatever it held for an earlier carrier, and posts a step
seed (that frequency, search state). The first block after a claim is thus the
first of a full dwell, and the records of a free position are never used
before the claim that sets them.

Samples. The position waits until the write-back reports that its step seed
landed. From then on each symbol of its carrier whose context says search is
raised to the fourth power (QPSK) or squared (BPSK) and written to ``u_sym_mem``:

* *a* = outI² − outQ², *b* = 2 outI outQ, *a*\ :sub:`1` = sat16(*a* >>> 7),
  *b*\ :sub:`1` = sat16(*b* >>> 7)
* BPSK sample: (*a*\ :sub:`1`, *b*\ :sub:`1`)
* QPSK sample: (sat16((*a*\ :sub:`1`\ ² − *b*\ :sub:`1`\ ²) >>> 15),
  sat16((2 *a*\ :sub:`1` *b*\ :sub:`1`) >>> 15))

When *N* samples are stored the block is queued, and the position takes no
sample until the FFT engine has finished that block and its bin updates.

FFT engine. One engine serves all positions, lowest queued position first. It
reads a block at one sample a cycle and computes a radix-2 decimation-in-
frequency FFT with these rounding rules. Stage *s* = 0 to log\ :sub:`2` *N* − 1
pairs *a* and *b* that lie *h* = *N* / 2\ :sup:`s+1` apart within each group of
2 *h*, and writes (*a* + *b*) >>> 1 in place of *a* and ((*a* − *b*) >>> 1)
times *W*\ (*j* 2\ :sup:`s`) in place of *b*, for the *j*-th pair of the group.
*W*\ (*m*) = *C* − j *S* with *C* = floor(32767 cos(2π *m* / *N*) + 0.5) and
*S* = floor(32767 sin(2π *m* / *N*) + 0.5). The product (*d*\ :sub:`r` + j
*d*\ :sub:`i`)(*C* − j *S*) gives sat16((*d*\ :sub:`r` *C* + *d*\ :sub:`i` *S* +
2\ :sup:`14`) >>> 15) and sat16((*d*\ :sub:`i` *C* − *d*\ :sub:`r` *S* +
2\ :sup:`14`) >>> 15). The engine applies the product for every *m*, 0
included. Its output comes in bit-reversed order, so outputs 2 *w* and
2 *w* + 1 are bins *k* and *k* + *N*/2 of one ``u_bin_mem`` word.

Bin power. Each bin's power is (*X*\ :sub:`r`\ ² + *X*\ :sub:`i`\ ²) >> 8,
unsigned. On the first block of a dwell it is written to the accumulator; on
later blocks it is added by read-modify-write, once per word per block,
saturating at 2\ :sup:`32` − 1.

Decision. After the last block of the dwell (``SEARCH_CTRL[13:8]`` blocks) the
peak is the largest accumulator of the position, the first in output order
winning a tie. If it is above ``SEARCH_THRESH`` the carrier is reseeded at the
peak and the position is freed. Otherwise the position moves to the next step
(back to step 0 after the last), adds the step size to the step frequency
(restarting from the first step frequency), posts a step seed and waits for it
to land.

Reseed frequency. With *k* the peak bin and *k*\ :sub:`s` = *k* for *k* <
*N*/2, else *k* − *N*, the offset is *k*\ :sub:`s` 2\ :sup:`14 − log2 N` for QPSK
and *k*\ :sub:`s` 2\ :sup:`15 − log2 N` for BPSK. The raw seed is the step
frequency plus the offset. It is wrapped into the Doppler window, which is
``SEARCH_WINDOW`` ± 1/8 cycle per symbol for QPSK and ± 1/4 for BPSK: with *d*
= raw − centre (16 bits), the seed is centre + *d*\ [13:0] sign-extended
(QPSK) or centre + *d*\ [14:0] sign-extended (BPSK). The fourth power cannot
tell frequencies 1/4 cycle per symbol apart (1/2 for the square), so the sweep
range must lie inside the window. Without the wrap a carrier outside the first
step's quarter would be seeded a quarter off and lock with its data turned by
90 degrees a symbol.

Freeing a position. A position is freed when its carrier is reseeded, when an
aid seed is accepted for its slot, when the write-back reports that its step
seed was discarded or that its slot left search, when no sample has arrived for
``SEARCH_TIMEOUT`` cycles while it waits or collects, and on MBIST entry.
The time-out count is cleared at the claim, at each sample that passes e6, at
the landing of the step seed, and whenever the position returns to waiting or
collecting after a report or a decision, so a position whose carrier stops is
freed at *E* + ``SEARCH_TIMEOUT`` + 2, where *E* is the edge at which its last
sample passed e6. A freed position with a block queued or in the engine is
cancelled: that block's
bin updates, peak and seed are discarded, and the position is not reused until
the block has left the engine. A freed position never posts a seed.

Search time. The engine reads a block in *N* cycles and reports it *R*
cycles after the read starts, where *R* = 2 *N* + 3 log\ :sub:`2` *N* + 8:

.. list-table::
   :header-rows: 1

   * - *N*
     - 16
     - 32
     - 64
   * - *R* (cycles)
     - 52
     - 87
     - 154

Count edges from *E*, the edge at which the block's last sample passes e6.
The sample is written at *E* + 4, the read starts at *E* + 5 at the earliest
and the report comes at *E* + 5 + *R*. The position then takes samples again,
or after the last block of its dwell its decision frees the position at *E* +
10 + *R* and writes its seed into the pending register at *E* + 11 + *R*, so
the carrier's first symbol that passes e6 at *E* + 12 + *R* or later takes
it. At *N* = 16 with the engine idle these are *E* + 57, *E* + 62, *E* + 63
and *E* + 64. A queued block waits while earlier blocks are read and while
blocks of lower positions start ahead of it. A position holds at most one
block, so when the carriers of the *B* busy positions of a slice each return
at intervals of at least *B* cycles, no position queues twice while another
waits, and a block is reported or decided at most *R* + 12 + *B N* cycles
after its last sample. Each block therefore misses the symbols of its carrier
that pass e6 within *R* + 4 cycles of its last sample, and at most those
within *R* + 12 + *B N* cycles.

A step hold is the number of symbols that follow the one on which a step seed
lands, up to and including the one on which the position's next seed lands
(the next step seed or the reseed). For a carrier that returns every *T*
cycles and a dwell of *D* blocks it lies within these bounds:

.. list-table::
   :header-rows: 1

   * - bound
     - symbols
   * - shortest hold
     - *D* (*N* + floor((*R* + 4) / *T*)) + 1
   * - longest hold
     - *D* (*N* + floor((*R* + 12 + *B N*) / *T*)) + 1

A freed position can be claimed from the next cycle, or, if it was cancelled,
once its block has left the engine, at most *R* + 12 + *B N* cycles after it
was freed. A position freed while the last sample of its block is still on its
way to ``u_sym_mem``, up to and including the cycle in which that sample is
written, 4 cycles after it passed e6, is not cancelled, so it can be claimed at
once, and that late
write does not delay the step seed of its new carrier. A carrier that waits for
a position is claimed at its first write-back after that, and its step seed
lands on its next symbol, or on the one after when other positions post first.
A position whose carrier stops is freed by the time-out, counted from its last
sample or, if its block was queued or in the engine then, from the report or
decision that returns it to waiting or collecting.

Top
---

Lane stations. The 240 input bits go from the north pins through a top input
register and one station into the slice, and the 248 output bits from the
slice through one station and a top output register to the south pins. Each
input register stands beside its station in the spine, so the lane's wire from
the north pin runs ahead of it and both take their clock from one leaf. The
lane latency is 11 cycles, one for each register in series (top input,
station, e0 to e6, station, top output), against a bound of 16, so five more
stations could be added. No lane ever stalls.

Register port. A ``reg_clk`` state machine holds the address, write flag and
data of an access and raises a crossing request. The core side synchronizes
the request with two flops, carries the access out once the core is
initialized, holds the read data and raises its acknowledge, which is
synchronized back. The ``reg_clk`` side then raises ``reg_ack``, withdraws the
crossing request and holds ``reg_ack`` until ``reg_req`` falls. It starts a
new crossing only when the synchronized acknowledge is low. This is what keeps
a core reset from repeating an access that has already been acknowledged.

Configuration bus. The decode sends a slice-page access to one slice through
a register stage in the spine and waits for its answer, 2 cycles after the
request at the slice, through a second register stage.

Doppler-aid table. It maps each carrier to one of 15 groups or to none and
keeps a frequency and a pending bit per slice for each group. A lock report
stores the reported frequency for the carrier's group and sets the group's
pending bit for every slice, so reports from all eight slices are taken in the
same cycle. Each slice has a walker that takes the lowest pending group, clears
its bit and visits slots 0 to 31, one a cycle, sending a seed with the group's
current frequency to each member slot. A report for a group that is being
walked sets its pending bits again, so the group is walked once more with the
new frequency. A group that is reported again within each of its walks is
therefore walked back to back and holds off every higher group until its
reports stop. Lock reports are acted on only while ``CONTROL[0]`` is set.
Loss reports only update the lock counts.

Aid latency. Count edges from *W*, the edge that writes back the reporting
update in its slice (e8 of that symbol). The table registers the report at *W*
and sets the group's pending bits at *W* + 1. An idle walker starts the lowest
pending group at *W* + 2. A walk that starts at edge *S* sends the seed of slot
*s* at *S* + 1 + *s*, and the slice registers it at its port and writes it
into the slot's pending register at *S* + 3 + *s*. That edge is the seed's
arrival. A busy walker starts the lowest pending group at *S* + 32, the edge at
which it sends the seed of slot 31, so walks follow each other without a gap,
and a report never interrupts a walk. All eight walkers see the
same pending bits, so while they are idle the seed of member slot *s* arrives at
*W* + 5 + *s* in every slice. At the top's ports, *W* is the edge that loads
the reporting symbol's output into the top output register. A symbol driven in
cycle *k* is captured by the top input register at edge *k* + 1 and written
back at *W* = *k* + 11, so with idle walkers the seeds of its report arrive at
edge *k* + 16 + *s*.

MBIST controller. A write of 1 to ``MBIST_CTRL`` starts a march:

1. ``bist_mode`` rises. Every slice ignores its lane at e0, stops claiming,
   taking samples and new blocks and posting seeds, lets the updates in flight
   pass e8, the samples in flight reach ``u_sym_mem`` (4 cycles after their
   symbol passed e6) and the FFT engine finish its block and bin updates,
   idles its macros for 4 cycles, switches its collars and raises
   ``bist_ready`` after 4 more idle cycles.
2. When all eight slices are ready the controller clears the fail bits and runs
   March C- over addresses 0 to 127 on all 32 macros at once, one operation a
   cycle: ⇑(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇑(r0). The 32-word
   macros take part only at addresses 0 to 31.
3. The collars compare the first read-data register with the expected value
   and keep a sticky fail bit per macro. The controller copies the 32 bits into
   ``MBIST_FAIL`` and lowers ``bist_mode``.
4. Each slice idles its macros for 4 cycles, switches the collars back and
   clears its contexts, searcher and pending seeds as after reset. The
   controller reports done 48 cycles after lowering ``bist_mode``. The lock
   counts and the aid table's pending bits are cleared at the start and held
   clear, with lock reports ignored, until ``bist_mode`` falls, because the
   slices clear their contexts on exit without sending loss reports.

The march takes 10 × 128 = 1,280 operations. With the drain (at most the FFT
latency and one block, about 100 cycles), 4 idle cycles at each switch, the
compare pipeline and the exit, it takes about 1,450 cycles, against 5,000.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - everything but the register port's interface; MBIST
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns, asynchronous
     - register port interface
   * - ``shift_clk``
     - ``clk``
     - 5 ns
     - scan shift, all chains

In test mode a clock mux behind a wrapper clocks the ``reg_clk`` flops from
``clk``, so every chain shifts on one clock. The sign-off modes are ``func``,
``shift`` (only ``shift_clk`` defined, ``test_mode`` at 1 and ``scan_en`` free, so that the shift
paths and the capture cycle, which runs the functional paths on the shift clock, are both timed at
200 MHz) and ``mbist`` (the collar selects at their BIST value). In ``func`` the collar
select is left free, so its own path to the macro pins is timed there.

Resets. ``rst_n`` and ``reg_rst_n`` are each asserted asynchronously and
released through a two-flop synchronizer of their own domain. The register
port brings the core reset into the ``reg_clk`` domain through a flop that the
core reset clears at once and a two-flop synchronizer behind it, so a pulse
shorter than a ``reg_clk`` cycle is still seen, and every port flop sees it at
the same edge. From that edge until the core reset is released, the port
ignores the core's acknowledge. The crossing's request and acknowledge pass
through synchronizers without a reset. The core reset then reaches the slices
as a registered synchronous reset through a tree of two register stages (spine
centre, column), and every slice registers it once more. No flop outside the synchronizers has an asynchronous reset, so every
other flop can be a scan flop. After release each slice clears both context
macros in 32 cycles with lanes ignored. The top counts 48 cycles from its own
release before it calls itself initialized and serves the register port.

Minimum reset lengths. ``rst_n`` must be low for 8 core cycles: the
synchronizer output falls at once, and every flop needs one edge with its
registered reset low, which the tree delivers within 4 edges. ``reg_rst_n``
must be low for 3 ``reg_clk`` cycles for the same reason on the shorter
``reg_clk`` side. Neither reset needs the other clock to run.

Clock tree. The clock enters on the west edge at the spine and runs to the
spine's centre. A balanced two-level H-tree feeds one tap per column, with at
most 10 ps between taps at each corner. Each tap drives the clock pins of the
column's two slices and the spine registers of that column, so the lane port
registers stay within the 50 ps that sign-off allows around their mean. A
trunk fed from the west pin would put column 3 120 to 150 ps behind column 0.

Clock gating. One wrapper, ``crb_clock_gate``, holds the kit's latch-based integrated clock
gate (ICGx4). Its test enable is ``scan_en``, so every gated clock runs while the chains shift, and
in the capture cycle the functional enables decide. A register group is gated where its enable is
known in the cycle before the edge and the group holds its value in most cycles. Every enable also
contains the synchronous reset of its registers and, where the group takes it, the 32-cycle context
clear, because a register on a stopped clock takes no synchronous reset. Valid bits are never gated,
and each gated register keeps its own load condition, so the design works unchanged with every gate
open.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - enable
   * - slice settings (``SLOT_ENABLE`` to ``SEARCH_WINDOW``)
     - 1
     - reset, or a write to the slice's page
   * - lock status, read data of the slice's page
     - 2
     - reset, the context clear or a lock report; reset, a request or the cycle after it
   * - seed table, per group of four slots
     - 8
     - an aid seed or a searcher seed written into the group
   * - searcher positions
     - 16
     - any event of the position (claim, seed posted or landed, sample, block written, started,
       done, decided, freed), the idle timeout's expiry among them, or the flush
   * - FFT stages
     - 4
     - reset, the input valid, an output due (a sample still in the delay line) or in the output
       registers, and two cycles more
   * - bin accumulator
     - 1
     - reset, a block queued in the last three cycles, the input valid or a bin in the pipeline
   * - register-file port registers
     - 4
     - reset, or a functional read or write request
   * - first register after each macro's read data
     - 4
     - the macro's read, functional or march, one cycle earlier
   * - collars (march address, data, expected bits, fail)
     - 4
     - reset, or the collar select (MBIST)
   * - register files
     - 4
     - the macro's registered read or write enable, functional or march

The idle timeout counts cycles, so its counters run on the free clock and its expiry is one of the
position's events, and a position whose carrier has stopped is still freed. The fourth-power
stage, the loop pipeline (e1 to e7, valid in nearly every cycle of the workload), the searcher's
read and decision pipelines and the slice's port registers are not gated. Their first registers
load every cycle from inputs that change every cycle, so gating them needs a load condition on each
bit, which the slice's 54% utilization cannot carry. The top is not gated. Gates on the aid table's
map and group frequencies were built and taken out again. The mean clock arrival that the top's
port budgets count from then fell on a gated map register. At the fast corner the layout's timer
counted the lane inputs from 280.8 ps at that pin, while the map registers' clocks arrived at 317 to
322 ps, and the top's hold buffers rose from 2,236 to 3,587. The top's
logic draws 8 mW of its 345 mW, 2.3 mW of it in the aid table.

The register files are clocked only in cycles that use them. Each wrapper registers its read and
write enables one cycle ahead, and the macro's gate takes their OR, functional and march alike. The
context macros therefore run when a symbol is at e0, a write-back is at e7, during the clear and in
MBIST, and the searcher's macros only for block writes, FFT reads, bin read-modify-writes and MBIST.
A read data output is used only in the cycle after its read, so a stopped macro's held output is
never consumed. The collar rules are unchanged.

Two access rules hold for every register file. First, a word is written between any two reads of
it, in functional use and in the march alike. A context word is read at e1 and written back at e8
for every symbol, and the context clear writes every word before the lanes are taken again. A
symbol-memory word is written by its position and then read once by the FFT engine. A bin-memory
word is read once per block, as the even output of its pair leaves the engine, and written back
after the odd one. The first block of a dwell writes it without a read, and after a cancelled
block, whose write-back is dropped, the position's next carrier starts a new dwell. In March C-
every read element writes the address that it has read, and the final ⇑(r0) follows a ⇓(r1, w0).
Second, a slice's symbol and bin memories are neither read nor written from a core reset until its
searcher is enabled (``SEARCH_CTRL[31]``) or a march starts, because the reset flushes the searcher
and the FFT engine, and a disabled searcher claims no carrier.

Each logic gate sits at the root of the subtree that it clocks, and the tree is built below it to
the same 60 ps slew target. A register file's gate is hung on the tree, with a buffer after it for
the two clock pins, where the macro's clock arrives about 50 to 90 ps (slow corner) ahead of the
wrapper registers that drive its pins, because the register files ask 50 ps of hold at every input
pin. That arrival also serves the loop's setup through the context macros. The enables are timed at
1.0 GHz at the slow corner with the same uncertainty and derates as any register path.

Floorplan
---------

Slice. The plan assumed about 28,000 cells of about 0.13 um² each. The first
synthesis gave 29,214 cells averaging 0.142 um² (4,150 um²), and the four
macros take 2 × 102 + 2 × 281 = 766 um². Utilization counts the placed cells
and macros over the core after global placement. There the flops are scan
flops (418 um² more than the plain ones) and placement has grown the other
cells by about 5%, so the slice places 5,480 um², and 54% needs a core of about
10,150 um². The slice is therefore 107.46 um along the spine edge by 98.82 um
deep (aspect 1.09), and places at 53.8% (53.9% with the clock gates of release 1.2). The slice's spine edge is its south edge
in its own coordinates, and every port is on it. The context macros sit near
that edge beside the loop pipeline, pins facing the logic, and the searcher's
macros sit deeper. The slice routes M1 to M6 and leaves a third of its M6
tracks free in horizontal bands for the top, which its abstract shows as free.
Its grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are the
M6 straps.

Top. Four slices and three 10 um channels take 460 um, and two rows with the
25 um spine take 223 um, so with its margins the top is 469.8 um by 232.74 um. Slices 0 to 3 form the north row, west to east,
placed R0 with their port edge facing south, and 4 to 7 the south row,
mirrored (MX) to face north. Channels between neighbours are at most 12 um,
and the spine between the rows is about 25 um tall. Lane *k*'s input pins lie
on the north edge above its column and its output pins on the south edge below
it, so lane wires run straight on M7 across a row of slices. Register, clock
and test pins are on the west edge. The top routes signals to M7, with M8 and
M9 supply straps tied down to the slices' M6 straps.

Spare cells. From release 1.4 every level carries groups of spare cells, so
that a later logic change can be made in metal alone. A script places them
after global placement and before detailed placement. It lays the groups on a
grid that it computes by query from the placed design, over the level's
standard-cell area, which is the core less the macros, their halos and the
placement blockages. The slice has 16 groups on a 4 by 4 grid, which puts
every standard cell within about 18 um of a group, and four more beside the
configuration registers, the searcher's position state and the two context
collars, where a later change is most likely. The top has a group within 25 um
of every standard cell of the spine and the lane stations, and one more beside
the register core and the MBIST controller.

Every group holds the same cells:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - note
   * - INVx1
     - 2
     -
   * - BUFx2
     - 1
     -
   * - NAND2xp33
     - 2
     -
   * - NOR2xp33
     - 2
     -
   * - AOI22xp33
     - 1
     -
   * - OAI22xp33
     - 1
     -
   * - AO22x1
     - 1
     - stands in for a 2:1 mux, which the kit does not have
   * - XOR2xp5
     - 1
     -
   * - DFFHQNx1
     - 1
     - the spare flop. The kit's only flop with a reset also has a set and no
       scan form, so a change that needs a reset builds it from gates.
   * - TIEHIx1
     - 1
     - the group's spare constant
   * - TIELOx1
     - 1
     - ties every spare input of the group

A group takes about 1.2 um², so the slice's 20 groups take about 24 um². Every
spare input is tied to its group's tie-low cell and every spare output is left
open. The spare logic cells are ``dont_touch``, fixed once placed, and left out
of sizing, buffering and hold repair. The spare flop carries no
``dont_touch``, because the clock tree builder stops at one. It is taken off
the clock while the tree is built and then hung on the nearest leaf of its
level's functional tree (in the slice, the free-running clock). As a sink of
the builder it would pull a branch of its own across the core: on the first
build one such slice leaf reached 65.7 ps of slew at the slow corner. Its data
input is tied low (see `Test`_).

Utilization counts the spare cells, and the floorplan check measures it with
the spares in place. The slice stays at 54%, so its outline may grow within its
goal of 10,650 um². The release 1.3 slice holds 5,486 um² in its core at
53.9%, and the spares bring that to about 5,510 um², which at 54% needs a core
of at least 10,204 um². The slice's core is therefore eight sites (0.432 um)
wider than release 1.3's, 105.732 by 96.66 um, four of the sites taken from
the east margin, which is 0.864 um where the other three are 1.08 um. The die
is 107.676 by 98.82 um (10,640.5 um²). A core one row taller was tried first:
it moved the north register files up by a row, and on that build the router
left a short and five spacing faults at two pins of ``u_bin_mem``. The top grows with its slices and stays within 109,700 um². Cell
count, utilization and power of each level are reported with and without the
spares.

Revision cells. The revision field of ``ID`` (bits 15:8) comes from eight pairs
of tie cells, one TIEHIx1 and one TIELOx1 for each bit, behind the wrapper
``crb_revision`` (instance ``u_revision``) at the top. The sixteen cells are
placed side by side next to the register core's read multiplexer. For each bit
one cell of its pair drives the bit and the other is left open, so a new
revision moves that connection in metal (see `Revisions`_). The floorplan step
removes every cell that drives nothing and its tie repair replaces connected
tie cells with new ones, so the revision cells are kept from synthesis on
(``keep``, and ``dont_touch`` in the layout). Their count and places are
checked after placement.

Spare-cell report. ``make spare-report`` checks each level, and ``make
signoff`` runs it. It reports:

* the groups and their cells by type
* the largest distance from a standard cell to its nearest group (about 18 um
  in the slice, at most 25 um at the top)
* that every spare input is tied and every spare output is open
* that the final database holds the same spare cells as the placement
* that no spare flop is on a scan chain
* that the eight revision pairs are present (top)

Test
----

Scan flops are mux-D. Each slice has three chains and the top splits its own
flops into 24 segments. Top chain *c* runs from ``scan_in[c]`` through top
segment *c* into chain *c* mod 3 of slice *c* / 3 and back to ``scan_out[c]``,
so every step is between the spine and one slice, with a lockup latch at each
step between clock trees. A chain holds at most 2,400 flops and the longest is
within 10% of the shortest. Each synchronizer's stages are stitched
consecutively, and no segment end or lockup latch follows any stage but the
last.

The spare flops are on no chain. Each has its data input tied low and takes
its clock from the nearest leaf of its level's tree, so the 24 chains keep the
limits above with the spares placed. The revision cells are tie cells and
hold no scan state.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - loop
     - write at e8, bound e9
   * - port to port latency
     - 11 cycles, bound 16
   * - march
     - about 1,450 cycles, bound 5,000
   * - IR drop per rail
     - 0.8% in the slice, 2.2% at the top, 3% in all
   * - SLVT
     - at most 32% of cells at each level; LVT is the default
   * - utilization
     - 54% per slice, spare cells counted
   * - scan
     - 24 chains of at most 2,400 flops, balanced within 10%
   * - clock
     - at most 10 ps between column taps; lane port registers within 50 ps of their mean

The IR budget is split because the drops of the two levels add: a cell in a
slice sees the top's drop down to the slice's M6 straps plus the slice's own.

Port budgets
------------

Every slice input is captured by a register right behind its pin, and every slice output comes
straight from a register. A slice port therefore sees one register on each side of the boundary:
a spine station of the top, placed within about 60 um of the slice's pins, and the slice's own
port register. The budgets split the 1,000 ps cycle between the two, less the 30 ps setup
uncertainty. They count from the mean clock arrival at the slice's registers, and the top's clock
taps hold the port registers within 50 ps of that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max / min)
     - output delay (max / min)
   * - ``rst_n``, ``in_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``aid_seed_*``, ``bist_mode``, ``bist_clear``, ``bist_read``, ``bist_write``,
       ``bist_addr``, ``bist_data``, ``scan_in``
     - 400 ps / 0 ps
     -
   * - ``out_*``, ``cfg_ack``, ``cfg_rdata``, ``aid_lock_*``, ``bist_ready``, ``bist_fail``,
       ``scan_out``
     -
     - 450 ps / 0 ps

The figures below are at the slow corner (SS, LVT) with the 5% derate. A station
(DFFHQNx2) gives its output in about 80 ps, a BUFx4 repeater takes about 50 ps, and 60 um of wire
adds under 10 ps. With the 50 ps spread of the port registers around the mean, the top needs
about 200 ps from its station to a slice pin, and about 130 ps from a slice pin to its station
(repeater, wire, 20 ps of setup and the spread).

* Inputs. The top may take 400 ps, twice what it needs. The slice keeps
  1,000 − 400 − 30 = 570 ps for its pin buffer, the wire to the port register and its setup,
  which take under 100 ps.
* Outputs. The slice keeps 1,000 − 450 − 30 = 520 ps for its register's clock-to-output, the
  output buffer and the wire to the pin, about 140 ps. The top gets 450 ps against the 130 ps
  that it needs.
* At 0.908 ns (the 1.1 GHz grade) the budgets stay the same in ps. The slice then keeps
  908 − 400 − 30 = 478 ps for its inputs and 908 − 450 − 30 = 428 ps for its outputs, still
  three times what they take.
* Hold. The minimum delays are 0 ps, so the slice alone covers the hold time of its port
  registers and the 8 ps hold uncertainty. The real earliest change is later: at the fast
  corner a station switches about 40 ps after its clock, and a slice register as fast.

The same budgets hold in the MBIST and scan shift modes, on the clock of the mode. ``test_mode``
is held by case analysis in every mode and has no budget. ``scan_en`` is held at 0 in ``func``
and ``mbist``; in ``shift`` it is free, with the other inputs' budget in the slice (400 ps) and the
scan ports' fifth of the period at the top.

Clock slew. Every mode's constraints give the clock tree one slew target, 60 ps at every pin of
every clock (``set_max_transition -clock_path``), the sign-off's limit on clock pins at the typical
corner. The trees are built to meet it at the slow corner, and the clock reports of both levels
measure it at every corner and mode. A spare flop hangs on the nearest leaf after the tree is
built, so its branch can load a leaf beyond what the tree builder sized it for. The top's route
stage therefore ends with a clock driver ECO on the routed database: every buffer that drives a
clock pin above 57 ps at the slow corner (3 ps under the target) is upsized one drive step at a
time until none is, its nets alone are routed again with every other wire held, and the final
files are written again. Where no clock pin is above 57 ps, the routed database stays as it is.

Revisions
---------

The revision field of ``ID`` (bits 15:8) gives the metal revision of a part.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - revision
     - releases
     - base layers
     - change
   * - 1
     - up to 1.4
     - each release's own. Release 1.4 is the first with spare and revision
       cells.
     -
   * - 2
     - 1.5
     - those of release 1.4
     - metal only. The reseed count saturates and ``ID`` reads 2.
   * - 2
     - 1.6
     - its own
     - none to the function. The 1.1 GHz speed grade of revision 2 (see
       "Speed grades").

Revision 2 carries one change request in two parts:

* The reseed count of ``SEARCH_STATUS`` (bits 31:16) saturates at 0xFFFF, as
  ``MBIST_CYCLES`` does. In revision 1 it wraps to 0. The count is held in the
  searcher of the slice, so the change reaches all eight copies.
* ``ID`` reads revision 2. Bit 8 moves from the tie-high cell of its pair to
  the tie-low cell, and bit 9 from the tie-low cell to the tie-high cell.

Release 1.5. Revision 2 was made as a metal-only change of the release 1.4
layout. The RTL and testbench changes were kept as a patch,
``eco/revision2.patch``, which is the record of that release, and the
sources of release 1.4 stayed as they were. Since then the patch is part of
the sources, so the RTL and the testbench are those of revision 2.

Proof. The count reaches 0xFFFF after 65,535 reseeds. Each reseed follows at
least one block of *N* = 16 samples of its carrier, and a slice takes at most
one sample a cycle, so the count cannot reach 0xFFFF in under 1,048,560
cycles from reset, which is beyond any testbench run. A formal proof on ``crb_searcher``,
the module that holds the count, therefore shows three properties: the count
holds at 0xFFFF, reset clears it from any value, and below 0xFFFF each reseed
adds exactly one. ``make signoff`` runs the proof, and it must fail on the
searcher of revision 1, which the build takes from the sources by reversing
the patch.

ECO stage. A metal change of a routed release starts from that release's
database, compared first with a committed digest of its placement, which lists
every cell's name, master, place and orientation, fill included. The ECO stage
stops on any difference. Otherwise it reconnects spare cells and revision
cells, routes only the nets of the change with every other wire held, and
writes the new database, GDS, parasitics, netlist and views. No cell is added,
removed, resized or moved, fill included. Other wires must stay, because
incremental detailed routing also reroutes neighbouring nets and clock trunks,
fixed ones included, and no cell may be added to repair the timing that this
moves. For release 1.5 the top kept its base layers and took the revision 2
slice's GDS, netlist, parasitics and timing views, and each level had a
sign-off configuration of its own whose frozen table kept the base layers,
placement, clock tree, ports, pins and outline of release 1.4, with two goals:
no cell added, removed, resized or moved, and the rerouted nets exactly those
of the change, none of them a clock net. Those configurations and edits stay
at the commit of release 1.5.

Speed grades
------------

Revision 2 comes in two speed grades, with the same function, ports and
``ID``, built from the same RTL. The constraints take the core clock period
from the grade (``CORE_PERIOD_PS``, set by the build and by the modes of each
sign-off configuration).

.. list-table::
   :header-rows: 1

   * - grade
     - core clock
     - slice
     - top
     - sign-off configurations
   * - 1.0 GHz
     - 1.000 ns
     - release 1.5's: the base layers of release 1.4 with the metal change,
       rebuilt by the make of release 1.5 at its commit
     - its own, laid out at 1.0 ns on that slice
     - ``crb_slice``, ``crb_top``
   * - 1.1 GHz
     - 0.908 ns
     - its own
     - its own
     - ``crb_slice_1100mhz``, ``crb_top_1100mhz``

Release 1.5 was the 1.0 GHz part before the register port's reset mend, with
the top of release 1.4 and the metal change (``crb_slice_eco``,
``crb_top_eco`` at the commit of release 1.5). A metal change could not carry
the mend, which needs five flops on ``reg_clk`` where that top has no spare
one, so the part's top was laid out again. Its outline and slices are those of
release 1.5, and every pin keeps its edge and layer but may lie up to 2.2 um
from its place in release 1.5, so the part's own abstract replaces that
release's.

The 1.1 GHz grade runs ``core_clk`` at 0.908 ns in the functional and MBIST
modes. 1.1 GHz is 0.9091 ns, and 0.908 ns is the nearest shorter period whose
half period is a whole picosecond. The testbench makes its clock in steps of
1 ps, so at 0.909 ns it would run at 0.910 ns (8,791 MS/s) while its figure
read 8,801 MS/s. At 0.908 ns eight lanes carry 8 × 1,101 = 8,811 MS/s, against
the grade's floor of 8,800 MS/s.

Everything else in this specification holds for both grades: the corners, the
OCV derate and the uncertainties, the register port at 100 MHz and scan shift
at 200 MHz, the port budgets in ns, the utilization, the SLVT share, the clock
slew, the floorplan, the scan chains, the spare and revision cells and the IR
budgets. Three limits follow the clock:

.. list-table::
   :header-rows: 1

   * - limit
     - 1.0 GHz
     - 1.1 GHz
   * - register-file power, 32x46 / 128x64
     - 1.2 / 2.5 mW
     - 1.33 / 2.76 mW (scaled by 1.1013, rounded up)
   * - throughput
     - 8,000 MS/s
     - 8,800 MS/s
   * - outline, slice / top
     - 10,650 / 109,700 um²
     - 11,180 / 115,180 um²

The outline may grow by 5% for sizing and register stages at a fixed 54%, and
the slices stay near-square (aspect 1.0 to 1.3) with channels of at most
12 um.

Register stages. A stage may be added inside a unit only where no port and no
other unit sees a cycle move:

* The symbol path, from the context read at e0 through the table, the four
  products of e4 and the sums of e5 to the output register at e6, sets the
  lane latency of 11 cycles. It takes no stage.
* The loop has one spare edge, since a carrier's next symbol is captured at e9
  at the earliest and read at e10. Only the NCO's phase sum, which reads the
  old frequency, may move into it. The lock decision, the new frequency and
  every report that leaves the loop at the write-back (lock status, aid lock
  reports, searcher reports) stay final at e7, because the landing cycle of an
  aid seed, and whether a seed that meets an unlocking update is taken, follow
  them.
* If the context write moves to e9, the context clear after reset and after
  MBIST keeps its edge. It shares the write path, and the first symbol taken
  after the lane opens is read one edge after the clear's last write. A read
  of a word written at the same edge returns the old word.
* A stage on the searcher's fourth-power path delays its decision by one cycle,
  and with 32 carriers in round robin the seed then lands a whole carrier
  period later. Such a stage stands only with that cycle taken back on the same
  path.

The 1.1 GHz grade needed no stage: the placed slice met 0.908 ns with the RTL
of revision 2 (see the record of its first run), so its RTL is that of
revision 2, file for file.

Sameness. The grade's RTL is compared with revision 2's RTL (commit 1a6b28f,
the sources of release 1.5 with the patch applied) on the same inputs, and
every port is compared at every clock edge. The comparison covers every run of
the testbench and four cases of the grade's own: slot 31 in the first cycle
after each reset ends and after MBIST, a full lane of 32 carriers in round
robin with the searchers reseeding, aid seeds arriving at the edge of an
unlocking update, and the MBIST handover with samples in flight. It must find
a difference in a copy of the RTL that posts each reseed one cycle late.

RTL freeze
----------

The RTL is frozen at the commit that wrote the aid map element by element
(59c50cf). From there on an RTL change needs a reason from a report, a review
or a failing test, named in its commit. At the freeze the slice was 102.06 um by
93.42 um, before its outline was sized for 54% with scan, and the top 448.2 um by
221.94 um. One change followed, for the sign-off's RTL comparison (1fbe9c0): the
aid table's pending words are indexed from 0, and the test clock mux gives
synthesis kit cells behind its wrapper.

Release 1.2 changed the RTL again for power, on the sign-off's power report of release 1.1 (42.1 mW
per slice on the workload, 29.4 mW of it in the register files and most of the rest in clock pins
of flops that hold their value): the clock gates above (d8bf018 to 659fb0b). The function is
unchanged: the bench of release 1.1 passes on it with every output of every vector case bit-exact.

Release 1.4 adds the revision wrapper (67a9ac2), so that the revision field can
be changed in metal. ``ID`` still reads revision 1. From release 1.4 on the RTL
stays as it is, and later revisions change it only through the patch in
``eco/`` (see `Revisions`_).
