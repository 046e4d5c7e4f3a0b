Chetwynd-CRB interface
======================

This page gives everything that you can see at the pins of ``crb_top`` and of
the slice partition ``crb_slice``: the ports, the register port and its
handshake, the register map, and the outcome wherever two requests can meet on
one address or resource. Times are in cycles of ``core_clk`` (1.0 GHz) unless a
line says otherwise. A cycle *k* is the interval that starts at rising edge *k*,
so a register that samples an input driven in cycle *k* shows it in cycle *k + 1*.

Top-level ports
---------------

Lane *k* (0 to 7) uses bit field ``[12k+11:12k]`` of the I and Q buses,
``[5k+4:5k]`` of the slot buses and bit *k* of the single-bit buses.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - meaning
   * - ``lane_in_valid[7:0]``
     - in
     - north
     - symbol present on lane *k* in this cycle
   * - ``lane_in_i[95:0]``, ``lane_in_q[95:0]``
     - in
     - north
     - matched-filtered symbol, 12-bit two's complement
   * - ``lane_in_slot[39:0]``
     - in
     - north
     - carrier slot of the symbol, 0 to 31
   * - ``lane_out_valid[7:0]``
     - out
     - south
     - derotated symbol present on lane *k*
   * - ``lane_out_i[95:0]``, ``lane_out_q[95:0]``
     - out
     - south
     - derotated symbol, 12-bit two's complement
   * - ``lane_out_slot[39:0]``
     - out
     - south
     - carrier slot, as it entered
   * - ``lane_out_lock[7:0]``
     - out
     - south
     - lock flag of the carrier when its symbol was derotated
   * - ``clk``
     - in
     - west
     - ``core_clk`` in functional and MBIST modes, ``shift_clk`` in scan shift
   * - ``rst_n``
     - in
     - west
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - west
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - west
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - west
     - request of the four-phase handshake
   * - ``reg_write``
     - in
     - west
     - 1 for a write, 0 for a read; held with ``reg_req``
   * - ``reg_addr[11:0]``
     - in
     - west
     - word address; held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - west
     - write data; held with ``reg_req``
   * - ``reg_ack``
     - out
     - west
     - acknowledge of the four-phase handshake
   * - ``reg_rdata[31:0]``
     - out
     - west
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - west
     - 1 in scan test: the register port flops are clocked from ``clk``
   * - ``scan_en``
     - in
     - west
     - scan shift enable
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - west
     - the 24 scan chains

All ``lane_*`` ports and the core side of the design are timed on ``clk``.
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack`` and
``reg_rdata`` are timed on ``reg_clk``.

Slice ports
-----------

Every slice port sits on the slice's spine edge. All inputs are captured by a
register inside the slice before they reach any logic (except that ``in_valid``
is gated by the slice's initialization and MBIST state), and all outputs come
straight from a register, so the port budgets (in the plan, section *Port
budgets*) leave most of the cycle to the top's wiring.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset tree
   * - ``in_valid``, ``in_i[11:0]``, ``in_q[11:0]``, ``in_slot[4:0]``
     - in
     - lane input, one symbol a cycle
   * - ``out_valid``, ``out_i[11:0]``, ``out_q[11:0]``, ``out_slot[4:0]``, ``out_lock``
     - out
     - lane output, 7 cycles after the input
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration bus request, one cycle long
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - configuration bus answer, exactly 2 cycles after ``cfg_valid``
   * - ``aid_lock_valid``, ``aid_lock_locked``, ``aid_lock_slot[4:0]``, ``aid_lock_freq[15:0]``
     - out
     - a carrier gained (``aid_lock_locked`` = 1) or lost lock; frequency is the upper 16 bits of its NCO frequency
   * - ``aid_seed_valid``, ``aid_seed_slot[4:0]``, ``aid_seed_freq[15:0]``
     - in
     - Doppler-aid seed for one slot
   * - ``bist_mode``
     - in
     - 1 asks the slice to hand its macros to the MBIST controller
   * - ``bist_ready``
     - out
     - 1 when the collars have switched to BIST and the macros have been idle for 4 cycles
   * - ``bist_clear``, ``bist_read``, ``bist_write``, ``bist_addr[6:0]``, ``bist_data``
     - in
     - march operation, broadcast to all four macros
   * - ``bist_fail[3:0]``
     - out
     - sticky miscompare per macro: 0 ``u_ctx_nco``, 1 ``u_ctx_track``, 2 ``u_sym_mem``, 3 ``u_bin_mem``;
       a read presented in cycle *k* is included from cycle *k* + 5
   * - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - scan test

The configuration bus carries one request a cycle. A request in cycle *k* is
captured at edge *k + 1* and carried out at edge *k + 2*, and ``cfg_ack`` with ``cfg_rdata`` (zero after a
write) is valid in cycle *k + 2*. The aid outputs are valid for one cycle and
need no acknowledge, because the top takes a report from every slice in the
same cycle. ``aid_lock_locked``, ``aid_lock_slot`` and ``aid_lock_freq``
carry a report only in the cycle in which ``aid_lock_valid`` is high, and the
top reads them in no other cycle.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``.
2. The design carries out the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` is
   high until ``reg_ack`` falls.
3. You lower ``reg_req``. The address and data may change from here on.
4. The design lowers ``reg_ack``. You may start the next access in the cycle
   after ``reg_ack`` is seen low.

The request and its held data cross into the core domain through a two-flop
synchronizer on the request, and the acknowledge comes back the same way. A
global-page read takes about 4 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``. No
register has a read side effect.

Once ``reg_ack`` has risen it stays high until ``reg_req`` falls, whatever the
core does. In particular a core reset during that time does not lower
``reg_ack`` and does not make the core carry the access out again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the whole core domain: lane pipelines, slices, Doppler-aid table,
       MBIST controller and results, register decode and configuration. After
       release the slices clear their contexts (about 40 cycles in all); lanes
       are ignored and ``lane_out_valid`` stays low until then.
   * - ``reg_rst_n``
     - 3 cycles of ``reg_clk``
     - the register port's ``reg_clk`` side only. ``reg_ack`` is low from the
       assertion until the first access after release has been carried out.

Either reset may be asserted at any time, alone or together with the other,
and in any cycle of a register access. The core's configuration is lost only
with ``rst_n``.

* **Core reset alone.** An access that has not yet been acknowledged waits and
  is carried out once the core has initialized (``reg_ack`` then rises). An
  access that was acknowledged before the reset is not repeated. An access
  that the core has carried out but whose acknowledge has not yet reached the
  ``reg_clk`` side when the core reset arrives may be carried out a second time.
  That window lasts about 3 ``reg_clk`` cycles, and writes are idempotent for
  every register but ``MBIST_CTRL``. The ``reg_clk`` side takes the core reset
  through a synchronizer, so at the first two ``reg_clk`` edges after ``rst_n``
  falls (three if it falls at an edge) ``reg_ack`` can still rise, with the
  access's own read data, for an access whose acknowledge the core raised before
  the reset. This holds even when a short reset has already been released.
* **Register port reset alone.** ``reg_ack`` falls and the access in progress,
  if any, is abandoned on the ``reg_clk`` side. If the core had not yet carried
  it out, it may still do so. After release a held ``reg_req`` starts a new
  access, which waits until the core has dropped its acknowledge of the old one.
* **No transfer while in reset.** ``reg_ack`` never rises while ``reg_rst_n``
  is asserted. Nor does it rise while ``rst_n`` is asserted or the core is
  initializing, except at those first edges after the fall of ``rst_n``. The
  slices ignore their lanes until their contexts are cleared.

Register map
------------

Addresses are 12-bit word addresses. Bits ``[11:8]`` select a page of 256
words. Reads of unlisted addresses return 0 and writes to them are ignored.
Bits that hold no field read 0.
Every field resets to 0 unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - page
     - contents
   * - ``0x0``
     - global page
   * - ``0x1``
     - Doppler-aid page
   * - ``0x2`` to ``0x7``
     - reserved
   * - ``0x8`` + *k*
     - page of slice *k*, reached over its configuration bus

Global page
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``[31:16]`` 0x4352, ``[15:8]`` revision: 1 in releases up to 1.4, 2 from
       release 1.5, ``[7:0]`` FFT_POINTS
   * - ``0x001``
     - ``CONTROL``
     - RW
     - ``[0]`` aid enable: lock reports are turned into seeds only while set
   * - ``0x002``
     - ``STATUS``
     - RO
     - ``[0]`` initialized, ``[1]`` MBIST busy, ``[2]`` MBIST done, ``[3]`` all
       macros passed the last march (0 while a march is busy and before the
       first one)
   * - ``0x003``
     - ``MBIST_CTRL``
     - WO
     - ``[0]`` write 1 to start a march; ignored while a march is busy. Reads 0.
   * - ``0x004``
     - ``MBIST_FAIL``
     - RO
     - bit 4 *k* + *m* is the result of macro *m* of slice *k* in the last march
       (1 = failed); *m* as for ``bist_fail``
   * - ``0x005``
     - ``MBIST_CYCLES``
     - RO
     - ``[15:0]`` cycles from the start write to MBIST done, saturating at
       0xFFFF; it counts while a march is busy
   * - ``0x006``
     - ``LOCK_COUNT0``
     - RO
     - locked carriers of slices 0 to 3, 8 bits each, slice 0 in ``[7:0]``
   * - ``0x007``
     - ``LOCK_COUNT1``
     - RO
     - locked carriers of slices 4 to 7
   * - ``0x008``
     - ``SCRATCH``
     - RW
     - 32 bits with no effect

Doppler-aid page
~~~~~~~~~~~~~~~~

Carrier *c* = 32 *k* + *s* is slot *s* of slice *k*.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - address
     - name
     - access
     - fields
   * - ``0x100`` + *n*, *n* = 0 to 31
     - ``AID_MAP``\ *n*
     - RW
     - bits ``[4j+3:4j]`` give the aid group of carrier 8 *n* + *j*: 0 for none,
       1 to 15 for a group
   * - ``0x120`` + *g*, *g* = 1 to 15
     - ``AID_FREQ``\ *g*
     - RO
     - ``[15:0]`` the group's frequency from its last lock report,
       ``[31]`` set once a report has been stored

A group holds carriers of one satellite and one symbol rate only. The NCO
frequency is in cycles per symbol, so a frequency can only be shared between
carriers of equal symbol rate. Putting carriers of different rates in one group
seeds them off frequency.

Slice page
~~~~~~~~~~

Offsets within page ``0x8`` + *k*.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - offset
     - name
     - access
     - fields
   * - ``0x00``
     - ``SLOT_ENABLE``
     - RW
     - bit *s* enables slot *s*. A slot that is not enabled is held, never
       searched and never seeded. A searcher position stays with an enabled
       slot until a reseed, an aid seed or a time-out without samples frees
       it, so clear the bit of a slot whose carrier has gone.
   * - ``0x01``
     - ``SLOT_QPSK``
     - RW
     - bit *s* set: slot *s* carries QPSK, else BPSK
   * - ``0x02``
     - ``LOOP_GAIN``
     - RW
     - ``[4:0]`` proportional shift *kp*, ``[12:8]`` integral shift *ki*,
       ``[19:16]`` lock filter shift *kl*. Reset 0x0003_0601.
   * - ``0x03``
     - ``LOCK_THRESH``
     - RW
     - ``[15:0]`` lock threshold, ``[31:16]`` loss threshold, both signed.
       Reset 0x0100_0200.
   * - ``0x04``
     - ``LOCK_COUNT``
     - RW
     - ``[7:0]`` updates above the lock threshold that declare lock,
       ``[15:8]`` settle count after a track seed. Reset 0x0000_4010.
   * - ``0x05``
     - ``SEARCH_SWEEP``
     - RW
     - ``[15:0]`` first step frequency, ``[31:16]`` step size
   * - ``0x06``
     - ``SEARCH_CTRL``
     - RW
     - ``[5:0]`` number of steps (0 counts as 1), ``[13:8]`` dwell in blocks
       (0 counts as 1), ``[31]`` searcher enable. A position at or past a new,
       smaller step count or dwell treats its count as the last.
   * - ``0x07``
     - ``SEARCH_THRESH``
     - RW
     - peak threshold on accumulated bin power, unsigned
   * - ``0x08``
     - ``SEARCH_TIMEOUT``
     - RW
     - ``[15:0]`` cycles without a new sample after which a position is freed.
       0 frees each position right after its claim, before it posts a seed.
       Reset 0x0000_1000.
   * - ``0x09``
     - ``SEARCH_WINDOW``
     - RW
     - ``[15:0]`` centre of the Doppler window
   * - ``0x0A``
     - ``LOCK_STATUS``
     - RO
     - bit *s*: slot *s* is locked. Kept during a march, and cleared with the
       contexts when it ends.
   * - ``0x0B``
     - ``SEARCH_STATUS``
     - RO
     - ``[15:0]`` busy positions (bit per position that holds a carrier),
       ``[31:16]`` reseeds since the last core reset, which a march keeps.
       In revision 1 the count wraps to 0
       after 0xFFFF. From revision 2 it saturates at 0xFFFF.

Frequencies in registers and seeds are the upper 16 bits of the 24-bit NCO
frequency, in units of 2\ :sup:`-16` cycle per symbol, two's complement.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - seed against an update of the same carrier in flight
     - The seed waits in the slot's pending register and lands at the
       carrier's next symbol after the one in flight, so it always follows
       the earlier update. A seed is taken from the register when the carrier's
       symbol passes e6 and lands at e7.
   * - aid seed and step seed for one slot
     - The aid seed wins, whether they are posted in the same cycle or the step
       seed comes later while the aid seed is pending. A later step seed for a
       slot with a pending aid seed is dropped. The aid seed frees the searcher
       position that holds the slot. A reseed posted up to one edge after the
       aid seed arrives is still counted in ``SEARCH_STATUS``.
   * - two seeds of one source for one slot
     - The newer one replaces the older one while it is pending.
   * - seed posted in the cycle the slot's symbol passes e6
     - The pending seed, if any, is taken for this symbol; the new one stays
       pending for the next symbol.
   * - seed to a carrier that is locked, or that locks in that cycle
     - Any seed is discarded at e7 when the context read for that symbol says
       locked. A carrier that would have declared lock at the update on which
       a seed lands does not: the seed clears its hysteresis count and lock is
       counted again from there.
   * - aid seed to a slot that is not enabled or is locked
     - The slice drops it when it arrives. A carrier counts as locked up to and
       including e8 of the update that unlocks it (*Chetwynd-CRB
       specification*, *Seeds*).
   * - lock reports from several slices in one cycle
     - All are taken. Reports for different groups are all stored. Of reports
       for one group in one cycle, the slice with the lowest number wins.
   * - lock report for a group whose seeds are still being sent
     - The group's frequency is replaced. Seeds sent from then on carry the new
       frequency, and the group is walked once more in every slice.
   * - register write to a slice page under traffic
     - The new value is used by each pipeline stage from the cycle after the
       write. A symbol in flight during the write may use the old value at one
       stage and the new one at a later stage.
   * - macro read and write of one word in one cycle
     - The read returns the word as it was before the write.
   * - MBIST start under traffic
     - The slices ignore their lanes from the start, finish the updates in
       flight and the FFT block in progress, then switch their collars and raise
       ``bist_ready``. The march starts when all eight are ready. Lane outputs
       are not valid during MBIST. On leaving MBIST the contexts, the searcher
       and the pending seeds are cleared as after reset.
   * - ``MBIST_CTRL`` written while a march is busy
     - The write is ignored.
   * - register access during either reset
     - See *Resets* above.
   * - configuration bus requests from the top
     - The top issues at most one request at a time, so they never meet.
