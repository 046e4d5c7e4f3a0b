Release 1.5
===========

Release 1.5 is revision 2 of Chetwynd-CRB, built from commit bae5669. It is
release 1.4's base layers with a metal change: every cell of both levels, fill included, stands
where release 1.4 put it, and only the change's own nets were routed again. Both levels of revision 2 end
with SIGNOFF PASS under the release bars. The release run's own checks all passed but one: the
edit's cone proof (``make eco-proof``) could not start in the clean build, because its make target
named the routed slice database without the rule that makes it. cd95171 adds that rule, and the
proof then passed in the same clone on the release run's build. No release run of cd95171 was made.

The change
----------

The change request is in *Chetwynd-CRB specification*, section *Revisions*, and in *Chetwynd-CRB
interface*:

* The reseed count of ``SEARCH_STATUS`` (bits 31:16) saturates at 0xFFFF, like ``MBIST_CYCLES``,
  where revision 1 wraps to 0. This changes the slice, and so all eight copies.
* ``ID`` reads revision 2.

The RTL and bench changes are ``eco/revision2.patch``, which make applies to a copy of the frozen
sources in ``build/eco/src``. The frozen ``rtl/``, bench and flow scripts are those of release 1.4.

Proof of the saturation
-----------------------

Reaching 0xFFFF takes over a million cycles, so no bench run shows the saturation. ``make
reseed-proof`` proves on ``crb_searcher`` of the patched copy, with ``reseed_post`` left free, that
the count holds at 0xFFFF, that reset clears it from any value and that below 0xFFFF each reseed
adds exactly one (SymbiYosys, k-induction, runs/reseed-proof.rst). ``make
check-reseed-proof-case`` runs the same proof on the frozen searcher and sees it fail at the top of
the count.

The metal edit
--------------

Synthesis built each bit of the count from two control nets, hold and increment, which AND2 gates
make from the enable in both polarities, and a chain of OR2 gates already gives the complement of
the carry into bit 15 (runs/eco-logic.rst). ``eco/crb_slice_edit.tcl`` finds these by query and
uses two spare cells of group ``g02``, the nearest to the count:

* ``spare_g02_oai22_0`` drives ``eco_reseed_hold`` = NOT((carry complement OR bit 15's QN) AND
  enable), its B2 input left on the group's tie-low net;
* ``spare_g02_inv_1`` drives ``eco_reseed_increment`` from it;
* the hold gate's and the increment gate's enable pins move to these two nets.

``eco/crb_top_edit.tcl`` swaps the outputs of the two revision pairs of ID bits 8 and 9, so that
each bit's net takes the other tie cell of its pair and the former driver takes the open cell's
net. No base net is removed.

``eco/eco_stage.tcl`` applies an edit to the base database, refuses one that adds, removes, resizes
or moves a cell, and takes up the wiring of every net whose pins changed. ``eco/eco_route.tcl``
routes those nets alone in a scratch session in which every other net is held as special wiring,
``scripts/eco_splice.py`` puts their routing into the patched DEF, ``scripts/wiring_check.py``
compares every other net's wiring with the base's statement by statement, and
``scripts/placement_digest.py`` compares every component with the committed digest of release 1.4.
The flow's own final report and stream steps then write the database, netlist, parasitics and GDS.
Before any of this, make checks the rebuilt base against ``eco/crb_slice.placement`` and
``eco/crb_top.placement`` and stops on a difference (``make check-placement-digest-case`` shows it
stop on a moved tie cell and a resized fill cell).

.. list-table::
   :header-rows: 1

   * - level
     - nets of the change
     - rerouted (sign-off)
     - spare cells used
   * - slice
     - ``net809`` (the enable), ``_00104_`` (bit 15's QN), ``_09047_`` (the carry complement),
       ``eco_reseed_hold``, ``eco_reseed_increment``, ``spare_g02_tie_low``, ``_08990_`` (the hold
       gate's old enable, now with its driver alone)
     - 7
     - ``spare_g02_oai22_0``, ``spare_g02_inv_1``
   * - top
     - ``_10315_`` (ID bit 8), ``_10367_`` (ID bit 9), ``_14463_`` and ``_14469_`` (the former
       drivers' nets, one pin each and no wire before or after)
     - 2
     - the pairs ``u_revision.g_bit[0]`` and ``u_revision.g_bit[1]``

None of them is a clock net. The sign-off's ``frozen`` check keeps ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins`` and ``outline`` against each level's release 1.4 DEF, and the
goals hold cells added, removed, resized and moved at 0 and the rerouted nets at the counts above.

Run
---

A clean clone of bae5669 beside the locked limits, with ``build/`` linked to an empty folder,
built the release 1.4 base of both levels, checked it against the digests, applied the change and
signed off both levels of revision 2 with their ECO configurations, in one command on 15 cores
shared with the release 1.4 run::

    git clone <repository> rel15 && cd rel15
    ln -s <empty folder> build
    make signoff SIGNOFF_ARGS=--release

It took 91 min 57 s (04:32 to 06:04 UTC) and ended with ``Steps that failed: eco-proof``::

    == eco-proof
    make[1]: *** No rule to make target '.../build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.odb',
      needed by '.../build/eco/crb_slice/edited.v'.  Stop.

Every other step passed: the reseed count proof and its failing case on the frozen RTL, the base's
timing runs, clock reports and flat timing, the digest checks of both rebuilt bases (``placement
digest: PASS``), both ECO stages (wiring checks, digests, GDS vias and rule checks: 0 violations in
the base and 0 after), both ECO sign-offs, the clock reports, chain maps and shift simulations of
revision 2, the spare reports (revision 2 read from the top's cells), the four-state check of the
patched RTL, the timing table, the hand-off views and the failing cases of the digest, wiring and
via checks. Both ECO DEFs are MD5-identical to the development build's. After cd95171, ``make
eco-proof`` in the same clone took 1 min 8 s, and the equivalence tool then found the edited slice
equivalent to the patched RTL::

    count_proof: proving edited.v against the saturating count
    count_proof: pass, expected pass
    count_proof: proving edited.base.v against the saturating count
    count_proof: fail, expected fail

Sign-off verdicts
-----------------

Lines of the run's log, with the mutant items from each level's report.json.

Slice (``signoff run signoff/crb_slice_eco.toml -j 8 --release``)::

    PASS  frozen       6 of 6 items passed, 162 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1390 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crb_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top (``signoff run signoff/crb_top_eco.toml -j 8 --release``)::

    PASS  frozen       6 of 6 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 2290 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2788 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS crb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen items ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins`` and
``outline`` each found 0 changes at both levels. The figures were ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 at both levels and ``nets_rerouted`` 7
(slice) and 2 (top), the goals' counts. The equivalence check proved each netlist against the
synthesized patched RTL, and the RTL check compared it with the patched RTL by proof, with 532 of
the slice's 17,855 compare points resting on 20,000 random cycles, as the release 1.4 run notes too. The survivors are those of release 1.4 at both levels. Static IR drop: slice
0.46%, top 0.83% (VDD) and 0.89% (VSS); power 18.96 mW and 159.70 mW on the workload.

Timing of the change
--------------------

``make eco-timing-table`` compares the sign-off's worst slack of each level (the base's timing
checks in runs of their own), the clock reports and flat timing, before and after the change:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - base
     - revision 2
   * - slice setup, func / shift / mbist (SS)
     - +37.1 / +4037.1 / +37.1
     - as the base
   * - slice hold, every mode (FF)
     - +8.7
     - as the base
   * - slice clock slew, worst pin, every mode
     - 55.7
     - as the base
   * - top setup, func / shift / mbist (SS)
     - +100.0 / +2164.3 / +100.0
     - as the base
   * - top hold, func / shift / mbist (FF)
     - +4.4 / +1.3 / +4.4
     - as the base
   * - top clock slew, worst pin, every mode
     - 49.2
     - as the base
   * - flat setup, func / shift / mbist (slow)
     - +37.0 / +949.5 / +37.0
     - as the base
   * - flat hold, func / shift / mbist (fast)
     - +4.6 / +1.2 / +4.6
     - as the base

The change moves no worst path. The count's own path was estimated by the router's timer on the
edited, unrouted slice at 49.0 ps of setup against 145.3 ps before (runs/eco-logic.rst); it is not
among the worst paths in either sign-off.

Not run
-------

A release run of b141605 (cd95171 with documents only after it) from a clean clone was started at
06:13 UTC and stopped at 07:03, before its top sign-off could end, so that the work could land
within its time. Up to then every step passed: the reseed count proof and its failing case, the
edit's cone proof (``count_proof: pass``, ``fail, expected fail``, and the edited slice equivalent), the
base's timing runs, clock reports and flat timing, ``SIGNOFF PASS crb_slice_eco: 30 passed``, and the
slice's clock reports, chain map, shift simulation and spare reports of revision 2. The top's
revision 2 sign-off, its own checks and the views of that run were not reached. The acquisition power on the ``sweep`` run was not measured
on revision 2. The top's edit is checked by its script, which reads the field back as 2, and by the
sign-off's RTL and equivalence checks of the whole top; the cone proof covers the slice's edit only.
A mutant of the new compare at 0xFFFF would survive the bench, which never reaches that count; the
proof covers it (runs/reseed-proof.rst).
