Power on the workload
=====================

The sign-off's power check runs the held bench's workload on the final netlist of each level at
the typical corner, with extracted parasitics and the register files' specification power added
(1.2 mW a context macro, 2.5 mW a searcher macro). The tables below come from
``scripts/power_table.py`` (``make power-table`` with ``POWER_BASELINE`` naming the release 1.1
sign-off folders), on the release 1.1 run and the development record runs of the final layouts of
release 1.2 (``signoff run signoff/crb_slice.toml -j 6 --record``, run s12/slice-record; the top's
below). The script fails where the four groups do not add up to the total, and is seen failing on
``tests/cases/power_instances_bad.tsv`` (``make check-power-table-case``).

Slice
-----

The slice's logic power, the total less the register files, fell from 12.7 mW to 5.8 mW (target
at most 10.0 mW). The register files fell from 29.4 mW to 13.2 mW. Their Liberty power is almost
all clock-pin power, and the searcher's two macros are now clocked only for block writes, FFT reads,
bin read-modify-writes and MBIST, which the workload never asks for; the context macros run in 49%
of its cycles. The 13.2 mW that remain are the 7.4 mW that the specification adds whatever the
activity, and the context macros' Liberty power.

.. table:: Power of crb_slice by group

   =========================  ==============  =======  ==============  =======  =============
   group                      release 1.1 mW    share  release 1.2 mW    share  difference mW
   =========================  ==============  =======  ==============  =======  =============
   total                              42.136  100.0 %          18.994  100.0 %        -23.142
   register files                     29.440   69.9 %          13.220   69.6 %        -16.219
   sequential                          7.849   18.6 %           3.011   15.9 %         -4.838
   clock network                       2.786    6.6 %           1.407    7.4 %         -1.379
   combinational                       2.062    4.9 %           1.355    7.1 %         -0.707
   leakage, within the above           0.591    1.4 %           0.601    3.2 %         +0.010
   logic, total less macros           12.697   30.1 %           5.773   30.4 %         -6.923
   =========================  ==============  =======  ==============  =======  =============

.. table:: Power of crb_slice by unit

   ========================  ==============  ==========  =======  ==============  ==========  =======  =============
   unit                      release 1.1 mW  sequential    share  release 1.2 mW  sequential    share  difference mW
   ========================  ==============  ==========  =======  ==============  ==========  =======  =============
   register files                    29.440           0   69.9 %          13.220           0   69.6 %        -16.219
   searcher FFT                       1.868        1340    4.4 %           0.050        1348    0.3 %         -1.818
   searcher fourth power              0.456         283    1.1 %           0.456         283    2.4 %         -0.000
   searcher bin accumulator           0.353         273    0.8 %           0.022         275    0.1 %         -0.331
   rest of searcher                   1.615        1275    3.8 %           0.815        1275    4.3 %         -0.801
   loop                               1.199         740    2.8 %           1.200         740    6.3 %         +0.001
   seed table                         0.843         665    2.0 %           0.074         665    0.4 %         -0.768
   configuration                      0.378         300    0.9 %           0.004         300    0.0 %         -0.374
   slice BIST                         0.013          10    0.0 %           0.013          10    0.1 %         +0.000
   register-file wrappers             1.028         772    2.4 %           0.282         776    1.5 %         -0.746
   clock gates                        0.000           0    0.0 %           0.033          48    0.2 %         +0.033
   clock tree                         2.786           0    6.6 %           1.331           0    7.0 %         -1.455
   hold buffers                       0.061           0    0.1 %           0.023           0    0.1 %         -0.038
   port and repair buffers            0.374           0    0.9 %           0.152           0    0.8 %         -0.222
   fill, tap and decap                0.000           0    0.0 %           0.000           0    0.0 %         +0.000
   other                              1.723          77    4.1 %           1.319          77    6.9 %         -0.404
   total                             42.136        5735  100.0 %          18.994        5797  100.0 %        -23.142
   ========================  ==============  ==========  =======  ==============  ==========  =======  =============

In release 1.1, the macro rows include the power that the sign-off adds to what Liberty gives (2.50 mW for each fakeregfile_128x64, 1.20 mW for each fakeregfile_32x46). The largest prefixes in other are ``_*_`` (23186 cells, 1.594 mW), ``cfg_wdata_q[*]$_DFF_P_`` (32 cells, 0.039 mW), ``remap*`` (374 cells, 0.032 mW), ``aid_freq_q[*]$_DFF_P_`` (16 cells, 0.020 mW), ``cfg_addr_q[*]$_DFF_P_`` (8 cells, 0.010 mW).

In release 1.2, the macro rows include the power that the sign-off adds to what Liberty gives (2.50 mW for each fakeregfile_128x64, 1.20 mW for each fakeregfile_32x46). The largest prefixes in other are ``_*_`` (23270 cells, 1.163 mW), ``cfg_wdata_q[*]$_DFF_P_`` (32 cells, 0.039 mW), ``aid_freq_q[*]$_DFF_P_`` (16 cells, 0.020 mW), ``remap*`` (202 cells, 0.016 mW), ``u_bin_mem_macro_clock_repeater`` (1 cell, 0.012 mW).


What stays high, read from the figures:

- The loop (1.2 mW, 740 flops) is not gated: its stages are valid in nearly every cycle of the
  workload, and its first registers load from the lanes every cycle.
- The fourth-power stage (0.46 mW, 283 flops) is not gated: its first registers load every cycle
  from the loop's output, and a load condition on each of their bits would not fit the slice's
  54% utilization (see runs/clock-gates.rst).
- The rest of the searcher (0.8 mW) holds the idle counters, which count every cycle while their
  position waits (the timeout is in cycles), the read and decision pipelines, and the searcher's
  port-side logic.
- The clock tree (1.3 mW) still carries the free clock to every ungated register and to the gates.
- ``other`` (1.3 mW) is mostly the slice's unnamed gates (``_*_``), which synthesis did not keep
  under a unit's name.

Top
---

The top's own logic is not gated and draws what it drew before (8.0 mW, the clock network 2.5 mW
of it). Its total fell from 345.1 mW to 160.0 mW with the eight gated slices, each counted with the
slice run's power (top run s12/top-record, ``signoff run signoff/crb_top.toml -j 8 --record``). The
workload's energy fell from 2,130 nJ to 988 nJ in the same 6,171.5 ns.

.. table:: Power of crb_top by group

   =========================  ==============  =======  ==============  =======  =============
   group                      release 1.1 mW    share  release 1.2 mW    share  difference mW
   =========================  ==============  =======  ==============  =======  =============
   total                             345.085  100.0 %         160.022  100.0 %       -185.063
   slice partitions                  337.092   97.7 %         151.952   95.0 %       -185.140
   sequential                          4.413    1.3 %           4.391    2.7 %         -0.022
   clock network                       2.523    0.7 %           2.537    1.6 %         +0.013
   combinational                       1.057    0.3 %           1.142    0.7 %         +0.085
   leakage, within the above           0.029    0.0 %           0.030    0.0 %         +0.000
   logic, total less macros            7.993    2.3 %           8.070    5.0 %         +0.077
   =========================  ==============  =======  ==============  =======  =============

.. table:: Power of crb_top by unit

   ===========================  ==============  ==========  =======  ==============  ==========  =======  =============
   unit                         release 1.1 mW  sequential    share  release 1.2 mW  sequential    share  difference mW
   ===========================  ==============  ==========  =======  ==============  ==========  =======  =============
   slice partitions                    337.092       45880   97.7 %         151.952       46376   95.0 %       -185.140
   u_slice_0, within the above          42.136        5735   12.2 %          18.994        5797   11.9 %        -23.142
   aid table                             2.293        1823    0.7 %           2.290        1823    1.4 %         -0.003
   register core                         0.253         204    0.1 %           0.252         204    0.2 %         -0.001
   register port                         0.010          81    0.0 %           0.010          81    0.0 %         +0.000
   MBIST controller                      0.095          75    0.0 %           0.094          75    0.1 %         -0.000
   lock counts                           0.079          64    0.0 %           0.079          64    0.0 %         -0.000
   lane stations                         1.648         976    0.5 %           1.630         976    1.0 %         -0.018
   reset tree                            0.011          10    0.0 %           0.011          10    0.0 %         -0.000
   clock tree                            2.523           0    0.7 %           2.537           0    1.6 %         +0.013
   clock gates                           0.000           0    0.0 %           0.000           0    0.0 %         +0.000
   hold buffers                          0.395           0    0.1 %           0.288           0    0.2 %         -0.107
   port and repair buffers               0.483           0    0.1 %           0.684           0    0.4 %         +0.201
   fill, tap and decap                   0.000           0    0.0 %           0.000           0    0.0 %         +0.000
   other                                 0.203          26    0.1 %           0.196          26    0.1 %         -0.008
   total                               345.085       49139  100.0 %         160.022       49635  100.0 %       -185.063
   ===========================  ==============  ==========  =======  ==============  ==========  =======  =============

In release 1.1, the macro rows include the power that the sign-off adds to what Liberty gives (42.14 mW for each crb_slice). The largest prefixes in other are ``_*_`` (10719 cells, 0.179 mW), ``scan_lockup_*_*`` (26 cells, 0.024 mW), ``remap*`` (4 cells, 0.000 mW), ``scan_reset_bypass_*`` (1 cell, 0.000 mW), ``test_mode_slices*`` (1 cell, 0.000 mW).

In release 1.2, the macro rows include the power that the sign-off adds to what Liberty gives (18.99 mW for each crb_slice). The largest prefixes in other are ``_*_`` (10720 cells, 0.171 mW), ``scan_lockup_*_*`` (26 cells, 0.025 mW), ``remap*`` (6 cells, 0.000 mW), ``scan_reset_bypass_*`` (1 cell, 0.000 mW), ``test_mode_slices*`` (1 cell, 0.000 mW).

