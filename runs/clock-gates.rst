Clock gates
===========

Release 1.2 gates the slice's registers and register files with 48 instances of ``crb_clock_gate``
(the kit's ICGx4 with ``scan_en`` as test enable), per the specification's clocking section. The
top is not gated (see below).

Area
----

The slice places at 54% at most, and release 1.1 placed at 53.8%, so the gating had to come
nearly free. Synthesis of the searcher alone (same script, slow corner):

.. list-table::
   :header-rows: 1

   * - searcher
     - area (um²)
   * - release 1.1
     - 2,586.9
   * - gated, idle timeout from a shared cycle count and a start mark per position
     - 2,683.4
   * - gated, idle counters kept on the free clock
     - 2,603.2

The shared count's subtractors cost about 80 um², so the idle counters stay on the free clock and
the timeout's expiry is one of the position's clock enables. The whole slice synthesized to
4,904.6 um² (release 1.1: 4,861.1) and placed at 53.8% (``make check-floorplan``). The wrappers
grew by 1 to 2 um² each, the seed table by 4 and the configuration by 1.2.

Check of the enables
--------------------

``make gate-activity`` reads the synthesized netlists of both levels, finds
every register behind each gate, and simulates the held bench's workload (``GATE_RUN`` picks another
run) with ``CRB_CLOCK_GATES_OPEN``, which passes every edge. It samples each gate's enable before
every edge and fails on a register that changes at an edge whose enable was low, on a register it
can't map to the RTL, and on a run without the bench's pass line.

The first gated RTL (d8bf018, with the shared-count timeout) failed the workload: each position's
start mark changed in every cycle with its gate closed. The second (3de900c) passed the workload but
not the other runs, where registers that no output reads changed with their gates closed:

.. list-table::
   :header-rows: 1

   * - run
     - misses at 3de900c
     - misses at 659fb0b
   * - sweep
     - 24,607
     - 0
   * - handover
     - 14,069
     - 0
   * - aid
     - 4,991
     - 0
   * - peak
     - 3,381
     - 0
   * - resets
     - 2,741
     - 0
   * - acquire
     - 1,537
     - 0
   * - march
     - 570
     - 0
   * - workload
     - 0
     - 0

The misses were the FFT stages' output registers (loaded in the two cycles after the last output),
the bin accumulator's first two stages (loaded from the queue's head after a block is queued) and
the context read data in a reset cycle (the read flag was reset while the macro read). 659fb0b adds
two settle cycles to each stage's enable, two cycles after a block is queued to the accumulator's,
and takes the reset off the read flag. The partial, corners and registers runs had no miss at
3de900c and were not run again.

Seen failing: ``make check-gate-activity-cases`` applies ``tests/cases/gate_settings_write.patch``,
which takes the write term out of the settings gate's enable in a copy of the RTL::

   MISS u_cfg.u_gate_settings: u_cfg.slot_enable[31:0], 256 times in 8 slices, first in cycles 212 (u_slice_0.u_cfg.u_gate_settings)
   MISS u_cfg.u_gate_settings: u_cfg.slot_qpsk[31:0], 128 times in 8 slices, first in cycles 282 (u_slice_0.u_cfg.u_gate_settings)
   FAIL: 384 misses, 0 errors

Not checked by it: what the register files hold behind their gates (the bench's march runs cover
them), and a gate that synthesis might drop, which would be missing from the table.

Enabled share on the workload
-----------------------------

Run on the development build of 57ce794 (``make gate-activity``, the workload). Positions 1 to 15,
seed groups 1 to 7 and FFT stages 1 to 3 are left out here: each reads as its first, with the same
share (the stages clock 402, 212 and 180 registers).

::

   ================================================  =========  ==========  ================  =============  ======
   gate                                              level      registers   enabled, slice 0  enabled, mean  misses
   ================================================  =========  ==========  ================  =============  ======
   u_bin_mem.u_gate_collar                           crb_slice  11          0.3%              0.3%           0
   u_bin_mem.u_gate_macro                            crb_slice  0, 1 macro  0.0%              0.0%           0
   u_bin_mem.u_gate_port                             crb_slice  142         0.3%              0.3%           0
   u_bin_mem.u_gate_read                             crb_slice  64          0.0%              0.0%           0
   u_cfg.u_gate_answer                               crb_slice  32          0.4%              0.4%           0
   u_cfg.u_gate_settings                             crb_slice  235         0.3%              0.3%           0
   u_cfg.u_gate_status                               crb_slice  32          1.3%              1.3%           0
   u_ctx_nco.u_gate_collar                           crb_slice  9           0.3%              0.3%           0
   u_ctx_nco.u_gate_macro                            crb_slice  0, 1 macro  49.2%             49.2%          0
   u_ctx_nco.u_gate_port                             crb_slice  102         49.5%             49.5%          0
   u_ctx_nco.u_gate_read                             crb_slice  46          48.6%             48.6%          0
   u_ctx_track.u_gate_collar                         crb_slice  9           0.3%              0.3%           0
   u_ctx_track.u_gate_macro                          crb_slice  0, 1 macro  49.2%             49.2%          0
   u_ctx_track.u_gate_port                           crb_slice  102         49.5%             49.5%          0
   u_ctx_track.u_gate_read                           crb_slice  46          48.6%             48.6%          0
   u_searcher.g_position[0].u_gate_position          crb_slice  40          0.8%              0.8%           0
   u_searcher.u_bin_accum.u_gate_data                crb_slice  261         0.8%              0.8%           0
   u_searcher.u_fft.g_stage[0].u_stage.u_gate_stage  crb_slice  530         0.8%              0.8%           0
   u_seeds.g_group[0].u_gate_seeds                   crb_slice  76          0.0%              0.0%           0
   u_sym_mem.u_gate_collar                           crb_slice  11          0.3%              0.3%           0
   u_sym_mem.u_gate_macro                            crb_slice  0, 1 macro  0.0%              0.0%           0
   u_sym_mem.u_gate_port                             crb_slice  142         0.3%              0.3%           0
   u_sym_mem.u_gate_read                             crb_slice  64          0.0%              0.0%           0
   every gated register                              both       31040       -                 4.3%           0
   ================================================  =========  ==========  ================  =============  ======

The workload never searches, so the searcher's gates open only while it is flushed (reset and the
context clear), and the seed table's and the searcher macros' not at all after reset. The context
macros run in 49.2% of the cycles of this run. Before release 1.2 every one of these registers and
macros was clocked in every cycle. The gates' effect on the other runs was not measured.
