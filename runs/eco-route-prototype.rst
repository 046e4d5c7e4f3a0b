ECO route prototype
===================

Release 1.5 is to be a metal-only ECO on the frozen base of release 1.4. The layout mechanics were
tried on copies of the release 1.3 slice and top, with small edits of their own, before the real
edits exist. Both levels reached their final database, DEF, netlist, parasitics and GDS with no
cell changed, no other net's wiring changed and no rule violation.

Method
------

You run the ECO of a level with ``make eco-crb_slice`` or ``make eco-crb_top``. The outputs go to
``build/eco/LEVEL/``. The chain starts again when the content of the base files, the digest or the
edit changes, and a step runs again when one of its scripts changes.

1. The base DEF must have the committed placement digest (``eco/LEVEL.placement``, written once
   from the frozen base by ``make eco-digest-LEVEL``). A rebuilt base that differs stops the ECO
   here, with the first differing components.
2. ``eco/eco_stage.tcl`` reads the base ``6_final.odb`` and sources the level's edit
   (``eco/LEVEL_edit.tcl``). The nets whose pins changed are the ECO nets. A clock or supply net
   among them, or any added, removed, resized or moved cell, stops the stage. Their wires are
   destroyed, and the patched DEF, the list of ECO nets and the list of dont_touch cells and nets
   are written.
3. ``eco/eco_route.tcl`` reads the patched DEF in a scratch session, turns every other net into a
   special net whose special wires are its own shapes, and routes the ECO nets globally and in
   detail on 4 threads.
4. ``scripts/eco_splice.py`` puts the ECO nets' routing from the scratch DEF into the patched DEF.
   ``scripts/wiring_check.py`` then compares every other net with the base DEF, statement by
   statement, and every section but the components. The digest checks the components.
5. ``eco/eco_database.tcl`` builds ``6_1_fill.odb`` from the spliced DEF in a new flow variant
   (``eco``) and sets dont_touch again. The flow's own ``do-6_report do-gds`` then writes the final
   files. The final DEF goes through the wiring check and the digest again, the GDS through
   ``scripts/gds_vias.py`` (every via of the DEF's nets placed in the GDS, by name and count), and
   the router's rule check must find no more violations in it than in the base.

An edit script is sourced with the base database loaded and makes its connections with odb calls.
The DEF does not carry dont_touch, so the stage lists those flags and the database step restores
them. An edit that reconnects a dont_touch cell must clear the flag first, because ODB-0370 refuses
the connection otherwise.

Prototype run
-------------

The base files were copied from the release 1.3 build, and the make variables were pointed at the
copies and at the prototype edits in ``tests/cases``::

    make BUILD=<scratch> ECO_BASE_crb_slice=<copy of the slice's results> \
        ECO_EDIT_crb_slice=tests/cases/eco_edit_slice_ties.tcl ECO_DIGEST_crb_slice=<digest> \
        ECO_BASE_crb_top=<copy of the top's results> \
        ECO_EDIT_crb_top=tests/cases/eco_edit_top_ties.tcl ECO_DIGEST_crb_top=<digest> \
        eco-crb_slice eco-crb_top

The slice edit moved the D pins of three scan flops onto the nets of other tie-low cells, one of
them 51 um away (5 ECO nets, two of which are left with their tie cell alone). The top edit swapped
the tie-high cells of the two reset synchronizers' scan muxes (3 ECO nets). Each step was run as its
own make target on a quiet machine and timed.

.. list-table:: Step times (s)
   :header-rows: 1

   * - step
     - slice
     - top
   * - base digest check
     - 0.7
     - 0.9
   * - edit and patched DEF
     - 0.9
     - 1.1
   * - scratch route (holding 0.8 and 0.5, detailed route 2.9 and 2.4)
     - 4.7
     - 4.1
   * - splice, wiring check and digest
     - 7.0
     - 6.2
   * - database, final report, GDS and final checks
     - 28.1
     - 36.2

The scratch session held 34,169 nets with 633,625 shapes in the slice, and 19,978 nets with 483,560
shapes in the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - detailed route of the ECO nets (DRT-0199)
     - 0 violations
     - 0 violations
   * - wiring check, spliced and final DEF
     - PASS, 34,169 nets unchanged
     - PASS, 19,978 nets unchanged
   * - placement digest, spliced and final DEF
     - PASS, 68,770 components
     - PASS, 93,942 components
   * - GDS vias against the final DEF
     - PASS, 342,192 vias
     - PASS, 296,609 vias
   * - rule check, base and final DEF
     - 0 and 0
     - 0 and 0
   * - dont_touch cells and nets in the final database
     - 8 and 0, as the base
     - 28 and 10, as the base

Once sorted, since the nets are declared in another order, the final netlists differ from release
1.3's only in the moved pins (three D pins of the slice, two A1 pins of the top). The top's GDS
merged the slice's ECO GDS.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``make check-placement-digest-case``
     - a test DEF with a tie cell moved by one site and a fill cell resized
     - FAIL, both components listed
   * - ``make check-eco-wiring-case``
     - the spliced slice DEF, with no ECO net named
     - FAIL, 5 differences
   * - ``make check-gds-vias-case-LEVEL``
     - the base GDS against the ECO's final DEF
     - FAIL, 5 vias (slice) and 2 vias (top) differ in count
   * - ``make eco-crb_slice`` with the test digest
     - the release 1.3 slice against another digest
     - stopped at the base check
   * - the rule check, run by hand
     - the final slice DEF with one M5 wire of an ECO net shifted by 36 nm
     - 14 violations

Holding the other nets
----------------------

The same patched DEFs were also routed in a plain session, with every net left as it was and only
the ECO nets without wires, as ``signoff help closing`` warns against (section "ECOs (seen on
sky130hd)").

.. list-table::
   :header-rows: 1

   * - level
     - plain session
     - other nets held
   * - slice
     - 1 other net changed (clknet_0_clk)
     - none changed
   * - top
     - none changed
     - none changed

In the slice, the router took over three statements of the clock root net near the long ECO net and
wrote them back with TAPER, so that they lost the clock's non-default rule::

    only base:  M5 ( 81228 48080 ) ( * 48108 )
    only plain: M5 TAPER ( 81228 48080 ) ( * 48108 )

The sign-off's frozen check would count that net as rerouted, and it is a clock net.

What failed on the way
----------------------

- The first top edit stopped with ODB-0370, since both scan muxes are dont_touch. The edit now
  clears the flag around its connection, and the stage lists every dont_touch flag for the
  database step.
- A GDS streamed by the flow's step from a copy of the final slice DEF in another folder ended
  with exit 0 and warnings only ("Invalid via name: VIA23"), and held none of the signal vias
  (VIA12, VIA23, VIA34, VIA45 and VIA56 at 0). The via check failed it. The ECO therefore streams
  only from its own results folder.
- The first run of the via check's bad case failed on a missing base GDS, not on the counts. The
  target now needs the base GDS as a prerequisite.

Not checked
-----------

- The sign-off's frozen check (nets_rerouted) was not run: no configuration has a frozen section
  yet. Its start must be the base DEF, and its figure is to be compared with ``eco_nets.txt``. The
  two slice nets left with a tie cell alone lose their wires, and will probably count as rerouted.
- In the scratch session the held clock nets are special, so their non-default spacing is not
  known to the router. The rule check passes, but an ECO wire may run beside a clock net at the
  default spacing.
- The final report warns ODB-0378 (no global connections) on the database rebuilt from the DEF.
  The supply connections come from the DEF's special nets, and the grid analysis ran as in the
  base.
- No sign-off run, LVS or timing comparison was made on the ECO layouts, and release 1.4, the real
  base, was not built yet. The digests ``eco/crb_slice.placement`` and ``eco/crb_top.placement``
  do not exist until it is frozen, so ``make eco-LEVEL`` stops at its first step until then.
