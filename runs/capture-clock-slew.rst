Capture cycle timing and the clock slew target
==============================================

Capture cycle
-------------

With ``test_mode`` at 1 and ``scan_en`` at 0 the capture cycle runs the
functional paths on the shift clock, and at the top the register port's flops
take that clock through the test clock mux. The ``shift`` mode held ``scan_en``
at 1, so no mode timed the capture cycle. Both levels' ``shift`` constraints now
leave ``scan_en`` free with an input budget (400 ps in the slice, a fifth of the
period at the top), and both sign-off configurations give it a port entry for
that mode. The layout already timed these paths: the slice's layout constraints
leave ``test_mode`` and ``scan_en`` free at 1 GHz, and the top's shift-mode hold
repair (``flow/crb_top/shift_hold.tcl``) reads the shift mode's constraints,
which now include the capture cycle (worst shift hold 5.1 ps before that
repair after the tree, 7.3 ps after global routing).

Sign-off timing of the development layouts (runs s11/slice_tdl and
s11/top_timing, ``--only timing``): every check passes, ``sdc`` included, with
setup +38.0 ps and hold +10.5 ps in the slice and setup +143.1 ps and hold
+9.1 ps at the top over all modes.

The capture paths through the register files, the collar selects, ``scan_en``
and the test clock mux were read in ``shift`` at the fast corner with the
sign-off's parasitics (sessions of ``build/s11/capture_hold.tcl``, not kept in
the project; the sign-off's hold check covers every one of these endpoints):

.. list-table::
   :header-rows: 1

   * - paths
     - worst hold slack
   * - into the register files (``u_sym_mem.u_macro/wmask_in[59]``)
     - +13.3 ps
   * - from the register files (``u_ctx_track.rd_data[13]``)
     - +172.8 ps
   * - through the collar selects (``u_bist.collar_sel`` scan input; the first
       macro pin is ``u_ctx_nco.u_macro/raddr_in[3]``)
     - +20.7 ps, +23.8 ps
   * - from ``scan_en`` in the slice (``u_cfg.slot_qpsk[3]/SE``)
     - +33.1 ps
   * - into the register port's flops at the top, clocked through the mux
       (``u_reg_port.cross_wdata[3]`` scan input; data input ``cross_wdata[12]``)
     - +11.9 ps, +12.2 ps
   * - from ``scan_en`` at the top (``u_reg_port.reg_rdata[2]/SE``)
     - +36.8 ps

Nothing failed, so nothing was fixed beyond the constraints.

Clock slew target
-----------------

The clock reports held clock pins to 60 ps at the typical corner and to the
libraries' 320 ps at the slow and fast corners, and the release 1.0 run read
64.8 ps at the top's slow corner. Every mode's constraints now set one target,
``set_max_transition -clock_path 60`` on every clock, the sign-off's limit at the
typical corner. The clock reports take that number from the constraints, run
in every mode (``func``, ``shift``, ``mbist``) at every corner, measure buffer
outputs as well as inputs, and fail where a pin is over it or over the
Liberty's limit.

First reading of the rebuilt layouts (the slice report counts the constraints'
limit at every pin of the tree; the top report every clock pin):

* slice, slow corner: 4 pins over, the outputs of the register files' own clock
  buffers (BUFx12, two 25 fF clock pins each and up to 10.2 um of wire):
  65.9 to 68.1 ps. Their loads' pins read only 57.2 ps, which is why the older
  report, which measured inputs only, did not see them. The buffers are now
  BUFx16f.
* top, slow corner: ``u_reg_clk_mux.u_select/A2``, 65.0 ps, fed by the
  register tap of the H-tree, a BUFx4. It is now a BUFx12f. (A larger buffer on
  the ``reg_clk`` port changed nothing: the slow pin is the ``clk`` side.)

After both changes (runs s11, ``make clock-report-slice clock-report-top``):

.. list-table::
   :header-rows: 1

   * - level
     - worst clock pin, slow
     - typical
     - fast
   * - slice (all three modes alike)
     - 54.4 ps, ``u_bin_mem_u_macro_clock_buffer/Y``
     - 39.8 ps
     - 35.2 ps
   * - top (all three modes alike)
     - 43.8 ps, ``u_reg_clk_mux.u_select/A2``
     - 38.4 ps
     - 37.6 ps

With ``CLOCK_SLEW_LIMIT=45`` the slice report failed as it should (8 pins over
at the slow corner, run s11/clock_slice_bad).

Commands
--------

The runs named here, from the top of the checkout (each ``--only`` run with an
output folder of its own under ``build/s11``)::

    signoff run signoff/crb_slice.toml --only timing -j 4 --out build/s11/slice_timing
    signoff run signoff/crb_slice.toml --only timing,drc,lvs -j 4 --out build/s11/slice_tdl
    signoff run signoff/crb_top.toml --only timing -j 4 --out build/s11/top_timing
    make clock-report-slice clock-report-top
    CLOCK_SLEW_LIMIT=45 make clock-report-slice           # clock_slice_bad: fails, as it should
    signoff run signoff/crb_slice.toml -j 6                # slice-whole-s11
    signoff run signoff/crb_slice.toml -j 6 --record       # slice-record-s11
    signoff run signoff/crb_top.toml -j 8 --record         # top-record-s11
