Release 1.5
===========

Release 1.5 is revision 2 of Chetwynd-CRB, built from commit bae5669 (tag ``release-1.5``). It is
release 1.4's base layers with a metal change: every cell of both levels, fill included, stands
where release 1.4 put it, and only the change's own nets were routed again. RELEASE_VERDICT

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

RELEASE_RUN

Sign-off verdicts
-----------------

RELEASE_VERDICTS

Timing of the change
--------------------

``make eco-timing-table`` compares the sign-off's worst slack of each level (the base's timing
checks in runs of their own), the clock reports and flat timing, before and after the change:

RELEASE_TIMING

The change moves no worst path. The count's own path was estimated by the router's timer on the
edited, unrouted slice at 49.0 ps of setup against 145.3 ps before (runs/eco-logic.rst); it is not
among the worst paths in either sign-off.

Not run
-------

RELEASE_NOT_RUN
