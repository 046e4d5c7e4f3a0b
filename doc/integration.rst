Chetwynd-CRB integration guide
==============================

``crb_top`` is a hard block that recovers 256 carriers on eight lanes of
symbols at 1.1 GHz, or at 1.0 GHz in its 1.0 GHz part. It
holds eight copies of the slice partition ``crb_slice``
in two rows of four, a spine of logic between the rows, 32 register-file macros
inside the slices, a register port on its own clock, a memory BIST controller
and 24 scan chains. You place it as one macro, connect its supplies on M9 and
its signal pins on three edges, and test it through its scan ports and its
register port. The ports and registers are defined in *Chetwynd-CRB
interface*, and the floorplan, clocking and budgets are derived in
*Chetwynd-CRB specification*.

Placing the block
-----------------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The routed layout is 469.8 um wide and 232.74 um tall, with its origin at the
lower left corner. Each slice is 107.46 um by 98.82 um, sized for 54%
utilization with its scan flops, as the specification derives in section
*Floorplan*.

Inside the outline, slices 0 to 3 form the north row, west to east, placed R0
with their port edge facing south. Slices 4 to 7 form the south row, mirrored
(MX) to face north. The spine lies between the rows, from y = 103.95 um to
129.06 um, and the channels between neighbouring slices are 10 um wide.

.. list-table::
   :header-rows: 1

   * - column
     - x span (um)
     - north row
     - south row
   * - 0
     - 4.968 to 112.428
     - ``u_slice_0``
     - ``u_slice_4``
   * - 1
     - 122.418 to 229.878
     - ``u_slice_1``
     - ``u_slice_5``
   * - 2
     - 239.868 to 347.328
     - ``u_slice_2``
     - ``u_slice_6``
   * - 3
     - 357.372 to 464.832
     - ``u_slice_3``
     - ``u_slice_7``

The edges in this guide are those of orientation R0. You can place the block
R0, MX, MY or R180. A quarter turn would put the M4 and M5 signal pins and the
M9 straps across their preferred direction, so do not turn it by a quarter.

Layers
~~~~~~

The block routes signals on M2 to M7. Its supply grid uses M1 and M2 rails,
M5 straps outside the slices, horizontal M8 straps over the whole die (0.8 um wide,
10.8 um pitch) and vertical M9 straps, which are the supply pins. The slices
route M1 to M6 and take their supply from their own M6 straps, which the M9
straps reach through via stacks where they cross. Signal pins are on M4 (west
edge) and M5 (north and south edges).

Supplies
~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain. Both
are pins on M9 and cover the full height of the die (y = 2.691 um to
230.049 um).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - strap width
     - 0.64 um
   * - grouping
     - groups of three pairs, ``VSS`` and ``VDD`` alternating at 1.64 um
       (1.0 um apart)
   * - groups
     - 39 at a pitch of 11.746 um (a tenth of the slice column pitch), one
       of them centred over each slice column, the first strap (``VSS``)
       centred at x = 7.614 um; one more ``VSS`` strap at x = 465.708 um
   * - supply in the sign-off
     - 0.7 V

Connect your grid or bumps to the M9 straps along their length. The sign-off
analysis of static IR drop takes every M9 supply pin shape of the block as an
ideal source at the supply voltage, so its figures hold only where your grid
holds every strap at that voltage. The specification, section *Budgets*, gives
the block 3% per rail (0.8% in the slice and 2.2% at the top), and any drop
in your grid above the straps comes on top of that.

Keep-outs
~~~~~~~~~

The abstract blocks every layer from M1 to M9 over the whole outline, so you
cannot route over the block. Only the pins are open, the signal pins at the
edges and the M9 straps for the supplies. Leave the edges clear on M4 and M5
where the pins sit (see `Pins`_).

Pins
----

Every signal pin sits on the die edge. Lane *k* (0 to 7) uses bits
``[12k+11:12k]`` of the I and Q buses, ``[5k+4:5k]`` of the slot buses and
bit *k* of the single-bit buses. Lanes *k* and *k* + 4 share column *k* mod 4,
because slice *k* and slice *k* + 4 are the two slices of that column. Each
group may lie anywhere in the span of its column, and the table gives where the
routed layout placed it.

North edge (lane inputs)
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane group is 30 pins on M5: ``lane_in_valid[k]``, ``lane_in_i`` (12),
``lane_in_q`` (12) and ``lane_in_slot`` (5).

.. list-table::
   :header-rows: 1

   * - lane
     - column
     - span allowed (x, um)
     - placed (x, um)
   * - 0
     - 0
     - 4.968 to 112.428
     - 14.124 to 16.908
   * - 4
     - 0
     - 4.968 to 112.428
     - 5.676 to 8.460
   * - 1
     - 1
     - 122.418 to 229.878
     - 132.684 to 135.468
   * - 5
     - 1
     - 122.418 to 229.878
     - 123.948 to 126.732
   * - 2
     - 2
     - 239.868 to 347.328
     - 250.668 to 253.452
   * - 6
     - 2
     - 239.868 to 347.328
     - 247.500 to 250.284
   * - 3
     - 3
     - 357.372 to 464.832
     - 365.292 to 368.076
   * - 7
     - 3
     - 357.372 to 464.832
     - 359.724 to 362.508

South edge (lane outputs)
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane group is 31 pins on M5: ``lane_out_valid[k]``, ``lane_out_i`` (12),
``lane_out_q`` (12), ``lane_out_slot`` (5) and ``lane_out_lock[k]``.

.. list-table::
   :header-rows: 1

   * - lane
     - column
     - span allowed (x, um)
     - placed (x, um)
   * - 0
     - 0
     - 4.968 to 112.428
     - 38.412 to 41.292
   * - 4
     - 0
     - 4.968 to 112.428
     - 41.388 to 44.268
   * - 1
     - 1
     - 122.418 to 229.878
     - 149.580 to 152.460
   * - 5
     - 1
     - 122.418 to 229.878
     - 157.740 to 160.620
   * - 2
     - 2
     - 239.868 to 347.328
     - 274.668 to 277.548
   * - 6
     - 2
     - 239.868 to 347.328
     - 277.644 to 280.524
   * - 3
     - 3
     - 357.372 to 464.832
     - 389.868 to 392.748
   * - 7
     - 3
     - 357.372 to 464.832
     - 393.036 to 395.916

West edge (register port, clocks, resets and test)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 163 west pins are on M4, in one group that may lie between y = 63.95 um
and 169.06 um. The routed layout placed them from south to north in the order
of the table, between y = 107.724 um and 120.396 um.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - placed (y, um)
   * - ``scan_out``
     - 24
     - out
     - 107.724 to 109.932
   * - ``scan_in``
     - 24
     - in
     - 110.028 to 112.236
   * - ``scan_en``
     - 1
     - in
     - 112.332
   * - ``test_mode``
     - 1
     - in
     - 112.428
   * - ``reg_rdata``
     - 32
     - out
     - 112.524 to 115.500
   * - ``reg_ack``
     - 1
     - out
     - 115.596
   * - ``reg_wdata``
     - 32
     - in
     - 115.692 to 118.668
   * - ``reg_addr``
     - 12
     - in
     - 118.764 to 119.820
   * - ``reg_write``
     - 1
     - in
     - 119.916
   * - ``reg_req``
     - 1
     - in
     - 120.012
   * - ``reg_rst_n``
     - 1
     - in
     - 120.108
   * - ``reg_clk``
     - 1
     - in
     - 120.204
   * - ``rst_n``
     - 1
     - in
     - 120.300
   * - ``clk``
     - 1
     - in
     - 120.396

The pin positions come from the routed layout and move when it is routed
again. Take them from the abstract that is handed off with the layout (see
`Hand-off views`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
     - clocks
   * - ``core_clk``
     - ``clk``
     - 0.908 ns (1.1 GHz grade); 1.0 ns in the 1.0 GHz part
     - functional, MBIST
     - everything but the register port's interface
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - functional, MBIST
     - the register port's interface and its reset synchronizer
   * - ``shift_clk``
     - ``clk``
     - 5 ns (200 MHz)
     - scan shift
     - every flop of every chain

The register port crosses between the two functional clocks through a two-flop
synchronizer on the request and another on the acknowledge. The address, data
and read data are held until the far side has seen them. You need no phase or
frequency relation between ``clk`` and ``reg_clk``.

Test clock mux
~~~~~~~~~~~~~~

The register port's flops and its reset synchronizer are clocked through the
test clock mux ``u_reg_clk_mux``. Behind its wrapper it is built from two kit
cells, an INVx2 (``u_select_inv``) that inverts ``test_mode`` and an AO22x1
(``u_select``) that gives ``test_mode & clk | !test_mode & reg_clk``. With
``test_mode`` at 0 it passes ``reg_clk``, and with ``test_mode`` at 1 it
passes ``clk``, so the whole design shifts on one clock. The two cells are
kept as written through synthesis and layout, because a remapped mux may gain
the term ``clk & reg_clk``, which would pass ``clk`` to the register port while
``test_mode`` is 0.

The AO22 mux has no glitch protection. Change ``test_mode`` only while both
``clk`` and ``reg_clk`` are low, to avoid a false edge at the register port.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge at the spine and runs on a trunk to the
spine's centre. A balanced two-level H-tree feeds one tap per column, and each
tap drives the clock pins of the column's two slices and the spine registers of
that column. ``reg_clk`` runs from its pin through the mux to the register
port alone.

These figures are read from the clock report of the routed top of release
1.1, at each corner in the functional mode (the shift and MBIST modes read the
same), with the parasitics of its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - arrival at the column taps
     - 250.4 to 252.5 ps
     - 193.9 to 196.9 ps
     - 162.3 to 165.4 ps
   * - skew between the four taps (limit 10 ps)
     - 2.2 ps
     - 2.9 ps
     - 3.2 ps
   * - mean arrival at the 488 lane port registers
     - 439.9 ps
     - 336.2 ps
     - 277.4 ps
   * - spread of the lane port registers around that mean
     - 10.8 ps
     - 8.6 ps
     - 9.2 ps
   * - arrival at the slices' clock pins
     - 305.4 to 311.0 ps
     - 236.3 to 240.6 ps
     - 196.5 to 201.1 ps
   * - worst clock pin slew (target 60 ps)
     - 43.8 ps
     - 38.4 ps
     - 37.6 ps

The clock report gives no insertion delay of ``reg_clk``. The top's sign-off
reads a mean ``reg_clk`` arrival of 167.7 ps at the slow corner, 126.0 ps at
the typical corner and 101.6 ps at the fast corner (release 1.1).

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port's ``reg_clk``
side. Both are active low. Each is asserted asynchronously and released
through a two-flop synchronizer of its own clock, so you can drive either from
any source and release it at any time. Neither reset needs the other clock to
run, but each needs its own clock running while it is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - assertion
     - release
   * - ``rst_n``
     - 8 cycles of ``clk``
     - The synchronizer output falls at once. It clears the register port's
       catch flop at once, which the port reads through a two-flop
       synchronizer of its own clock, and reaches every core flop as a
       registered reset through two tree stages (spine centre, column) and, in
       a slice, one more register.
     - The synchronizer releases after two ``clk`` edges and the tree after two
       more. Each slice then clears its two context macros in 32 cycles with
       its lane ignored, so ``lane_out_valid`` stays low until about 40 cycles
       after release. The top counts 48 cycles from its own release before it
       serves the register port and sets ``STATUS[0]``.
   * - ``reg_rst_n``
     - 3 cycles of ``reg_clk``
     - ``reg_ack`` falls at once. The port's sequence and its crossing request
       clear at the next ``reg_clk`` edge.
     - The synchronizer releases after two ``reg_clk`` edges.

The minimum lengths are those of the specification, section *Clocks, resets
and modes*. With both resets asserted together, every flop of both domains is
cleared, and the order in which you release them does not matter. The first
access after both releases is acknowledged only once the core has initialized,
about 52 ``clk`` cycles after ``rst_n`` rises. The configuration is lost only
with ``rst_n``.

A register access is never lost or corrupted by a reset, but a core reset
can make it happen twice. This is what a core reset alone does to an access in
progress (*Chetwynd-CRB interface*, section *Resets*):

.. list-table::
   :header-rows: 1

   * - state of the access when ``rst_n`` falls
     - outcome
   * - not yet carried out by the core
     - It waits, and the core carries it out once it has initialized.
       ``reg_ack`` then rises.
   * - carried out, acknowledge not yet seen on the ``reg_clk`` side
     - If the acknowledge had entered the ``reg_clk`` side's synchronizer
       before ``rst_n`` fell, ``reg_ack`` can still rise at the first two
       ``reg_clk`` edges after the fall, with the access's own read data, and
       the access is not repeated. Otherwise the core carries the access out
       again after initializing. This window lasts about three ``reg_clk``
       cycles. Every register write is idempotent except a write of 1 to
       ``MBIST_CTRL``, which starts a second march.
   * - acknowledged (``reg_ack`` high)
     - ``reg_ack`` stays high until you lower ``reg_req``, and the access is not
       repeated.

A register port reset alone abandons the access on the ``reg_clk`` side. If
the core had not yet taken it, it may still carry it out. After release, a
``reg_req`` that is still high starts a new access, which waits until the core
has dropped its acknowledge of the old one.

Timing at the boundary
----------------------

Every port budget counts from the mean clock arrival at the registers, not
from the clock pin. At the top this is the register whose arrival lies nearest
the mean of the top's registers, about 447 ps after the edge at ``clk`` at the
slow corner (see `Clock tree`_). Clock your own registers at the boundary in
step with that arrival. Inputs are driven by a BUFx4 and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max / min)
     - output delay (max / min)
   * - ``lane_in_*``
     - ``core_clk``, and ``shift_clk`` in shift
     - 450 ps / 0 ps
     -
   * - ``lane_out_*``
     - ``core_clk``, and ``shift_clk`` in shift
     -
     - 400 ps / 0 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``, and ``shift_clk`` in shift
     - 45% of the period: 4.5 ns (2.25 ns in shift) / 0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``, and ``shift_clk`` in shift
     -
     - 45% of the period: 4.5 ns (2.25 ns in shift) / 0 ns
   * - ``scan_in``
     - ``core_clk``, and ``shift_clk`` in shift
     - a fifth of the period: 200 ps (1 ns in shift) / 0 ps
     -
   * - ``scan_out``
     - ``core_clk``, and ``shift_clk`` in shift
     -
     - a fifth of the period: 200 ps (1 ns in shift) / 0 ps
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, no budget (the paths inside are bounded to one core cycle)
     -
   * - ``test_mode``
     - none
     - held constant in each mode, no budget
     -
   * - ``scan_en``
     - ``shift_clk``, in shift only
     - a fifth of the period: 1 ns / 0 ps (held at 0 in the other modes)
     -

Each slice has budgets of its own, split between a station of the spine and
the slice's port register (the specification, section *Port budgets*). They
also count from the mean clock arrival at the slice's registers, and you need
them only if you place ``crb_slice`` in a top of your own.

.. list-table::
   :header-rows: 1

   * - slice ports
     - input delay (max / min)
     - output delay (max / min)
   * - ``rst_n``, ``in_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``aid_seed_*``, ``bist_mode``, ``bist_clear``,
       ``bist_read``, ``bist_write``, ``bist_addr``, ``bist_data``,
       ``scan_in``
     - 400 ps / 0 ps
     -
   * - ``out_*``, ``cfg_ack``, ``cfg_rdata``, ``aid_lock_*``, ``bist_ready``,
       ``bist_fail``, ``scan_out``
     -
     - 450 ps / 0 ps

The sign-off of each level times the slow, typical and fast corners of the
kit, setup at the slow corner and hold at the fast corner. Cell and net delays
carry an on-chip variation derate of 5% (0.95 early, 1.05 late), and the
register files 10%, because they have a typical view only. The clock
uncertainty is 30 ps for setup and 8 ps for hold. The three sign-off modes are
``func``, ``mbist`` (the collars at their BIST value) and ``shift``
(``test_mode`` at 1, ``reg_clk`` held low, ``scan_en`` free, so that the
capture cycle is timed with the shift paths at 200 MHz). In the slice, ``scan_en``
has the other inputs' budget in shift (400 ps / 0 ps).

Every mode gives the clock trees one slew target, 60 ps at every clock pin,
buffer outputs included (``set_max_transition -clock_path``), and both trees
meet it at the slow corner.

Power and IR drop
-----------------

Every figure in this section is an estimate. The register files have an
abstract, typical-only model, and their power and current come from it. The
figures are from the release 1.1 sign-off runs of both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - budget
     - from
   * - static IR drop at the top
     - 0.85% on ``VDD``, 0.88% on ``VSS``
     - 2.2%
     - the top's sign-off, IR check
   * - static IR drop in a slice
     - 0.46%
     - 0.8%
     - the slice's sign-off, IR check
   * - both levels together
     - 1.34%
     - 3%
     - the sum of the two rows above
   * - power on the workload, whole block
     - 160 mW at the typical corner
     - none
     - the top's sign-off, power check
   * - of which the eight slices with their register files
     - 152 mW (19.0 mW a slice, 13.2 mW of it in its register files)
     - none
     - the sign-off runs of the top and of the slice
   * - of which the top's own cells
     - 8.1 mW, 2.5 mW of it in the clock network
     - none
     - the top's sign-off, power check
   * - energy of the workload
     - 988 nJ in 6,171.5 ns
     - none
     - the top's sign-off, power check

The drops of the two levels add, because a cell in a slice sees the top's drop
down to the slice's M6 straps plus the slice's own. The analysis draws each
slice's whole current at its centre.

Test
----

Scan test
~~~~~~~~~

The block has 24 scan chains of mux-D scan flops. Chain *c* runs from
``scan_in[c]`` through a segment of 132 to 135 top flops, a lockup latch, and
chain *c* mod 3 of slice *c* / 3 (1,911 or 1,912 flops), and ends at
``scan_out[c]``. The chain map gives each chain's length (2,043 to 2,047 flops
in all), its first flop, its latches and whether it inverts. Take the lengths
and inversions from the chain map that was generated from the layout under
test, since they change when the layout is stitched again.

Each chain ends at its ``scan_out`` port straight from the last flop of the
slice's chain, through the slice's output buffer, with no lockup latch or top
flop after it. There are 26 lockup latches. One stands before every slice
chain, and chains 0 and 12 have a second one where their top segment passes
between the register port's clock and ``clk``. Each latch is transparent while
its clock is low, so the shift clock must have a duty cycle near 50%.

The kit's scan flops drive only QN, so every flop inverts the bit that it
passes on. A chain with an odd number of flops gives its bits inverted at
``scan_out``, and the chain map marks these chains. The latches do not invert
and add no cycle.

``test_mode`` does two things. In the RTL it switches the register port's
clock to ``clk`` through the test clock mux. The scan insertion in the layout
also adds an OR with ``test_mode`` on every reset that comes from inside the
design, which releases the register port's catch flop of the core reset, so
that shifting never resets a flop in the middle of a chain.
The two reset synchronizers driven by ``rst_n`` and ``reg_rst_n`` are not
bypassed. Their stages are scan flops, and their asynchronous resets still
come from the pins, so you must hold both resets high for the whole test.
``scan_en`` selects the scan input of every scan flop while it is 1.

Run a pattern as follows:

1. Stop ``clk`` low and hold ``reg_clk`` low. Hold ``rst_n`` and ``reg_rst_n``
   high for the whole test.
2. Set ``test_mode`` to 1 and keep it there until the test ends.
3. Load. Set ``scan_en`` to 1 and apply ``clk`` at 200 MHz (5 ns), with one
   bit on each ``scan_in[c]`` per cycle. A chain of *N* flops is full after *N*
   cycles, with the first bit applied in its last flop. Load every chain for
   the length of the longest, padding the shorter chains at their start.
4. Capture. Set ``scan_en`` to 0 and apply one ``clk`` pulse at the shift
   period, with the lane inputs at the values of the pattern.
5. Unload. Set ``scan_en`` to 1 and shift again, loading the next pattern at
   the same time. ``scan_out[c]`` shows the last flop of chain *c* before the
   first unload edge, and each edge brings the flop ahead of it.

Change ``scan_in`` and ``scan_en`` within 1 ns after the clock arrives at the
registers (about 0.45 ns after the edge at ``clk`` at the slow corner) and hold
them until the next edge has arrived there. ``scan_out`` is valid from 1 ns
before the next arrival until that arrival, so strobe it at the next rising
edge of ``clk``. A flush test (a pattern shifted through with ``scan_en`` held
at 1) sees each bit at ``scan_out[c]`` *N* cycles after it was applied,
inverted where the chain map says so. The sign-off times the shift only. The
capture cycle with ``test_mode`` at 1 is not a sign-off mode, and it uses the
functional paths, which are timed at the core clock, at a fifth of its rate.

Memory BIST
~~~~~~~~~~~

The MBIST controller runs March C- over all 32 register files at once, through
the register port. You need ``clk`` at the core clock and ``reg_clk`` running,
``test_mode`` and ``scan_en`` at 0, and both resets released. The lanes may
carry traffic, but their outputs are not valid during the march, and the
slices restart from cleared contexts, searchers and pending seeds after it.
The configuration registers keep their values.

The registers used are these, from *Chetwynd-CRB interface*, section *Global
page*. Each resets to 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields used
   * - ``0x000``
     - ``ID``
     - RO
     - reads 0x4352_0110 in revision 1 and 0x4352_0210 in revision 2
       (FFT_POINTS = 16)
   * - ``0x002``
     - ``STATUS``
     - RO
     - ``[0]`` initialized, ``[1]`` MBIST busy, ``[2]`` MBIST done, ``[3]``
       all macros passed the last march
   * - ``0x003``
     - ``MBIST_CTRL``
     - WO
     - ``[0]`` write 1 to start a march. Ignored while a march is busy.
       Always reads 0.
   * - ``0x004``
     - ``MBIST_FAIL``
     - RO
     - bit 4 *k* + *m* is 1 if macro *m* of slice *k* failed the last march
   * - ``0x005``
     - ``MBIST_CYCLES``
     - RO
     - ``[15:0]`` cycles of ``clk`` from the start to done, saturating at
       0xFFFF

.. list-table::
   :header-rows: 1

   * - *m*
     - macro
     - type
   * - 0
     - ``u_ctx_nco``
     - fakeregfile_32x46
   * - 1
     - ``u_ctx_track``
     - fakeregfile_32x46
   * - 2
     - ``u_sym_mem``
     - fakeregfile_128x64
   * - 3
     - ``u_bin_mem``
     - fakeregfile_128x64

Run the march as follows. Each step is one access of the handshake below.

1. Read ``ID`` (``0x000``) and expect 0x4352_0110, or 0x4352_0210 on a
   revision 2 part. The read is acknowledged only once the core has
   initialized.
2. Read ``STATUS`` (``0x002``) and expect bit 0 set and bit 1 clear (0x0000_0001
   after reset).
3. Write 0x0000_0001 to ``MBIST_CTRL`` (``0x003``).
4. Read ``STATUS`` until bit 2 (done) is 1 and bit 1 (busy) is 0. It reads
   0x0000_0003 while the march runs and 0x0000_000D when it has passed. Poll
   ``STATUS``, not ``MBIST_CTRL``, which always reads 0. The march takes about
   1.4 us, or about 20 polls of 7 ``reg_clk`` cycles each.
5. Read ``MBIST_FAIL`` (``0x004``) and expect 0x0000_0000. A set bit names the
   failing macro. A stuck bit in ``u_slice_3.u_bin_mem``, for example, reads
   0x0000_8000, and ``STATUS`` then reads 0x0000_0005.
6. Read ``MBIST_CYCLES`` (``0x005``). The march itself is fixed at 1,280
   operations, 16 cycles to drain the last reads and 48 cycles to leave, and
   the count adds the time that the slices take to finish their work in flight
   and hand over their macros. With idle lanes and the searchers off, the RTL
   gives 1,359 cycles. The testbench's march run, which starts the march under
   traffic with one slice searching, reads 1,367. Accept any value from 1,359
   to the specification's bound of 5,000.

``MBIST_FAIL`` keeps the result of the previous march until the next one
ends, so read it only after ``STATUS`` shows done. A core reset clears
``MBIST_FAIL``, ``MBIST_CYCLES`` and the done and pass bits of ``STATUS``.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

Every access is one four-phase handshake on ``reg_clk``. The port drives and
samples the pins on the rising edge of ``reg_clk``, with the budgets of
`Timing at the boundary`_.

1. Drive ``reg_write`` (1 for a write), ``reg_addr`` and, for a write,
   ``reg_wdata``, and raise ``reg_req``. Hold all four until step 3.
2. Wait until ``reg_ack`` is 1. For a global-page or Doppler-aid access it
   rises on the third ``reg_clk`` edge after the edge that first samples
   ``reg_req`` high. A slice-page access can take one edge more. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is 1.
3. Lower ``reg_req``. The address and data may change from here on.
4. Wait until ``reg_ack`` is 0. It falls at the first ``reg_clk`` edge that
   samples ``reg_req`` low. The next access may start in the next cycle.

A global-page access takes about 7 ``reg_clk`` cycles in all. ``reg_ack``
never rises while either reset is asserted or the core is initializing, so a
tester should wait well beyond that (the testbench gives up after 3,000
``reg_clk`` cycles) before it reports a hung port.

Revisions and spare cells
-------------------------

The revision field of ``ID`` (bits 15:8) tells you which metal revision a part
carries. Read it before you rely on a behaviour that differs between
revisions.

.. list-table::
   :header-rows: 1

   * - revision
     - releases
     - ``ID`` reads
     - reseed count of ``SEARCH_STATUS``
   * - 1
     - up to 1.4
     - 0x4352_0110
     - wraps to 0 after 0xFFFF
   * - 2
     - 1.5 and 1.6
     - 0x4352_0210
     - saturates at 0xFFFF

Revision 2 comes in two speed grades, built from the same RTL with the same
ports, function and ``ID`` in every cycle. The 1.1 GHz grade has base layers
of its own at both levels, closed at a core clock of 0.908 ns, and an outline
of 110,723.7 um² at the top. The 1.0 GHz part has release 1.5's slice (release
1.4's base layers with a metal change) in a top that was laid out again at
1.0 ns for the register port's reset mend. Its outline is release 1.5's
(109,592.6 um²), and its pins keep their edges and layers but lie up to 2.2 um
from their places in release 1.5. Release 1.5 itself is the 1.0 GHz part
before the mend. Use one part's GDS, netlists, parasitics, abstracts and timing
views together, and do not mix views of two parts or releases, because their
outlines, pins, netlists, parasitics and timing differ.

From release 1.4 every level carries groups of spare cells for later metal
changes, and the top carries the sixteen tie cells of the revision field beside
its register core. The spare cells do nothing in the part. Their inputs are
tied low, their outputs are open, and the spare flops are on no scan chain, so
the chain lengths and the test procedures of this guide do not change. The
spare flops are clocked, and each level's power is reported with and without
the spares. Utilization counts the spares, so the slice and the top may grow
within their outline goals of 10,650 um² and 109,700 um². The dimensions and
pin positions given in this guide are those of release 1.3. Take those of
release 1.4 and later from the abstract that is handed off with the layout.

Hand-off views
--------------

``make views`` writes the views of the 1.1 GHz grade into ``build/views/``,
and ``make part-1000-views`` those of the 1.0 GHz part into
``build/part_1000/views/``, each with one folder for each level and a
``README.txt`` that lists every file with its size and marks the estimates.
The views of release 1.5 come from ``make views-eco`` at that release's
commit.

.. list-table::
   :header-rows: 1

   * - view
     - ``crb_slice/``
     - ``crb_top/``
     - estimate
   * - layout (GDS)
     - ``crb_slice.gds``
     - ``crb_top.gds``, with the eight slices merged
     - yes
   * - abstract (LEF)
     - ``crb_slice.lef``
     - ``crb_top.lef``
     - yes
   * - timing (Liberty)
     - ``crb_slice_{slow,typical,fast}.lib``
     - ``crb_top_{slow,typical,fast}.lib``
     - yes
   * - netlist
     - ``crb_slice.v``
     - ``crb_top.v``, which instantiates the slices
     - no
   * - parasitics (SPEF)
     - ``crb_slice_{slow,typical,fast}.spef``
     - ``crb_top_{slow,typical,fast}.spef``
     - no
   * - constraints (SDC)
     - ``crb_slice.{func,mbist,shift}.sdc``
     - ``crb_top.{func,mbist,shift}.sdc``
     - no

The GDS files are routed and filled, and the netlists are the routed ones, with
the scan chains. The kit has one set of extraction rules, so each level is
extracted once and the three SPEF files of a level hold the same parasitics,
as their header says. Each SDC is the project's constraints of one mode with
every value resolved against the routed design and the libraries of all three
corners, so it sources no other file. Its port delays count from the register
whose clock arrival lies nearest the mean at every corner. The top's Liberty
views are timed in the functional mode without port drivers, each with the
slice view of its corner.

Every view that rests on the register files' abstract, typical-only model is
an estimate. The typical model stands in at the slow and fast corners too, so
each Liberty view and abstract says so in a comment. In both GDS files every
register file is an empty cell of its own name (``fakeregfile_32x46``,
``fakeregfile_128x64``, four in each slice, 32 at the top), so you merge its
layout from the memory's own GDS. The routed wires end on the pins of the
register files' abstracts, and the slice grid's vias onto their M4 supply
rails have M4 pads 0.072 um tall, legal with or without the rails under them. Timing and power that you compute from the netlist, SPEF and SDC pass
through the same model and are estimates as well.
