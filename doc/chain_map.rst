Scan chain map
==============

.. Generated from the stitched design; do not edit.

``crb_top`` has 24 scan chains, which hold 49,228 flops. 3,236 are its own, in one segment for each chain, and the rest are in its 8 slices. Chain *c* enters at ``scan_in[c]``, runs through its own segment and then through one chain of a slice, and leaves at ``scan_out[c]``, so it ends at the last flop of that slice chain.

You shift with ``test_mode`` and ``scan_en`` high and ``clk`` running. A chain gives its bits after as many cycles as it holds flops, and inverted when that number is odd, because every scan flop of the kit drives only QN.

Chains
------

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - top flops
     - first flop
     - slice chain
     - slice flops
     - lockup latches
     - inverted
   * - 0
     - 2,051
     - 135
     - ``u_reset_tree.centre_rst_n$_DFF_P_``
     - ``u_slice_0`` chain 0
     - 1,916
     - 2
     - yes
   * - 1
     - 2,052
     - 135
     - ``g_lane[5].u_input_station.out_data[24]$_DFF_P_``
     - ``u_slice_0`` chain 1
     - 1,917
     - 2
     - no
   * - 2
     - 2,051
     - 135
     - ``u_aid_table.group_map[564]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 2
     - 1,916
     - 1
     - yes
   * - 3
     - 2,051
     - 135
     - ``u_aid_table.group_map[175]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 0
     - 1,916
     - 1
     - yes
   * - 4
     - 2,052
     - 135
     - ``u_aid_table.group_map[427]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 1
     - 1,917
     - 2
     - no
   * - 5
     - 2,051
     - 135
     - ``u_reg_port.reg_rdata[6]$_DFFE_PP_``
     - ``u_slice_1`` chain 2
     - 1,916
     - 2
     - yes
   * - 6
     - 2,051
     - 135
     - ``u_aid_table.report_group[0][1]$_DFF_P_``
     - ``u_slice_2`` chain 0
     - 1,916
     - 1
     - yes
   * - 7
     - 2,052
     - 135
     - ``u_aid_table.group_freq[1][6]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 1
     - 1,917
     - 1
     - no
   * - 8
     - 2,051
     - 135
     - ``u_aid_table.group_freq[15][6]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 2
     - 1,916
     - 1
     - yes
   * - 9
     - 2,050
     - 134
     - ``g_lane[4].u_input_station.out_data[3]$_DFF_P_``
     - ``u_slice_3`` chain 0
     - 1,916
     - 1
     - no
   * - 10
     - 2,050
     - 133
     - ``g_lane[4].u_output_register.out_data[4]$_DFF_P_``
     - ``u_slice_3`` chain 1
     - 1,917
     - 1
     - no
   * - 11
     - 2,050
     - 134
     - ``u_aid_table.group_map[918]$_SDFFE_PP0P_``
     - ``u_slice_3`` chain 2
     - 1,916
     - 1
     - no
   * - 12
     - 2,051
     - 135
     - ``g_lane[0].u_output_register.out_data[0]$_DFF_P_``
     - ``u_slice_4`` chain 0
     - 1,916
     - 2
     - yes
   * - 13
     - 2,052
     - 135
     - ``u_mbist_ctrl.fail[16]$_SDFFE_PP0P_``
     - ``u_slice_4`` chain 1
     - 1,917
     - 1
     - no
   * - 14
     - 2,051
     - 135
     - ``u_aid_table.group_map[676]$_SDFFE_PP0P_``
     - ``u_slice_4`` chain 2
     - 1,916
     - 1
     - yes
   * - 15
     - 2,051
     - 135
     - ``u_reg_core.scratch[18]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 0
     - 1,916
     - 1
     - yes
   * - 16
     - 2,052
     - 135
     - ``u_aid_table.group_map[442]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 1
     - 1,917
     - 1
     - no
   * - 17
     - 2,051
     - 135
     - ``u_lock_count.count[6][5]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 2
     - 1,916
     - 2
     - yes
   * - 18
     - 2,051
     - 135
     - ``g_lane[6].u_output_station.out_data[1]$_DFF_P_``
     - ``u_slice_6`` chain 0
     - 1,916
     - 1
     - yes
   * - 19
     - 2,052
     - 135
     - ``g_lane[6].u_output_station.out_data[14]$_DFF_P_``
     - ``u_slice_6`` chain 1
     - 1,917
     - 1
     - no
   * - 20
     - 2,051
     - 135
     - ``g_lane[7].u_output_station.out_data[2]$_DFF_P_``
     - ``u_slice_6`` chain 2
     - 1,916
     - 1
     - yes
   * - 21
     - 2,051
     - 135
     - ``g_lane[0].u_output_register.out_data[13]$_DFF_P_``
     - ``u_slice_7`` chain 0
     - 1,916
     - 1
     - yes
   * - 22
     - 2,052
     - 135
     - ``g_lane[5].u_output_register.out_data[23]$_DFF_P_``
     - ``u_slice_7`` chain 1
     - 1,917
     - 1
     - no
   * - 23
     - 2,051
     - 135
     - ``g_lane[2].u_output_register.out_data[8]$_DFF_P_``
     - ``u_slice_7`` chain 2
     - 1,916
     - 1
     - yes

Chains of ``crb_slice``
-----------------------

Every copy of ``crb_slice`` has the same chains, stitched in its own layout.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - first flop
     - last flop
     - inverted
   * - 0
     - 1,916
     - ``u_ctx_nco.rd_data[2]$_DFF_P_``
     - ``u_loop.carry_e3[44]$_DFF_P_``
     - no
   * - 1
     - 1,917
     - ``u_loop.aid_lock_freq[10]$_DFFE_PP_``
     - ``u_seeds.g_group[3].freq_q[1][5]$_DFFE_PP_``
     - yes
   * - 2
     - 1,916
     - ``u_seeds.g_group[0].freq_q[3][5]$_DFFE_PP_``
     - ``u_seeds.g_group[4].freq_q[2][4]$_DFFE_PP_``
     - no

Lockup latches
--------------

Each latch is transparent while its clock is low and takes the clock of the flop ahead of it. It holds that flop's bit through the high phase, so a flop on a later clock tree cannot take the next bit early.

.. list-table::
   :header-rows: 1

   * - chain
     - latch
     - after
     - before
     - clock
   * - 0
     - ``scan_lockup_0_0``
     - ``g_lane[5].u_input_register.out_data[24]$_DFF_P_``
     - ``u_reg_reset_sync.stage1$_DFF_PN0_``
     - ``clk``
   * - 0
     - ``scan_lockup_0_1``
     - ``u_reg_port.reg_rdata[26]$_DFFE_PP_``
     - ``u_slice_0`` chain 0
     - ``u_reg_clk_mux.clk_out`` (from ``u_reg_clk_mux.u_select``)
   * - 1
     - ``scan_lockup_1_0``
     - ``u_aid_table.group_map[558]$_SDFFE_PP0P_``
     - ``u_reg_port.reg_rdata[23]$_DFFE_PP_``
     - ``clk``
   * - 1
     - ``scan_lockup_1_1``
     - ``u_reg_port.reg_rdata[0]$_DFFE_PP_``
     - ``u_slice_0`` chain 1
     - ``u_reg_clk_mux.clk_out`` (from ``u_reg_clk_mux.u_select``)
   * - 2
     - ``scan_lockup_2_0``
     - ``u_aid_table.group_map[697]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 2
     - ``clk``
   * - 3
     - ``scan_lockup_3_0``
     - ``u_aid_table.group_map[428]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 0
     - ``clk``
   * - 4
     - ``scan_lockup_4_0``
     - ``u_reg_core.cross_rdata[12]$_DFFE_PP_``
     - ``u_reg_port.reg_rdata[12]$_DFFE_PP_``
     - ``clk``
   * - 4
     - ``scan_lockup_4_1``
     - ``u_reg_port.reg_rdata[3]$_DFFE_PP_``
     - ``u_slice_1`` chain 1
     - ``u_reg_clk_mux.clk_out`` (from ``u_reg_clk_mux.u_select``)
   * - 5
     - ``scan_lockup_5_0``
     - ``u_reg_port.reg_rdata[5]$_DFFE_PP_``
     - ``u_reg_core.cross_rdata[6]$_DFFE_PP_``
     - ``u_reg_clk_mux.clk_out`` (from ``u_reg_clk_mux.u_select``)
   * - 5
     - ``scan_lockup_5_1``
     - ``u_aid_table.pending[3][6]$_SDFF_PP0_``
     - ``u_slice_1`` chain 2
     - ``clk``
   * - 6
     - ``scan_lockup_6_0``
     - ``u_aid_table.group_freq[5][12]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 0
     - ``clk``
   * - 7
     - ``scan_lockup_7_0``
     - ``u_aid_table.group_freq[15][15]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 1
     - ``clk``
   * - 8
     - ``scan_lockup_8_0``
     - ``u_aid_table.report_freq[3][15]$_DFF_P_``
     - ``u_slice_2`` chain 2
     - ``clk``
   * - 9
     - ``scan_lockup_9_0``
     - ``g_lane[4].u_output_register.out_data[0]$_DFF_P_``
     - ``u_slice_3`` chain 0
     - ``clk``
   * - 10
     - ``scan_lockup_10_0``
     - ``u_reg_core.cross_rdata[23]$_DFFE_PP_``
     - ``u_slice_3`` chain 1
     - ``clk``
   * - 11
     - ``scan_lockup_11_0``
     - ``u_aid_table.report_group[0][2]$_DFF_P_``
     - ``u_slice_3`` chain 2
     - ``clk``
   * - 12
     - ``scan_lockup_12_0``
     - ``g_lane[5].u_output_station.out_data[8]$_DFF_P_``
     - ``u_reg_port.reg_rdata[29]$_DFFE_PP_``
     - ``clk``
   * - 12
     - ``scan_lockup_12_1``
     - ``u_reg_port.reg_rdata[30]$_DFFE_PP_``
     - ``u_slice_4`` chain 0
     - ``u_reg_clk_mux.clk_out`` (from ``u_reg_clk_mux.u_select``)
   * - 13
     - ``scan_lockup_13_0``
     - ``g_lane[5].u_output_station.out_data[7]$_DFF_P_``
     - ``u_slice_4`` chain 1
     - ``clk``
   * - 14
     - ``scan_lockup_14_0``
     - ``u_aid_table.group_map[992]$_SDFFE_PP0P_``
     - ``u_slice_4`` chain 2
     - ``clk``
   * - 15
     - ``scan_lockup_15_0``
     - ``u_aid_table.report_group[6][0]$_DFF_P_``
     - ``u_slice_5`` chain 0
     - ``clk``
   * - 16
     - ``scan_lockup_16_0``
     - ``u_lock_count.count[6][1]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 1
     - ``clk``
   * - 17
     - ``scan_lockup_17_0``
     - ``u_aid_table.pending[7][8]$_SDFF_PP0_``
     - ``u_reg_port.reg_rdata[15]$_DFFE_PP_``
     - ``clk``
   * - 17
     - ``scan_lockup_17_1``
     - ``u_reg_port.reg_rdata[9]$_DFFE_PP_``
     - ``u_slice_5`` chain 2
     - ``u_reg_clk_mux.clk_out`` (from ``u_reg_clk_mux.u_select``)
   * - 18
     - ``scan_lockup_18_0``
     - ``g_lane[6].u_output_register.out_data[1]$_DFF_P_``
     - ``u_slice_6`` chain 0
     - ``clk``
   * - 19
     - ``scan_lockup_19_0``
     - ``u_aid_table.report_freq[7][0]$_DFF_P_``
     - ``u_slice_6`` chain 1
     - ``clk``
   * - 20
     - ``scan_lockup_20_0``
     - ``g_lane[7].u_output_register.out_data[26]$_DFF_P_``
     - ``u_slice_6`` chain 2
     - ``clk``
   * - 21
     - ``scan_lockup_21_0``
     - ``g_lane[5].u_output_register.out_data[28]$_DFF_P_``
     - ``u_slice_7`` chain 0
     - ``clk``
   * - 22
     - ``scan_lockup_22_0``
     - ``u_aid_table.group_map[1017]$_SDFFE_PP0P_``
     - ``u_slice_7`` chain 1
     - ``clk``
   * - 23
     - ``scan_lockup_23_0``
     - ``g_lane[7].u_output_register.out_data[9]$_DFF_P_``
     - ``u_slice_7`` chain 2
     - ``clk``

Synchronizers
-------------

No scan flop of the kit has an asynchronous reset, so each synchronizer stage keeps its flop and gets a scan mux ahead of its D input. The stages of a synchronizer are stitched one after the other, with no latch or chain end between them. Where a synchronizer's reset comes from inside the design (the output of another synchronizer), an OR with ``test_mode`` releases it, so that shifting never resets a flop in the middle of a chain. You hold ``rst_n`` and ``reg_rst_n`` high while shifting.

.. list-table::
   :header-rows: 1

   * - stages
     - chain
     - reset
   * - ``u_core_reset_sync.stage1$_DFF_PN0_``, ``u_core_reset_sync.stage2$_DFF_PN0_``
     - chain 12
     - from ``rst_n``
   * - ``u_reg_reset_sync.stage1$_DFF_PN0_``, ``u_reg_reset_sync.stage2$_DFF_PN0_``
     - chain 0
     - from ``reg_rst_n``

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
     - met
   * - spare flops on a chain
     - none
     - 0 of 41
     - yes
   * - flops on no chain
     - none
     - 0
     - yes
   * - longest chain
     - at most 2,400 flops
     - 2,052
     - yes
   * - balance
     - longest within 10% of the shortest
     - 2,050 to 2,052 (0.1%)
     - yes
   * - synchronizer stages
     - consecutive, nothing after any stage but the last
     - 2 of 2
     - yes
   * - internal resets
     - released while test_mode is high
     - 0 flops reset from inside
     - yes
   * - lockup latches
     - one at each step between clock trees
     - 30 latches, 30 steps between trees
     - yes
   * - steps between partitions
     - spine to slice, slice to spine, or abutting slices
     - 0 steps elsewhere
     - yes
   * - slice order
     - chain c through slice c / 3, chain c mod 3
     - 24 of 24
     - yes
   * - crb_slice spare flops on a chain
     - none
     - 0 of 20
     - yes
   * - crb_slice flops on no chain
     - none
     - 0
     - yes
   * - crb_slice longest chain
     - at most 2,400 flops
     - 1,917
     - yes
   * - crb_slice balance
     - longest within 10% of the shortest
     - 1,916 to 1,917 (0.1%)
     - yes
   * - crb_slice synchronizer stages
     - consecutive, nothing after any stage but the last
     - 0 of 0
     - yes
   * - crb_slice internal resets
     - released while test_mode is high
     - 0 flops reset from inside
     - yes

This page is generated from the stitched layouts by ``python3 scripts/chain_map.py build/crb_top/placed/placed.def --block crb_slice=build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.def --out doc/chain_map.rst``. After a change to the stitching you run it again rather than editing the page.
