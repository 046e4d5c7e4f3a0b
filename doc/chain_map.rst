Scan chain map
==============

.. Generated from the stitched design; do not edit.

``crb_top`` has 24 scan chains, which hold 51,985 flops. 3,233 are its own, in one segment for each chain, and the rest are in its 8 slices. Chain *c* enters at ``scan_in[c]``, runs through its own segment and then through one chain of a slice, and leaves at ``scan_out[c]``, so it ends at the last flop of that slice chain.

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
     - 2,166
     - 135
     - ``u_reg_reset_sync.stage1$_DFF_PN0_``
     - ``u_slice_0`` chain 0
     - 2,031
     - 3
     - no
   * - 1
     - 2,167
     - 135
     - ``u_reg_port.reg_rdata[13]$_DFFE_PP_``
     - ``u_slice_0`` chain 1
     - 2,032
     - 3
     - yes
   * - 2
     - 2,166
     - 135
     - ``u_aid_table.group_map[521]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 2
     - 2,031
     - 2
     - no
   * - 3
     - 2,166
     - 135
     - ``u_aid_table.group_map[266]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 0
     - 2,031
     - 2
     - no
   * - 4
     - 2,167
     - 135
     - ``u_reg_core.cross_rdata[27]$_DFFE_PP_``
     - ``u_slice_1`` chain 1
     - 2,032
     - 2
     - yes
   * - 5
     - 2,166
     - 135
     - ``u_aid_table.group_known[13]$_SDFF_PP0_``
     - ``u_slice_1`` chain 2
     - 2,031
     - 2
     - no
   * - 6
     - 2,166
     - 135
     - ``u_aid_table.group_map[247]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 0
     - 2,031
     - 2
     - no
   * - 7
     - 2,167
     - 135
     - ``u_aid_table.group_freq[15][14]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 1
     - 2,032
     - 2
     - yes
   * - 8
     - 2,166
     - 135
     - ``g_lane[2].u_output_station.out_data[6]$_DFF_P_``
     - ``u_slice_2`` chain 2
     - 2,031
     - 2
     - no
   * - 9
     - 2,166
     - 135
     - ``g_lane[0].u_output_register.out_data[6]$_DFF_P_``
     - ``u_slice_3`` chain 0
     - 2,031
     - 2
     - no
   * - 10
     - 2,167
     - 135
     - ``u_reg_core.access_addr[3]$_DFFE_PP_``
     - ``u_slice_3`` chain 1
     - 2,032
     - 2
     - yes
   * - 11
     - 2,166
     - 135
     - ``u_aid_table.group_map[204]$_SDFFE_PP0P_``
     - ``u_slice_3`` chain 2
     - 2,031
     - 2
     - no
   * - 12
     - 2,166
     - 135
     - ``g_lane[5].u_input_register.out_data[3]$_DFF_P_``
     - ``u_slice_4`` chain 0
     - 2,031
     - 3
     - no
   * - 13
     - 2,167
     - 135
     - ``g_lane[5].u_output_station.out_data[19]$_DFF_P_``
     - ``u_slice_4`` chain 1
     - 2,032
     - 2
     - yes
   * - 14
     - 2,166
     - 135
     - ``u_aid_table.group_map[650]$_SDFFE_PP0P_``
     - ``u_slice_4`` chain 2
     - 2,031
     - 2
     - no
   * - 15
     - 2,166
     - 135
     - ``u_aid_table.group_map[973]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 0
     - 2,031
     - 2
     - no
   * - 16
     - 2,167
     - 135
     - ``u_mbist_ctrl.fail[22]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 1
     - 2,032
     - 2
     - yes
   * - 17
     - 2,166
     - 135
     - ``u_aid_table.pending[5][13]$_SDFF_PP0_``
     - ``u_slice_5`` chain 2
     - 2,031
     - 2
     - no
   * - 18
     - 2,166
     - 135
     - ``u_aid_table.group_map[983]$_SDFFE_PP0P_``
     - ``u_slice_6`` chain 0
     - 2,031
     - 2
     - no
   * - 19
     - 2,167
     - 135
     - ``g_lane[6].u_input_station.out_data[21]$_DFF_P_``
     - ``u_slice_6`` chain 1
     - 2,032
     - 2
     - yes
   * - 20
     - 2,166
     - 135
     - ``g_lane[6].u_output_register.out_data[26]$_DFF_P_``
     - ``u_slice_6`` chain 2
     - 2,031
     - 2
     - no
   * - 21
     - 2,164
     - 133
     - ``g_lane[4].u_input_register.out_data[3]$_DFF_P_``
     - ``u_slice_7`` chain 0
     - 2,031
     - 2
     - no
   * - 22
     - 2,164
     - 132
     - ``g_lane[5].u_input_register.out_data[10]$_DFF_P_``
     - ``u_slice_7`` chain 1
     - 2,032
     - 2
     - no
   * - 23
     - 2,164
     - 133
     - ``g_lane[6].u_input_register.out_data[9]$_DFF_P_``
     - ``u_slice_7`` chain 2
     - 2,031
     - 2
     - no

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
     - 2,031
     - ``u_ctx_nco.rd_data[4]$_DFF_P_``
     - ``u_loop.carry_e4[46]$_DFF_P_``
     - yes
   * - 1
     - 2,032
     - ``u_loop.carry_e4[48]$_DFF_P_``
     - ``cfg_addr_q[4]$_DFF_P_``
     - no
   * - 2
     - 2,031
     - ``u_seeds.freq[13][7]$_DFFE_PP_``
     - ``u_seeds.freq[4][2]$_DFFE_PP_``
     - yes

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
     - ``u_reg_port.reg_rdata[23]$_DFFE_PP_``
     - ``u_core_reset_sync.stage1$_DFF_PN0_``
     - ``_09475_`` (from ``_20047_``)
   * - 0
     - ``scan_lockup_0_1``
     - ``u_aid_table.seed_freq[3]$_DFF_P_``
     - ``u_slice_0`` chain 0
     - ``clk``
   * - 0
     - ``scan_lockup_0_2``
     - ``u_slice_0`` chain 0
     - ``scan_out[0]``
     - ``clk``
   * - 1
     - ``scan_lockup_1_0``
     - ``u_reg_port.reg_rdata[4]$_DFFE_PP_``
     - ``u_reg_core.cross_rdata[21]$_DFFE_PP_``
     - ``_09475_`` (from ``_20047_``)
   * - 1
     - ``scan_lockup_1_1``
     - ``u_aid_table.group_map[605]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 1
     - ``clk``
   * - 1
     - ``scan_lockup_1_2``
     - ``u_slice_0`` chain 1
     - ``scan_out[1]``
     - ``clk``
   * - 2
     - ``scan_lockup_2_0``
     - ``u_aid_table.group_map[561]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 2
     - ``clk``
   * - 2
     - ``scan_lockup_2_1``
     - ``u_slice_0`` chain 2
     - ``scan_out[2]``
     - ``clk``
   * - 3
     - ``scan_lockup_3_0``
     - ``u_aid_table.group_map[292]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 0
     - ``clk``
   * - 3
     - ``scan_lockup_3_1``
     - ``u_slice_1`` chain 0
     - ``scan_out[3]``
     - ``clk``
   * - 4
     - ``scan_lockup_4_0``
     - ``u_aid_table.group_known[11]$_SDFF_PP0_``
     - ``u_slice_1`` chain 1
     - ``clk``
   * - 4
     - ``scan_lockup_4_1``
     - ``u_slice_1`` chain 1
     - ``scan_out[4]``
     - ``clk``
   * - 5
     - ``scan_lockup_5_0``
     - ``u_aid_table.group_freq[5][12]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 2
     - ``clk``
   * - 5
     - ``scan_lockup_5_1``
     - ``u_slice_1`` chain 2
     - ``scan_out[5]``
     - ``clk``
   * - 6
     - ``scan_lockup_6_0``
     - ``u_aid_table.group_freq[7][7]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 0
     - ``clk``
   * - 6
     - ``scan_lockup_6_1``
     - ``u_slice_2`` chain 0
     - ``scan_out[6]``
     - ``clk``
   * - 7
     - ``scan_lockup_7_0``
     - ``u_aid_table.seed_freq[36]$_DFF_P_``
     - ``u_slice_2`` chain 1
     - ``clk``
   * - 7
     - ``scan_lockup_7_1``
     - ``u_slice_2`` chain 1
     - ``scan_out[7]``
     - ``clk``
   * - 8
     - ``scan_lockup_8_0``
     - ``g_lane[3].u_output_station.out_data[6]$_DFF_P_``
     - ``u_slice_2`` chain 2
     - ``clk``
   * - 8
     - ``scan_lockup_8_1``
     - ``u_slice_2`` chain 2
     - ``scan_out[8]``
     - ``clk``
   * - 9
     - ``scan_lockup_9_0``
     - ``u_aid_table.group_map[86]$_SDFFE_PP0P_``
     - ``u_slice_3`` chain 0
     - ``clk``
   * - 9
     - ``scan_lockup_9_1``
     - ``u_slice_3`` chain 0
     - ``scan_out[9]``
     - ``clk``
   * - 10
     - ``scan_lockup_10_0``
     - ``u_aid_table.group_map[215]$_SDFFE_PP0P_``
     - ``u_slice_3`` chain 1
     - ``clk``
   * - 10
     - ``scan_lockup_10_1``
     - ``u_slice_3`` chain 1
     - ``scan_out[10]``
     - ``clk``
   * - 11
     - ``scan_lockup_11_0``
     - ``g_lane[3].u_output_register.out_data[8]$_DFF_P_``
     - ``u_slice_3`` chain 2
     - ``clk``
   * - 11
     - ``scan_lockup_11_1``
     - ``u_slice_3`` chain 2
     - ``scan_out[11]``
     - ``clk``
   * - 12
     - ``scan_lockup_12_0``
     - ``g_lane[5].u_input_station.out_data[12]$_DFF_P_``
     - ``u_reg_port.reg_rdata[14]$_DFFE_PP_``
     - ``clk``
   * - 12
     - ``scan_lockup_12_1``
     - ``u_reg_port.reg_rdata[2]$_DFFE_PP_``
     - ``u_slice_4`` chain 0
     - ``_09475_`` (from ``_20047_``)
   * - 12
     - ``scan_lockup_12_2``
     - ``u_slice_4`` chain 0
     - ``scan_out[12]``
     - ``clk``
   * - 13
     - ``scan_lockup_13_0``
     - ``g_lane[5].u_output_station.out_data[25]$_DFF_P_``
     - ``u_slice_4`` chain 1
     - ``clk``
   * - 13
     - ``scan_lockup_13_1``
     - ``u_slice_4`` chain 1
     - ``scan_out[13]``
     - ``clk``
   * - 14
     - ``scan_lockup_14_0``
     - ``u_aid_table.group_map[975]$_SDFFE_PP0P_``
     - ``u_slice_4`` chain 2
     - ``clk``
   * - 14
     - ``scan_lockup_14_1``
     - ``u_slice_4`` chain 2
     - ``scan_out[14]``
     - ``clk``
   * - 15
     - ``scan_lockup_15_0``
     - ``u_aid_table.seed_freq[92]$_DFF_P_``
     - ``u_slice_5`` chain 0
     - ``clk``
   * - 15
     - ``scan_lockup_15_1``
     - ``u_slice_5`` chain 0
     - ``scan_out[15]``
     - ``clk``
   * - 16
     - ``scan_lockup_16_0``
     - ``u_aid_table.pending[6][9]$_SDFF_PP0_``
     - ``u_slice_5`` chain 1
     - ``clk``
   * - 16
     - ``scan_lockup_16_1``
     - ``u_slice_5`` chain 1
     - ``scan_out[16]``
     - ``clk``
   * - 17
     - ``scan_lockup_17_0``
     - ``g_lane[6].u_input_station.out_data[8]$_DFF_P_``
     - ``u_slice_5`` chain 2
     - ``clk``
   * - 17
     - ``scan_lockup_17_1``
     - ``u_slice_5`` chain 2
     - ``scan_out[17]``
     - ``clk``
   * - 18
     - ``scan_lockup_18_0``
     - ``g_lane[6].u_input_station.out_data[17]$_DFF_P_``
     - ``u_slice_6`` chain 0
     - ``clk``
   * - 18
     - ``scan_lockup_18_1``
     - ``u_slice_6`` chain 0
     - ``scan_out[18]``
     - ``clk``
   * - 19
     - ``scan_lockup_19_0``
     - ``g_lane[6].u_output_register.out_data[6]$_DFF_P_``
     - ``u_slice_6`` chain 1
     - ``clk``
   * - 19
     - ``scan_lockup_19_1``
     - ``u_slice_6`` chain 1
     - ``scan_out[19]``
     - ``clk``
   * - 20
     - ``scan_lockup_20_0``
     - ``g_lane[7].u_input_register.out_data[27]$_DFF_P_``
     - ``u_slice_6`` chain 2
     - ``clk``
   * - 20
     - ``scan_lockup_20_1``
     - ``u_slice_6`` chain 2
     - ``scan_out[20]``
     - ``clk``
   * - 21
     - ``scan_lockup_21_0``
     - ``g_lane[4].u_input_station.out_data[23]$_DFF_P_``
     - ``u_slice_7`` chain 0
     - ``clk``
   * - 21
     - ``scan_lockup_21_1``
     - ``u_slice_7`` chain 0
     - ``scan_out[21]``
     - ``clk``
   * - 22
     - ``scan_lockup_22_0``
     - ``u_aid_table.group_map[976]$_SDFFE_PP0P_``
     - ``u_slice_7`` chain 1
     - ``clk``
   * - 22
     - ``scan_lockup_22_1``
     - ``u_slice_7`` chain 1
     - ``scan_out[22]``
     - ``clk``
   * - 23
     - ``scan_lockup_23_0``
     - ``g_lane[6].u_output_register.out_data[28]$_DFF_P_``
     - ``u_slice_7`` chain 2
     - ``clk``
   * - 23
     - ``scan_lockup_23_1``
     - ``u_slice_7`` chain 2
     - ``scan_out[23]``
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
     - chain 0
     - from ``rst_n``
   * - ``u_reg_core.u_req_sync.stage1$_DFF_PN0_``, ``u_reg_core.u_req_sync.stage2$_DFF_PN0_``
     - chain 0
     - from inside, released by ``test_mode``
   * - ``u_reg_port.u_ack_sync.stage1$_DFF_PN0_``, ``u_reg_port.u_ack_sync.stage2$_DFF_PN0_``
     - chain 0
     - from inside, released by ``test_mode``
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
   * - flops on no chain
     - none
     - 0
     - yes
   * - longest chain
     - at most 2,400 flops
     - 2,167
     - yes
   * - balance
     - longest within 10% of the shortest
     - 2,164 to 2,167 (0.1%)
     - yes
   * - synchronizer stages
     - consecutive, nothing after any stage but the last
     - 4 of 4
     - yes
   * - internal resets
     - released while test_mode is high
     - 0 flops reset from inside
     - yes
   * - lockup latches
     - one at each step between clock trees
     - 51 latches, 51 steps between trees
     - yes
   * - steps between partitions
     - spine to slice, slice to spine, or abutting slices
     - 0 steps elsewhere
     - yes
   * - slice order
     - chain c through slice c / 3, chain c mod 3
     - 24 of 24
     - yes
   * - crb_slice flops on no chain
     - none
     - 0
     - yes
   * - crb_slice longest chain
     - at most 2,400 flops
     - 2,032
     - yes
   * - crb_slice balance
     - longest within 10% of the shortest
     - 2,031 to 2,032 (0.0%)
     - yes
   * - crb_slice synchronizer stages
     - consecutive, nothing after any stage but the last
     - 0 of 0
     - yes
   * - crb_slice internal resets
     - released while test_mode is high
     - 0 flops reset from inside
     - yes

This page is generated from the stitched layouts by ``python3 scripts/chain_map.py build/scan/top/stitched.def --block crb_slice=build/scan/orfs_slice/placed.def --out doc/chain_map.rst``. After a change to the stitching you run it again rather than editing the page.
