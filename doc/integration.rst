Integration notes
=================

This page is for you if you place ``crb_top`` in a chip, or place ``crb_slice``
in a top of your own. The ports and registers are in *Chetwynd-CRB interface*
and the floorplan, clocking and budgets in *Chetwynd-CRB specification*.

Views
-----

``make`` builds each level from the committed sources. The views that a
chip needs come from the build folder of each level:

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - netlist
     - ``build/crb_slice`` final netlist of the layout
     - ``build/crb_top`` final netlist of the layout
   * - abstract (LEF)
     - ``build/crb_slice/views/crb_slice.lef``
     - not written yet
   * - timing (Liberty)
     - ``build/crb_slice/views/crb_slice_{slow,typical,fast}.lib``, one
       corner written in a session of its own
     - not written yet
   * - parasitics (SPEF)
     - extracted by the sign-off run of the level
     - extracted by the sign-off run of the level
   * - constraints (SDC)
     - ``constraints/crb_slice.{func,mbist,shift}.sdc``
     - ``constraints/crb_top.{func,mbist,shift}.sdc``
   * - layout (GDS)
     - the flow's final GDS of the slice
     - the flow's final GDS of the top, with the eight slices merged

Every figure that involves the register files is an estimate: the kit gives
them a typical view only, so their timing carries a 10% derate and their
power is the specification's fixed figure (1.2 mW for a 32x46 and 2.5 mW for
a 128x64).

Placing the slice
-----------------

The slice has all its ports on its south edge. Place the north row R0 and the
south row MX, so that every port edge faces the spine. The slice routes M1 to
M6 and leaves horizontal bands covering a third of its M6 tracks free: its
abstract shows them as free, and your lane and BIST wires may cross the slice
there and on M7. Its supply pins are its M6 straps, and the top reaches them
with stacked vias from M9 where the straps cross.

Drive every slice input from a register within about 60 um of its pin and
capture every output in such a register. The port budgets in the
specification leave 400 ps of each cycle to the top on inputs and 450 ps on
outputs, counted from the mean clock arrival at the slice's registers, so the
slices' clock pins must see their tap within the 50 ps that the clock plan
allows.

Clock and reset
---------------

``clk`` carries ``core_clk`` at 1.0 GHz in the functional and MBIST modes and
``shift_clk`` at 200 MHz in scan shift. ``reg_clk`` is asynchronous to it. Each
reset is asserted asynchronously and released inside the design, so you may
drive ``rst_n`` and ``reg_rst_n`` from any source. Hold ``rst_n`` low for at
least 8 ``clk`` cycles and ``reg_rst_n`` for at least 3 ``reg_clk`` cycles.

Test
----

Hold ``test_mode`` at 1 and pulse ``scan_en`` for scan. The 24 chains run from
``scan_in[c]`` to ``scan_out[c]``; *Scan chain map* lists each chain's
length, its flops' inversions and the lockup latches. Hold ``rst_n`` and
``reg_rst_n`` high while shifting.

MBIST runs from the register port: write 1 to ``MBIST_CTRL``, poll ``STATUS``
until done, then read ``MBIST_FAIL`` (bit 4 *k* + *m* for macro *m* of slice
*k*) and ``MBIST_CYCLES``. The lanes carry no valid symbols during a march, and
the slices restart from a clean state after it.
