Slice size against FFT_POINTS
=============================

The slice was synthesized at the slow corner with the project's synthesis
script (LVT and SLVT, registers kept) at two FFT lengths, from the same RTL,
to set ``FFT_POINTS`` nearest the planned 28,000 cells.

.. list-table::
   :header-rows: 1

   * - FFT_POINTS
     - cells
     - registers
     - cell area (um²)
     - setup estimate
   * - 16
     - 28,949
     - 5,727
     - 4,827
     - met, 7 ps spare
   * - 32
     - 29,663
     - 6,094
     - 4,999
     - met, 7 ps spare

A searcher-only synthesis at 64 points gave 3,500 cells more than at 32, so
the slice would be about 33,000 there. The FFT engine is most of the
difference: its delay lines and twiddle multipliers grow with the length,
while the fourth-power and position logic change little.

Decision: ``FFT_POINTS`` = 16, the nearest to the plan (949 cells over,
against 1,663 at 32). The searcher then holds up to 16 carriers, and a bin is
1/64 cycle per symbol wide for QPSK. A reseed can then be up to 1/128 cycle per
symbol from the carrier, which the loop must pull in; the acquisition runs of
the bench check that.

Not done: a layout at each length. The figures are synthesis estimates with
the macros as black boxes.
