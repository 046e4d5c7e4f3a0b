Logic of the release 1.5 metal edits
=====================================

Release 1.5 (revision 2) changes metal only, on the release 1.4 database with its spare groups. In
the slice, ``reseed_count`` must stop at 0xFFFF instead of wrapping. At the top, the ID register's
revision field must read 2. Two scripts make the edits in a loaded database:
``eco/crb_slice_edit.tcl`` and ``eco/crb_top_edit.tcl``. Neither adds, removes, resizes or moves a
cell, and both find every cell and net by its function or its RTL name, so the names that the
layout's repair gave in one run do not matter. Each stops with an ``eco:`` error where something it
looks for is missing or ambiguous.

You run them as follows (``ECO_SLICE_DB`` and ``ECO_TOP_DB`` default to each level's
``6_final.odb``, and every output goes to ``build/eco``):

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-slice ECO_SLICE_DB=...``
     - edits a copy of the slice and writes ``edited.odb``, ``edited.v``, the unedited netlist
       ``edited.base.v`` and the cut of the count logic ``edited.cut``
   * - ``make eco-proof``
     - the three proofs below, after ``eco-slice``
   * - ``make eco-top ECO_TOP_DB=...``
     - edits a copy of the top
   * - ``make check-eco-cases``
     - runs each edit again on its own output, which must fail

The count as synthesized
------------------------

The release 1.3 slice (routed netlist and database of the release build) holds the count in 16
scan flops (SDFHx1, output QN only), so every count bit is at hand as its complement. The next
value of each bit is an AO32 (AO331 for bit 1, AO33 and AO21 for bit 15) that reads two control
nets:

* hold = AND2(enable, run), where ``enable`` is high when no reseed is posted;
* increment = AND2(not enable, run).

Both AND2 gates take one polarity of the same net (an OR3, buffered to one AND2 and inverted to the
other) and the same reset term ``run``. With both controls low the count clears. The carry is a
ripple of 14 OR2 gates over QN0 to QN14, so one existing net already carries the complement of the
carry into bit 15 (``_09047_`` in release 1.3). No net carries the complement of the full count.

Release 1.4 comes from the same synthesis. In the routed slice of the release 1.4 build written at
02:30 UTC (with 20 spare groups of 14 cells) the same structure was found under other buffer names.
There the enable's driver is a NAND2, where release 1.3 has an OR3.

.. list-table::
   :header-rows: 1

   * - role
     - release 1.3 (routed)
     - release 1.4 (routed)
   * - hold and increment gates
     - ``_34691_``, ``_34693_``
     - ``_34691_``, ``_34693_``
   * - enable pins' nets
     - ``net1550``, ``net1248``
     - ``net809``, ``_08991_``
   * - complement of the carry into bit 15
     - ``_09047_``
     - ``_09047_``
   * - complement of bit 15
     - ``_00104_`` (QN of bit 15)
     - ``_00104_``

The patch
---------

The count must hold at 0xFFFF, so both AND2 inputs change: with the increment alone blocked, both
controls would be low and the count would clear. The new hold enable is ``enable | full``, and the
new increment enable is its complement. With the existing carry net this costs two spare cells:

* An OAI22 gives ``eco_reseed_hold = !((not_carry | QN15) & not_enable)``, with A1 on the carry's
  complement, A2 on QN of bit 15, B1 on the increment gate's old enable net and B2 left on its
  group's tie-low net.
* An inverter gives ``eco_reseed_increment`` from ``eco_reseed_hold``.
* The hold gate's enable pin moves to ``eco_reseed_hold`` and the increment gate's to
  ``eco_reseed_increment``.

The script picks the free OAI22 nearest the centre of the two AND2 gates and the nearest pins of
its three input nets, then the free inverter nearest the middle of the OAI22 and the increment
gate. An input net can be tapped at any pin that its wire reaches, the AND2 pin that leaves it
included, because the wire up to that pin stays. A spare is free when all its inputs are on its
group's tie-low net (the flop's clock excepted) and its output is open. The script lifts the
dont-touch of the two spares and of the tie-low net for the edit, and sets it again afterwards on
both spares and both new nets, so that no later repair step resizes or buffers them. Before the
database is written, the edited logic is evaluated from the Liberty functions on 70 count values
for reset, hold and increment.

The edit on a copy of the routed release 1.4 slice, as the script printed it::

   eco: AND gates at (70.31, 15.26) and (71.12, 23.62) um
   eco: using spare_g02_oai22_0 in group g02, 4.89 um from its pins' centre
   eco: using spare_g02_inv_1 in group g02, 8.34 um from its pins' centre
   eco: created nets eco_reseed_hold and eco_reseed_increment
   eco:   spare_g02_oai22_0/A1: spare_g02_tie_low -> _09047_
   eco:   spare_g02_oai22_0/A2: spare_g02_tie_low -> _00104_
   eco:   spare_g02_oai22_0/B1: spare_g02_tie_low -> _08991_
   eco:   spare_g02_oai22_0/Y: open -> eco_reseed_hold
   eco:   spare_g02_inv_1/A: spare_g02_tie_low -> eco_reseed_hold
   eco:   spare_g02_inv_1/Y: open -> eco_reseed_increment
   eco:   _34691_/A: net809 -> eco_reseed_hold
   eco:   _34693_/A: _08991_ -> eco_reseed_increment
   eco: edited count logic checked on 70 counts: saturates at 0xffff
   eco: eco_reseed_hold spans 5.80 um (half perimeter)
   eco: eco_reseed_increment spans 14.98 um (half perimeter)
   eco: spare_g02_oai22_0/A1 taps _09047_ 4.75 um away
   eco: spare_g02_oai22_0/A2 taps _00104_ 5.40 um away
   eco: spare_g02_oai22_0/B1 taps _08991_ 13.28 um away

Group g02 stands beside the searcher's position state. The edit adds about 44 um of wire by these
estimates, most of it to the increment gate, which the routed layout placed 8.4 um above the hold
gate. In the placed database of the same build (``3_5_place_dp.odb``, 02:29 UTC) the two gates
stand side by side, and the same two cells add about 17 um.

The revision field
------------------

Each revision bit has a TIEHI and a TIELO under ``u_revision``, and only one of them drives a net
with loads. The top script reads the field from whichever cell drives, expects it to differ from 2,
and for each changed bit hands the loaded net to the other cell of the pair. The output that the
net leaves becomes open, and the net that the open cell had alone is removed. It then reads the
field again. On a copy of the routed top of the release 1.4 build written at 02:37 UTC (one of
02:10 UTC gave the same lines)::

   eco: revision field reads 1, to become 2
   eco:   removed the empty net _14469_
   eco: ID bit 8 (revision bit 0) net _10315_: u_revision.g_bit\[0\].g_one.u_high -> u_revision.g_bit\[0\].g_one.u_low, 2 loads
   eco:   removed the empty net _14463_
   eco: ID bit 9 (revision bit 1) net _10367_: u_revision.g_bit\[1\].g_zero.u_low -> u_revision.g_bit\[1\].g_zero.u_high, 1 loads
   eco: revision field now reads 2, 2 bits changed

The edit needs all 16 cells in the base, and in that database they are dont-touch. Note that the
tie fanout repair of the floorplan step replaces tie cells that are not. Run by hand on a database
linked from the top's synthesized netlist without dont-touch, it replaced all 16 with new tie cells
beside their loads, and the script would then stop on the missing pairs.

Proof
-----

``make eco-proof`` runs three checks. The saturating RTL is the slice RTL with
``eco/reseed_saturation.diff`` applied (the increment is blocked at 0xFFFF), and its synthesis
gives the equivalence tool its hints.

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - must
     - release 1.3 copy
     - release 1.4, routed and placed
   * - count cone against ``eco/count_reference.v`` (Yosys SAT)
     - edited
     - pass
     - pass, 66 cells
     - pass, 66 cells
   * - count cone against ``eco/count_reference.v`` (Yosys SAT)
     - unedited
     - fail on a model
     - fails, 63 cells
     - fails, 63 cells
   * - whole slice against the saturating RTL (equivalence tool, reset mode)
     - edited
     - pass
     - equivalent, 25 s
     - equivalent, under 35 s each

The cone check (``eco/count_proof.sh``) cuts the netlist at the count flops' outputs, the two
enable pins' nets and the reset term, as the edit script wrote them in ``edited.cut``
(``eco/count_cone.py`` stops with an error where the cone reaches any other register or port). It
then proves the cone equal to the reference for all 2^18 inputs. The unedited cone fails on the
wrap, as the solver printed it::

   count_proof:     \in_count             65535      ffff    1111111111111111
   count_proof:     \in_enable                1         1                   1
   count_proof:     \in_run                   1         1                   1
   count_proof: fail, expected fail

The whole-slice check covers what the cut assumes (that the enable pins carry one net in two
polarities and that the reset term clears), because it compares the edited netlist with the RTL
from the reset.

The whole-slice check cannot show the unedited netlist's fault, because from reset the difference
needs 65,536 reseeds. On the release 1.3 netlists it ended with no answer (exit 2) rather than a
difference: after 816 s in reset mode with the hints of the saturating RTL (the copy with test
groups), after 830 s with the hints of the release 1.3 synthesis (the release netlist), and after
358 s in the mode where the golden may power up in any state. With registers paired by name, 7,663
registers had no partner, so that mode could not be used. The cone check therefore carries the
failing case.

The hints matter for the passing case too. With those of the release 1.3 synthesis, the edited
netlist ended with no answer after 13 min, and with those of the saturating RTL it was equivalent
in 25 s (33 s in the power-up mode). The unedited release 1.3 netlist against the unchanged RTL was
equivalent in 18 s, as a check of the set-up.

Test bases and failing cases
----------------------------

The release 1.3 database has no spare cells, so the scripts were first run on a copy of its routed
database with four groups (g05, g06, g09 and g17) placed by a throwaway script near the count's
flops. In g17 the OAI22 and one inverter were joined to each other, so that they count as used. The
edit took g05, 8.0 um from its pins' centre. The release 1.4 bases are copies of the slice's
``6_final.odb`` (02:30 UTC) and ``3_5_place_dp.odb`` (02:29 UTC) of the release 1.4 build, and of
the top's ``6_final.odb`` (02:37 UTC). Earlier slice databases of the same build (02:03 UTC) gave
the same cells. ``make eco-proof check-eco-cases`` took 31 s to 46 s on each slice base.

Each script was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - release 1.3 database, no spares
     - ``eco: the database has no spare cells``
   * - the slice edit's own output (``make check-eco-cases``)
     - ``eco: net eco_reseed_hold exists: the edit was made before``
   * - the top edit's own output (``make check-eco-cases``)
     - ``eco: the revision field already reads 2``
   * - a test group whose OAI22 and one inverter are in use
     - not picked: the edit took group g05
   * - the unedited netlist in the cone check
     - fails on the model above

Timing
------

The router's timer read the count's D pins at the slow corner with placement parasitics, with no
derate. This reading is not the sign-off's:

.. list-table::
   :header-rows: 1

   * - base
     - clocks
     - worst count setup slack before (ps)
     - after (ps)
   * - release 1.3 copy, routed, test groups
     - propagated
     - 144.7
     - 96.9
   * - release 1.4 (02:03 UTC), placed
     - ideal
     - 127.2
     - 72.9
   * - release 1.4 (02:03 UTC), routed
     - propagated
     - 186.2
     - 133.1
   * - release 1.4 (02:30 UTC), routed
     - propagated
     - 145.3
     - 49.0

The worst path is the reseed enable, which now runs through the OAI22 (57.5 ps on the 02:30
layout) and the inverter (35.7 ps, into the 15 um wire) to the increment gate. The worst hold slack
at the count's D pins stayed 79.2 ps there, since no short path runs through the edit.

Open points
-----------

* The edit was not routed, and neither level's edited layout went through the sign-off. The timing
  above is an estimate without derate, and 49 ps at the count on the release 1.4 layout is a thin
  margin. If the sign-off finds it short, a spare AOI22 beside the increment gate can give the
  increment enable directly (``!(enable | carry & count15)``, from the enable and the existing
  true-polarity carry and bit 15 nets, ``_09052_`` and ``_09051_`` in release 1.4), which takes the
  inverter and the long wire out of the path.
  That form is not scripted.
* The router must reroute every net whose pins moved (the enable nets, the tapped nets, the tie-low
  nets and the two revision nets).
* No equivalence check was run on the edited top. Its check is the script's own reading of the
  field before and after.
* ``rtl/`` still holds the wrapping count and revision 1. The saturating RTL exists only as
  ``eco/reseed_saturation.diff``, applied in the build.
* Where no net of the count logic carries the complement of the carry into bit 15 (or of the full
  count), the script stops. Building the 16-input AND from spare NAND2 and NOR2 cells is not
  scripted.
* The script identifies the control and carry nets by evaluating 70 count values. The proofs, not
  this evaluation, show that the edit is right.
