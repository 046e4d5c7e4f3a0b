First pass of the top through routing
=====================================

The top was taken from its netlist of synthesis through the scan swap, the
stitch through the slices, the clock trunk and H-tree, routing, fill and the
GDS with the eight slice GDS merged (``make route-top gds-top``), on the routed
slice's abstract and timing views. The whole flow of the top runs in about a
minute, so every fix below was a rebuild from the floorplan. You check the
result with ``make clock-report-top flat-timing chain-map-top shift-top`` and
the sign-off runs.

Flow
----

The flops are swapped for scan flops after the floorplan and stitched by place
into 24 chains after global placement, each through one chain of a slice. The
lockup latch at the end of each chain is moved beside its ``scan_out`` pin, and
each scan output and ``reg_clk`` get a buffer at the pin. The layout reads its
own constraints (``crb_top.flow.sdc``), which leave ``scan_en`` free, and the
flow's hooks swap in the shift mode's constraints once after the tree and once
on the global routes, to repair hold there too. In shift mode the register
port's flops run on the core clock through the test clock mux, and the paths
between the two sides of the crossing are timed.

The clock runs from the west pin along the north half of the spine to its
centre, and from there through two centre buffers, a repeater and a branch on
each side to the four column taps, every hop 56 um. The H-tree nets have twice
the width and spacing. The tree builder builds only below the taps and the
clock mux (``-clk_nets``), with its skew bounded at 15 ps.

Causes and fixes
----------------

* Stand-in slice view. The first tree was built on the views of the placed
  slice, whose clock pin carried every flop of the slice (2.85 pF). The tree
  reached 1.4 ns of latency and 3.66 ns of slew, and the clock report failed
  on it. The routed slice's views (5.5 pF, 170 ps inside) cured it.
* Noise buffers. Repair at global route put 7,113 buffers on nets into and
  over the slices against coupling that no limit asks for. They are switched
  off in the router's own settings (``tools/top_layout.tcl``), and 3 remained.
* Overflow. The first global route overflowed by 376 tracks in the middle of
  the spine, around the Doppler-aid table, whose buses to all eight slices run
  along the spine. The placement density went from 0.55 to 0.45, the layer
  adjustments from 0.25 to 0.15 on M2 and 0.05 above, and the global route is
  run in full once more after its repairs. A few edges over the adjusted
  capacity remain at times, all with free tracks, and detailed routing ends
  with no violation.
* Register port in shift mode. Hung on column 0's tap, the clock mux got a
  tree 261 ps deep, and flat timing in shift mode missed hold by 160 ps from
  ``reg_addr`` and setup by 57 ps to ``reg_rdata``. The mux now has a tap of its
  own on the west branch, the shift mode is repaired for hold in the flow, and
  the register port's budget in shift mode is 45% of the shift clock, as it is
  of ``reg_clk``.
* Scan paths in the functional modes. The lockup latches open on the falling
  edge, and from the far column the path to ``scan_out`` or into a slice's
  scan input missed by up to 278 ps at 1 GHz. Paths into and out of the lockup
  latches get five cycles in ``func`` and ``mbist`` (multicycle, with hold on
  the launching edge).
* Tap skew. With equal cells the west taps came 10 to 16 ps after the east
  ones: the west half's wires carry about a third more capacitance once
  extracted. The trunk now ends right above the centre, the register port's
  tap stands on the trunk's line, and the west half's repeater and branch are
  BUFx12f.
* Chain tracing. Pin swaps and hold buffers between the scan muxes and their
  flops, and a slew buffer on ``test_mode``, hid the chains from the tracer.
  The scan muxes, reset releases and their nets are kept as built, and the
  slices' ``test_mode`` pins get a buffer of their own beside the pin. Hold
  repair in shift mode still puts up to a dozen buffers behind some scan
  inputs, more than the tracer follows, so the chain map and the shift
  simulation read the top as stitched, ahead of its repair. On the final
  netlist the simulation shifts all 24 chains with the lengths that the map
  gives.
* IR drop. The first whole run read 7.7% on VDD and VSS, against the top's
  2.2%. The sign-off draws each slice's whole current (42.6 mW) at its centre,
  and the drop grew with the way from there along the slice's M6 straps to
  the nearest M9 strap. The M9 pairs now stand at a tenth of the column pitch,
  1.6 um wide, one pair centred over each slice: 1.85% and 1.81% in a copy of
  the sign-off's drop analysis. 0.8 um pairs over the centres gave 2.2% and
  3.2%.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top
     - last routed top
   * - global route overflow (tracks)
     - 376
     - 0 to 4, all with free tracks
   * - router violations
     - 0
     - 0
   * - tap skew at SS / TT / FF
     - 11.3 / 9.1 / 7.9 ps
     - 8.4 / 6.2 / 4.7 ps
   * - lane port registers around their mean, SS
     - 16.3 ps
     - 17.2 ps
   * - worst clock pin slew at TT
     - 40.3 ps
     - 47.3 ps
   * - flat setup, func at SS
     - +30.5 ps
     - +31.3 ps
   * - flat hold, worst mode at FF
     - −106.0 ps (shift)
     - +6.1 ps
   * - static IR drop, worst rail
     - 7.7%
     - 1.85% (copy of the sign-off's analysis)
   * - hold buffers
     - n/a
     - 3,491

Lines of the last clock report at the slow corner::

    tap    clock_tap_0/A                         244.8 ps
    tap    clock_tap_3/A                         237.2 ps
    skew   between the four taps                   8.4 ps  limit 10     ok
    spread lane port registers                    17.2 ps  limit 30     ok

Fed a tighter limit (``TAP_SKEW_LIMIT=5``), the same report fails at every
corner, as it did on the stand-in view.

Sign-off
--------

The first whole run (before the IR fix) failed eight checks: ``mutants`` (the
bench's), ``levels`` (the slice's own run fails), ``record`` (no row yet),
``crossings``, ``equiv`` and ``rtl``, ``ir`` and ``drc``. The register port
crossing now has its ``[[crossing]]`` entries. ``equiv`` and ``rtl`` fail only
on the 24 slice scan inputs that the stitch rewires, which ``[[inserted]]``
can name at ports alone. ``drc`` found four rules::

    rule/M4.W.3: 3823 markers, inside the slices (234.65, 124.86)
    rule/M4.S.2: 24 markers, inside the slices (238.52, 212.71)
    rule/M6.W.2: 264 markers, 'Max. vertical width of M6 : 640nm' (262.04, 112.70)
    rule/M7.W.2: 84 markers, 'Max. horizontal width of M7 : 640nm' (268.04, 8.29)

The M6 and M7 markers are the pads of the grid's via stacks, M5 to M8 in the
spine and M6 to M9 over the slices, which are as wide as the 0.8 um M8 and
M9 straps. The M4 markers lie inside the slices' own layout, in windows that
the slice's own run did not sample.

The last layout went through the timing, layout and logic groups (17 checks
pass). Setup slack is +61.7 ps at SS and hold +6.4 ps at FF, the drop is
within the top's share on both rails, and ``electrical`` passes with the
slices' ``test_mode`` buffer beside its pin. ``rtl`` also fails on 192 next
states in ``u_aid_table.pending``, whose bit 0 of each group synthesis leaves
without a partner, while ``equiv`` passes on every register against
synthesis::

    figures: cell_area_um2=2825.3 wire_length_um=3.3567e+05 power_mw=349.26
             setup_slack_ns=0.061692 hold_slack_ns=0.006441

Open
----

The tap skew has little margin at the slow corner, and it moved by up to 5 ps
from one route to the next. The scan chains rest on about 3,500 hold buffers,
1,800 of them for the 50 ps of hold that the lane inputs keep beyond their
budget for flat timing. Flat timing reads the slice's SPEF of its own
extraction, with one set of RC rules for both corners. The grid's via stacks
break the maximum width of M6 and M7, and the 1.6 um M9 straps widen the M7
pads further. DRC was not run again on the last layout.

Whole run on the final layout
-----------------------------

``signoff run signoff/crb_top.toml -j 6`` on the layout of commit 9725bfe,
with the slice views and GDS from its routed build, ended OPEN::

    PASS  mutants      2 of 2 items passed, 2242 s
    OPEN  drc          3 of 7 items passed, 2441 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN crb_top (not signed off): 25 passed; open: equiv, rtl, drc, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS / TT / FF
     - +61.7 / +202.1 / +277.9 ps (func and mbist); shift +959.7 ps
   * - hold WNS, FF / TT / SS
     - +6.4 / +11.9 / +23.6 ps in every mode
   * - clock skew, port skew, clock slew
     - 45.2 ps, 32.3 ps, 21.8 ps
   * - static IR drop
     - 1.85% (limit 2.2%)
   * - power on the workload
     - 349 mW, of which 341 mW in the slices and register files
   * - cells (all levels)
     - 247,681
   * - deck markers
     - 4,248 in four rules (M4.W.3 3,772, M6.W.2 263, M7.W.2 189, M4.S.2 24)

The M6 and M7 markers come from the grid's via stacks, whose pads are as wide
as the M8 and M9 straps; limiting the cut arrays in the grid script is the
next fix and is untried. The M4 markers are not yet traced. Equivalence and
the RTL check fail on the 24 slice scan inputs that the stitch rewires, which
the check's scan entry can name only at top-level ports; the RTL check also
reports the aid table's pending bits, not yet traced.
