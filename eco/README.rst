Revision 2 ECO
==============

Release 1.5 is revision 2 of Chetwynd-CRB, made as a metal-only change of the
release 1.4 layout. The release 1.4 sources stay as they are. Every change of
revision 2 to the RTL, the bench and the documents is kept in one patch,
``revision2.patch``, which the build applies to a copy of the frozen tree in
``build/eco/src``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/crb_searcher.sv``
     - the reseed count (``SEARCH_STATUS[31:16]``) holds at 0xFFFF, as
       ``MBIST_CYCLES`` does, where revision 1 wraps to 0
   * - ``rtl/crb_revision.sv``
     - ``REVISION`` is 2. Each tie cell pair keeps the block name that its bit
       has in revision 1 (``g_bit[0].g_one``, ``g_bit[1]`` to ``g_bit[7]``
       ``g_zero``), and only the connection to ``revision`` follows
       ``REVISION``
   * - ``tb/crb_tb.sv``, ``tb/crb_tb_runs.svh``
     - ID revision 2 is expected, and each reseed count that a run checks is
       read again at the end of the run
   * - ``tb/README.rst``, ``doc/interface.rst``, ``doc/integration.rst``
     - the same in the documents

The tie cells keep their names because the metal change rewires the cells that
the release 1.4 layout already holds. With ``REVISION`` at 2, the open cell of
bits 0 and 1 is the one that drives, and the other cell of each pair is left
open.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-src``
     - copies ``rtl``, ``tb``, ``designs``, ``constraints``, ``macros``,
       ``model``, ``signoff``, ``doc``, ``tests`` and ``flow`` to
       ``build/eco/src`` and applies the patch with no fuzz. The copy is made
       again whenever the content of the patch or of a copied file changes
   * - ``make reseed-proof``
     - proves the reseed count of the patched searcher
   * - ``make check-reseed-proof-case``
     - runs the same proof on the frozen searcher and passes only if the proof
       fails there, at the top of the count
   * - ``make eco-bench``
     - the sign-off's design and bench checks of both levels, run from inside
       the copy with their results in ``build/eco/bench``

Reseed count proof
------------------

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

Changing the patch
------------------

You can apply the patch to a clean tree of release 1.4 with ``git apply
eco/revision2.patch``, make the change, and write the patch again with ``git
diff -- rtl tb doc > eco/revision2.patch``. Then restore the frozen files with
``git checkout -- rtl tb doc`` before you commit.
