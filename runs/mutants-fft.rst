FFT and bin-accumulator survivors of release 1.2
================================================

Four survivors of the release 1.2 sign-off sit in the FFT engine, the bin accumulator and the lock
detector: slice mutant 23 and top mutants 11, 15 and 30. This record gives the check that now
catches mutant 23 and the reasons that no input at the ports can show the other three. The design
was not changed.

Slice mutant 23
---------------

The mutant holds bit 0 of the later input of the stage-1 sum at 1, so (*a* + *b*) >>> 1 rounds up
whenever *b* is even and *a* odd. Only the real part of the sums changes, by one unit, and only the
bins fed by those sums (bit 1 of the bin clear: 0, 1, 4, 5, 8, 9, 12 and 13). The carriers of the
``peak`` run all peaked in bins that stage 1 turns, so the run could not see it.

The ``peak`` run now ends with three more passes. Each lane carries two carriers of one modulation,
0.15 of a bin above a bin whose bit 1 is clear and 0.35 above the next bin. Their seeds were picked
with the bench's own model of the first block, run once with the specification's rounding and once
with the stage-1 sum rounded up, so that the error raises the first peak and lowers the second in
every lane. The first pass measures both peaks, the second sets ``SEARCH_THRESH`` to the higher
peak and the third to one below the lower. The reseed count must equal the number of peaks above
the threshold, so an error of one unit either way is caught. On the mutated netlist both passes
fail in slice 0::

    ERROR cycle 29512: peak sums: slice 0 counted 1 reseeds with first block peaks 11558 and 8185 and threshold 11558, expected 0
    ERROR cycle 35502: peak sums: slice 0 counted 1 reseeds with first block peaks 11558 and 8185 and threshold 8184, expected 2

The unmutated netlist passes the run from the all-ones start and from three random starts.

Top mutant 30
-------------

The mutant holds ``valid_1`` of FFT stage 1 of slice 3 at 1, so stage 1's output valid is always
high and stage 2 takes an input in every cycle. The earlier mutant of this kind (29 of release 1.1)
was seen because the stage then counted its output index in every cycle, which fed stage 2 a
fresh index each cycle and made the engine report a block every 16 cycles. In release 1.2 the
count loads only with an output, so between blocks stage 1 presents its held count as the index.

A complete block leaves that count at 0. It differs from 0 only from the start state and after a
core reset that cuts a block. An MBIST flush comes only after the drain, with the engine empty.
Stage 2 starts a block only on an input with index *N*/8 (2), and any other extra input only
loads its delay line, which every block refills before using it. With a held count of 2, stage 2
restarts in every cycle on index 0, which stage 3 ignores. When the next block arrives, the engine
puts out three extra bins (0, 1 and 2) just ahead of it, and the bin accumulator writes the extra
pair into word 0 of the block's position. That block is the first after the start or the reset,
so it is the first of its dwell and writes every word without reading. Its own first pair writes
word 0 again three cycles later. If the position is freed in between, its words are not read
again before a new carrier's first block has rewritten them all. The peak search restarts on the
block's own bin 0, and the block is reported only at its last bin. Decisions, seeds and outputs are therefore unchanged. The
mutant also keeps stages 1 and 2 clocked in every cycle, which only the power figures show.

This was checked in simulation of the RTL with the valid held at 1 in every slice and the held
count started at 2. The ``peak``, ``acquire`` and ``sweep`` runs passed and reported the same
decisions, peaks and peak bins in every slice as the design, and their bin-memory writes differed
only by one write to word 0 ahead of each slice's first block. The mutated netlist also passed
``peak``, ``acquire``, ``sweep`` and ``aid`` from three random starts each, and the changed
``peak`` run from the all-ones start and two random starts, as did mutants 11 and 15.

Top mutants 11 and 15
---------------------

Both reasons of release 1.1 (mutants 10 and 14 there) were checked against *Chetwynd-CRB
specification* and *Chetwynd-CRB interface* and still hold. Neither changes an output.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - mutant
     - reason
   * - 11, ``done_position`` of slice 1 loaded while ``high_turn`` is low
     - The engine reads a block at one sample a cycle and puts out one bin a cycle, with the two
       bins of a ``u_bin_mem`` word in consecutive cycles, so write cycles and high-turn cycles
       alternate. The mutant loads ``write_position`` in the write cycle of the block's last pair
       and the design in the high-turn cycle after it. ``write_position`` cannot change between
       the two, because the next write needs the next odd bin, two cycles later. The position is
       used only with ``done_valid``, which follows that high-turn cycle.
   * - 15, saturation of the hysteresis count of slice 3 at 255 removed
     - The count rises only for an unlocked carrier in track state. When the new count reaches the
       lock count (``LOCK_COUNT[7:0]``, at most 255, 0 counting as 1) the carrier locks and the count
       returns to 0, so a stored count is at most 254 and never reaches the saturation. A lower lock
       count written later makes the next update above the threshold lock. Contexts start from 0
       after reset and after MBIST. The sign-off's proof cuts out the context macros, so for it
       the count read back is free and 255 is reachable, which is why the proof does not finish.

Run times
---------

The three passes add about 0.4 s of CPU to the ``peak`` run. The other runs are unchanged.

.. list-table::
   :header-rows: 1

   * - bench
     - ``peak`` before
     - ``peak`` after
   * - top, RTL (sign-off bench item)
     - 0.58 s
     - 0.98 s
   * - slice, RTL (sign-off bench item)
     - 0.62 s
     - 0.89 s
   * - slice, mutated netlist of release 1.2, no mutant on
     - 0.60 s
     - 1.02 s

Both sign-off bench items passed (16 of 16 at the top, 14 of 14 in the slice). The slice's
mutants item, run on the changed bench, caught 26 of 30 and 17 of 20, so it meets its bar without
the proof of mutant 7, and ``tb/pending`` no longer lists it::

    signoff run signoff/crb_slice.toml --only mutants -j 3 --out OUT

    23,all,caught,test=peak,"rtl/crb_fft_stage.sv:69: u_searcher.u_fft.g_stage[1].u_stage.in_re[0] ...
    survivors (all): 2, 7, 12, 27; (control): 100, 103, 107

The top's mutants item on the changed bench (1,469 s with three jobs) gave the release's figures:
26 of 30 with survivors 4, 11, 15 and 30, and 12 of 20 in control logic, still open under
``tb/pending``. The gate-level runs were not repeated.
