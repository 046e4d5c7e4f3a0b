Top DRC
=======

The whole top run on the layout of 9725bfe found 4,248 markers in four rules
that stock blocks do not break. Each class was traced in the merged GDS and the
DEF, and fixed in the scripts that drew it.

Grid via stacks (M6.W.2, M7.W.2)
--------------------------------

::

    M6.W.2  263 markers, the first at (262.01, 112.32)
    M7.W.2  189 markers, the first at (258.07, 8.16)

In the spine, the M5 to M8 stacks had ten rows of cuts under each 0.8 um M8
strap, which left M6 pads 0.756 um tall (VIA56_10_1_78_78). Over the slices,
each join from a 1.6 um M9 strap down to a slice's M6 strap left M7 pads 1.31
to 1.39 um wide. M6 and M7 may be 0.64 um wide at most. Rebuilding the grid on
the old layout gave 562 such M6 pads and 1,296 M7 pads.

The spine stacks now take at most eight rows (M6 pads 0.600 um), and the slice
joins at most two columns of the wide V6 cuts (M7 pads 0.628 um). With the
1.6 um M9 straps kept and only the joins narrowed, the top's static IR drop
read 3.04% on VDD and 3.14% on VSS, over the 2.2% budget. Each M9 pair was
therefore split into a group of six 0.64 um straps, three of each net, which
gives every slice strap three joins per net. On the old layout with only its
grid redrawn, IR drop read 1.61% (VDD) and 1.66% (VSS), against 1.85% and
1.81% before.

The groups stand a tenth of the column pitch apart, one centred over each
slice, placed from the floorplan (28 to 54 nm from the slice centres).

Slice via pads on the register files (M4.W.3, M4.S.2)
-----------------------------------------------------

::

    M4.W.3  3,772 markers, the first at (234.65, 124.86)
    M4.S.2     24 markers along y = 212.71

All 3,772 M4.W.3 markers lay inside the slices, on the register files
(``u_sym_mem`` 1,617, ``u_bin_mem`` 1,158, ``u_ctx_track`` 507, ``u_ctx_nco``
490). Each was an M4 pad of the slice's own M4 to M5 vias onto a register
file's supply rail, 0.096 um tall, which the rule forbids for a lone shape
(an even multiple of the 24 nm minimum width). In the slice's own run the
sign-off draws the register files from their abstracts, the pads merge with
the 0.096 um rails, and nothing fires. At the top the register files were
empty cells in the slice GDS, so the pads stood alone. The slice GDS now
carries each register file drawn from the pins of its abstract
(``scripts/register_file_gds.py``).

The 24 M4.S.2 markers were pads cut short where the last M5 strap over a
register file met the rails' east end, 24 nm from the router's wire into a
signal pin. The register files' M5 straps now start 0.38 um in, which leaves
every pad at least 100 nm from a pin edge and costs 3.3% of those V4 cuts.

Three stand-ins were tried:

.. list-table::
   :header-rows: 1

   * - stand-in
     - result
   * - every pin of the abstract
     - top deck (run top-drc, 226 of 1,128 windows): M4.W.3, M6.W.2 and
       M7.W.2 gone; 260 M4.S.2 markers, the first at (366.80, 223.97), where
       the abstract itself puts a signal pin 24 nm from the end of a rail
   * - the supply rails alone
     - slice LVS: 720 nets open, each at a register-file signal pin that has
       no shape (run signoff-7)
   * - every pin, each rail starting 40 nm from the signal pin beside its end
       (79 rails of the 128x64, none of the 32x46)
     - slice drc and lvs pass (run signoff-8); top deck (run top-whole-9, 226
       of 1,128 windows): 88 M4.AUX.3 (M4 may not bend) and 24 M4.S.2
       markers, all where the router's wires into the 128x64 register files'
       pins meet the drawn pins

M8 and M9 spacing
-----------------

Long M8 and M9 shapes must stand 1 um apart (M8.S.8, M9.S.8). The first
regrouped grid kept 0.5 um between straps (805 M9.S.8 and 98 M8.S.8 markers in
run top-drc). Stock blocks break these rules too, so the sign-off does not
judge them, but the grid's straps now stand 1 um apart.

The router also adds straps of its own where the slices cut the grid short, at
the die's edges, 80 nm to 0.56 um from the grid's. A script that removed them
with their vias and pin shapes left the rows along the edges fed only through
their M1 and M2 rails: the top's IR drop rose to 10.1% on VDD and 10.2% on VSS,
at a clock buffer by the south edge (run top-whole-8). The added straps stay,
and with them a few M8.S.6, M8.S.8 and M9.S.8 markers along the edges, which
the sign-off counts among the rules that stock blocks break.

Register files as black boxes
-----------------------------

The stand-in above was judged as the design's own metal, and its rails were
shortened against the abstract that the router used, so the slice GDS no longer
matched the LEF. It is gone: the slice GDS leaves the register files as empty
cells (``GDS_ALLOW_EMPTY``), and the sign-off's slice run takes them as black
boxes drawn from their abstracts, as in signoff-4. The grid's metal was then
made clean with or without a register file's layout under it:

* The 1,546 M4 to M5 vias on the register files' rails in each slice took their
  M4 pad from the 0.096 um rail, an even multiple of the 24 nm minimum width
  and so illegal for a lone shape (M4.W.3). ``flow/crb_slice/pdn_pads.tcl``
  redraws them after the grid is built with 0.072 um pads, centred on the rail,
  with the same five cuts (24 nm of M4 above and below each cut). The straps'
  0.38 um start is kept.
* The first top run on that GDS (run s11/top_drc, 226 of 1,128 windows) found
  no M4.W.3 and no M4.AUX.3 marker, and 32 M4.S.2 markers.
  ``scripts/drc_markers.py`` (``make drc-markers``) placed all 32 in slice and
  register-file coordinates: 16 pairs 32 nm apart at the east ends of
  ``u_sym_mem``'s VDD rails in slices 1, 2 and 6, each a two-cut grid via where
  the last M5 strap crosses the rail's end (pad ending at x = 9.384 um in the
  slice) and the router's wire into the signal pin (``wdata_in``, ``wmask_in``)
  that the abstract puts 24 nm beyond the rail's end (x = 9.416 um). Both
  shapes are the design's own metal. The same script, given a marker made up
  outside every register file (``tests/cases/drc_markers_outside.txt``), fails
  as it should (``make check-drc-markers-cases``).
* The grid script now removes every via whose M4 pad comes within 40 nm of a
  register file's signal pin on the same track: 12 vias in each slice.
* The second top run on the rebuilt GDS (run s11/top_drc2, the same 226
  windows) found no marker of any rule that stock blocks do not break; it
  failed only on the pending rows that no longer had a marker, which were then
  removed. No row is left, so no marker needs the placement script as a
  stand-in.

The slice's own drc passes on the same GDS (run s11/slice_whole, 36 of 110
windows), with the register files as black boxes.

Windows
-------

The sign-off checks a die of over 36 windows on a fifth of them, drawn by its
seed: 36 of 110 in the slice, 226 of 1,128 at the top. On the final layouts
of this release the deck was also run with other draws, each with its own
output folder, and ``scripts/drc_windows.py`` listed the windows that each draw
covered (``runs/drc-windows/``, generated):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - windows
     - new windows
     - result
   * - slice
     - slice-record-s11 (default draw)
     - 36
     - 36
     - pass
   * - slice
     - ``--seed 1`` (s11/slice_drc_seed1)
     - 36
     - 22
     - pass
   * - slice
     - ``--seed 2``
     - 36
     - 13
     - pass
   * - slice
     - ``--seed 3``
     - 36
     - 8
     - pass
   * - slice
     - ``--seed 4``
     - 36
     - 7
     - pass
   * - top
     - top-record-s11 (default draw)
     - 226
     - 226
     - pass
   * - top
     - ``--seed 1`` (s11/top_drc_seed1)
     - 226
     - 123
     - pass

Together the draws covered 86 of the slice's 110 windows and 349 of the top's
1,128. No draw found a marker in a rule that stock blocks do not break. The
deck was not run on every window of either level.

Result
------

On the release 1.0 layout (run top-whole-9), the deck found no marker of
M6.W.2, M7.W.2 or M4.W.3, and 112 markers in two rules at the register files'
drawn stand-in. With the register files as black boxes, their rail vias
redrawn and the vias beside their pins removed, the top's deck finds no
marker in any judged rule in two draws (349 windows), and the slice's in five
(86 windows). Static IR drop at the top is 1.88% on VDD and 1.94% on VSS,
within 2.2%, and 0.78% in the slice, within 0.8% (runs top-record-s11 and
slice-record-s11).

Commands
--------

The runs of the black-box work, from the top of the checkout::

    signoff run signoff/crb_top.toml --only drc -j 6 --out build/s11/top_drc
    make drc-markers DRC_MARKERS=build/s11/top_drc/drc/violations.txt
    make check-drc-markers-cases
    signoff run signoff/crb_top.toml --only drc -j 6 --out build/s11/top_drc2
    signoff run signoff/crb_slice.toml --only drc --seed N -j 3 --out build/s11/slice_drc_seedN   # N = 1 to 4
    signoff run signoff/crb_top.toml --only drc --seed 1 -j 5 --out build/s11/top_drc_seed1
    python3 scripts/drc_windows.py default=build/signoff/crb_slice/drc seed1=build/s11/slice_drc_seed1/drc ...
