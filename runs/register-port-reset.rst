Core reset at the register port
===============================

A core reset cleared the register port's acknowledge synchronizer at once.
Its fall reached the load enables of ``reg_rdata`` and of the held access and
the next state of ``cross_req`` and ``ack_held``, none of which that reset
clears. When ``rst_n`` fell close to a ``reg_clk`` edge these flops could take
different values at that edge: a read acknowledged with a word mixed from two
accesses, or the next access lost, or posted with an address and data mixed
from two accesses. The core side's request synchronizer, cleared by the same
reset, fed the held access registers of the core in the same way. A
zero-delay simulation cannot show either race, because every flop samples the
same value.

Fix
---

8151c11 brings the core reset into the ``reg_clk`` domain. The reset clears
only a catch flop (``u_reg_port.core_running``), which needs no running
``reg_clk`` and so also catches a pulse of 8 core cycles. A plain two-flop
synchronizer (``u_core_sync``) reads it, and the port ignores the synchronized
acknowledge while its output shows the core in reset, for the start of an
access and for its finish alike. Every port flop therefore sees the reset at
the same edge. The request and acknowledge synchronizers have no reset. The
price is a lag: ``reg_ack`` can still rise at the first two ``reg_clk`` edges
after ``rst_n`` falls (three if it falls at an edge), with the read data of an
access that the core acknowledged before the reset, also when a short reset
has been released by then. *Chetwynd-CRB interface*, section *Resets*, now
says so.

The other asynchronous clears were read for the same pattern. The two reset
synchronizers clear only their own stages. The core reset synchronizer's output
also reaches the reset tree's first register (``u_reset_tree.centre_rst_n``),
the only flop that samples it, which takes it as a reset value and passes it on
one edge later, so nothing downstream sees it mid-cycle. The register port
reset's output reaches only ``reg_ack``, which is a gate, and the next state of
``cross_req`` and ``ack_held``, which it clears.

Checks
------

The top's crossing entry for the core reset had no destinations. It now names
the catch flop as the only one. Runs of the crossing check alone
(``signoff run signoff/crb_top_1100mhz.toml --only crossings``):

.. list-table::
   :header-rows: 1

   * - layout
     - result
   * - the RTL before the fix (9384ccf with only the narrowed entry), routed
     - ``FAIL crossings 10 of 13 items passed``: ``u_core_reset_sync.stage2
       (core_clk) to u_reg_port.u_ack_sync.stage2 (reg_clk)`` unlisted in
       ``func`` and ``mbist``, and the entry matches nothing
   * - the fixed RTL, routed
     - ``PASS crossings 13 of 13 items passed``

The synchronizers without a reset are scan flops now, so five top scan
segments of the register port feed a slice's scan input through a lockup latch,
where two did before. The scan-only crossing entry lists the five latches.

The testbench's ``resets`` run takes the sweeps of ``reset_phase`` after its
own checks (the sign-off takes at most 12 bench runs). They put the fall of
``rst_n`` at every phase of ``reg_clk`` in 0.25 ns steps around a read's
acknowledge (200 reads, pulses of 8, 11 and 40 core cycles) and around the
start of the next access (200 writes). On the fixed RTL in the simulator, at
0.908 ns and at 1.0 ns:

::

   reset_phase: reads, rst_n of 8 cycles from 5 to 45 ns after reg_req: 39 acknowledged before the reset, 81 acknowledged in the first reg_clk edges of the reset, 40 carried out after initialization, 0 acknowledged under the reset or before initialization
   reset_phase: reads, rst_n of 11 and 40 cycles from 5 to 45 ns after reg_req: 9 acknowledged before the reset, 21 acknowledged in the first reg_clk edges of the reset, 10 carried out after initialization, 0 acknowledged under the reset or before initialization
   reset_phase: writes raised after an acknowledge, rst_n of 8 cycles from 0 to 50 ns after it: 0 acknowledged before the reset, 40 acknowledged in the first reg_clk edges of the reset, 160 carried out after initialization, 0 acknowledged under the reset or before initialization

The sweeps fail on a copy of the fixed RTL whose finish ignores the core reset
(``assign ack_seen = ack_sync;``): 36 errors at 0.908 ns, 48 at 1.0 ns, first
``reg_ack rose 15.0 ns after rst_n release, before initialization``. They pass
on the RTL before the fix, whose race needs gate delays. The test mode part of
``resets`` adds 33 back-to-back accesses from a host on ``clk``. They fail on a
copy whose port starts an access without waiting for the synchronized
acknowledge to fall (``back-to-back access 2 in test mode, a read of 0x000,
gives 0x00000000``), which every run at ``reg_clk`` speed passes, because the
core drops its acknowledge long before such a host can raise the next request.

Against revision 2's RTL (1a6b28f) the fixed RTL gave equal port traces in 15
of the 16 sameness runs. The ``resets`` run differed first at ``reg_ack`` in
``reg_clk`` cycle 13787 (12,518.142 ns), where the held testbench's old
initialization check also failed on the fixed side. The comparison now takes
8151c11 as its reference, and passed 16 of 16 runs on the fixed RTL.

Layout
------

The slice's RTL and layout did not change (final DEF MD5 490f1a88 as in
release 1.6). The top was laid out again from its sources with the same flow.
Development sign-off of the routed top (``--only timing,layout``) against
release 1.6:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - fixed RTL
   * - setup slack, slow corner
     - +22.6 ps
     - +37.8 ps
   * - hold slack, fast corner
     - +13.6 ps
     - +13.2 ps
   * - clock slew
     - 47.1 ps
     - 42.4 ps
   * - cell area
     - 2,752.3 um²
     - 2,754.1 um²
   * - top flops in scan chains
     - 3,233
     - 3,236
   * - top hold buffers
     - 1,962
     - 2,203

The three more flops are the catch flop and ``u_core_sync``. The hold buffers
went up by 241. By endpoint class (``make hold-buffers``; release 1.6 from a
rebuild of 9384ccf, whose top DEF is release 1.6's, 920405ab):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.6
     - fixed RTL
   * - scan links
     - 522
     - 617
   * - top lane input registers
     - 1,070
     - 1,090
   * - register port endpoints
     - 17
     - 204
   * - all
     - 1,962
     - 2,203

The register port's endpoints (``reg_rdata``, ``cross_addr`` and
``cross_wdata``, about five buffers each) and the scan links, which now change
clock at five register port segments instead of two, take most of the rise.
Why those data endpoints need the buffers now was not analysed. The count is
still a miss against the target of 1,100.

The 1.0 GHz part
----------------

The 1.0 GHz part (release 1.5) shares this RTL. A metal-only change of its top
cannot make the fix. The fix needs five flops on ``reg_clk`` (the catch flop and
two synchronizers of two flops), and the release 1.5 top, rebuilt at b141605
(``make eco-crb_top``), has two that the fix frees (``u_ack_sync``'s stages)
and none spare: all 37 spare flops hang on leaves of the core clock's tree,
and moving a sink between clock trees is no metal-only change. The part's top
was therefore laid out again at 1.0 ns on release 1.5's slice
(runs/part-1000.rst). The ECO flow of release 1.5 (``eco/``) stays in the tree
for a later metal change and runs at that release's commit (bae5669, or
b141605 with its cone proof).

Clock slew of a spare flop
--------------------------

The release run of bcca272 (runs/release-1.7.rst) failed the project's clock
report of the top at one of its 3,964 clock pins: ``spare_g02_dff_0/CLK`` at
60.0 ps at the slow corner, against 60 ps. The sign-off's clocks check passed
with 42.4 ps. The group stands at the die's west edge, and its flop hangs on
the nearest leaf, whose nearest register is 44 um away. Two layouts tried a
repeater midway for each spare flop farther from its leaf buffer than a
distance, with the top rebuilt from its clock tree:

.. list-table::
   :header-rows: 1

   * - distance
     - repeaters
     - worst clock pin (slow)
     - slack
   * - 30 um
     - 4
     - 55.7 ps
     - setup -31.3 ps in func (``scan_in[5]`` to ``u_reg_port.reg_rdata[6]/SI``),
       hold -1.2 ps in shift (``reg_wdata[21]`` to ``u_reg_port.cross_wdata[21]``)
   * - 40 um
     - 3
     - 48.5 ps
     - setup -7.7 ps and hold -2.6 ps on the same kinds of path

Both mended the slew and lost the register port's port paths, so neither was
kept. A clock driver ECO on the routed top, which upsizes the leaf buffer and
changes no other cell, mends it with the slack kept (runs/clock-eco.rst).

