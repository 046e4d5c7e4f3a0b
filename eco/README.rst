Metal-only ECO
==============

This folder holds the block's flow for a metal-only change of a routed
release, the proof of the saturating reseed count, and the record of
release 1.5.

Release 1.5
-----------

Release 1.5 (commit bae5669) is revision 2 of Chetwynd-CRB, made as a
metal-only change of the release 1.4 layout. Every change of revision 2 to the
RTL, the testbench and the documents was kept in one patch,
``revision2.patch``, which stays here as the record of that release. The
sources now include it, so the RTL and the testbench are revision 2's.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/crb_searcher.sv``
     - the reseed count (``SEARCH_STATUS[31:16]``) holds at 0xFFFF, as
       ``MBIST_CYCLES`` does, where revision 1 wraps to 0
   * - ``rtl/crb_revision.sv``
     - ``REVISION`` is 2. Each tie cell pair keeps the block name that its bit
       has in revision 1, and only the connection to ``revision`` follows
       ``REVISION``
   * - ``tb/crb_tb.sv``, ``tb/crb_tb_runs.svh``
     - ID revision 2 is expected, and each reseed count that a run checks is
       read again at the end of the run
   * - ``tb/README.rst``, ``doc/interface.rst``, ``doc/integration.rst``
     - the same in the documents

The edits of that change (two spare cells of the slice's group ``g02``, and
the revision pairs of ``ID`` bits 8 and 9 at the top), the placement digests of
the release 1.4 base and the sign-off configurations of revision 2 stay at the
commit of release 1.5, whose ``make signoff`` runs them (runs/releases.rst).

ECO flow
--------

``eco_layout.mk`` takes a level's routed database as the base of a change.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-digest-LEVEL``
     - writes ``eco/LEVEL.placement``, the digest of the base's placement:
       every component's name, master, place and orientation, fill included.
       Commit it with the release that the change starts from
   * - ``make eco-LEVEL``
     - checks the base against the digest and stops on any difference, applies
       ``eco/LEVEL_edit.tcl``, routes only the nets of the change with every
       other wire held, splices them into the base, compares every other net's
       wiring with the base, and writes the database, DEF, netlist, parasitics
       and GDS by the flow's own report and stream steps
   * - ``make check-placement-digest-case``
     - the digest must refuse a DEF with a moved tie cell and a resized fill
       cell

An edit finds its cells and nets by query and reconnects spare or revision
cells only. No cell may be added, removed, resized or moved.

Reseed count proof
------------------

``make reseed-proof`` proves the reseed count of the searcher in ``rtl/``.
The checker ``reseed_count_check.sv`` is bound to ``crb_searcher``. In every
cycle it asserts, from what it saw in the cycle before:

* with ``rst`` asserted, the count is 0, from any value;
* at 0xFFFF without ``rst``, the count stays 0xFFFF;
* below 0xFFFF without ``rst``, the count goes up by exactly one when
  ``reseed_post`` is 1, and holds otherwise.

``reseed_post`` is cut loose from the searcher's logic, so that the proof holds
for every sequence of reseeds, including those that the searcher cannot
produce, and the outputs are made internal, which leaves only the count and the
checker in the model. The proof is by k-induction (SymbiYosys, ``smtbmc`` with
Yices, depth 4). A result other than a pass, a time-out after 600 s or a solver
that cannot run fails ``reseed-proof``. The solver's log is
``build/eco/reseed_proof/sby.log``.

``make check-reseed-proof-case`` takes the patch back from a copy of ``rtl/``
and runs the same proof on revision 1's searcher. It passes only if the proof
fails there, at the top of the count (``held_at_top``).
