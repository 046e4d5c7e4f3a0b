Scan chain map
==============

.. Generated from the stitched design; do not edit.

``crb_top`` has 24 scan chains, which hold 49,113 flops. 3,233 are its own, in one segment for each chain, and the rest are in its 8 slices. Chain *c* enters at ``scan_in[c]``, runs through its own segment and then through one chain of a slice, and leaves at ``scan_out[c]``, so it ends at the last flop of that slice chain.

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
     - 2,047
     - 135
     - ``u_reset_tree.column_rst_n[0]$_DFF_P_``
     - ``u_slice_0`` chain 0
     - 1,912
     - 3
     - yes
   * - 1
     - 2,046
     - 135
     - ``u_reg_core.init_count[4]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 1
     - 1,911
     - 2
     - no
   * - 2
     - 2,047
     - 135
     - ``u_reg_core.cfg_addr[1]$_DFF_P_``
     - ``u_slice_0`` chain 2
     - 1,912
     - 2
     - yes
   * - 3
     - 2,047
     - 135
     - ``u_aid_table.group_map[461]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 0
     - 1,912
     - 2
     - yes
   * - 4
     - 2,046
     - 135
     - ``u_aid_table.group_map[827]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 1
     - 1,911
     - 2
     - no
   * - 5
     - 2,047
     - 135
     - ``u_aid_table.group_map[1011]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 2
     - 1,912
     - 2
     - yes
   * - 6
     - 2,047
     - 135
     - ``u_aid_table.seed_freq[7]$_DFF_P_``
     - ``u_slice_2`` chain 0
     - 1,912
     - 2
     - yes
   * - 7
     - 2,046
     - 135
     - ``u_aid_table.seed_freq[35]$_DFF_P_``
     - ``u_slice_2`` chain 1
     - 1,911
     - 2
     - no
   * - 8
     - 2,047
     - 135
     - ``u_aid_table.seed_freq[61]$_DFF_P_``
     - ``u_slice_2`` chain 2
     - 1,912
     - 2
     - yes
   * - 9
     - 2,045
     - 133
     - ``g_lane[4].u_input_register.out_data[0]$_DFF_P_``
     - ``u_slice_3`` chain 0
     - 1,912
     - 2
     - yes
   * - 10
     - 2,043
     - 132
     - ``g_lane[4].u_output_station.out_data[23]$_DFF_P_``
     - ``u_slice_3`` chain 1
     - 1,911
     - 2
     - yes
   * - 11
     - 2,045
     - 133
     - ``u_aid_table.group_map[296]$_SDFFE_PP0P_``
     - ``u_slice_3`` chain 2
     - 1,912
     - 2
     - yes
   * - 12
     - 2,047
     - 135
     - ``g_lane[0].u_output_register.out_data[7]$_DFF_P_``
     - ``u_slice_4`` chain 0
     - 1,912
     - 3
     - yes
   * - 13
     - 2,046
     - 135
     - ``g_lane[5].u_input_station.out_data[21]$_DFF_P_``
     - ``u_slice_4`` chain 1
     - 1,911
     - 2
     - no
   * - 14
     - 2,047
     - 135
     - ``g_lane[1].u_output_register.out_data[11]$_DFF_P_``
     - ``u_slice_4`` chain 2
     - 1,912
     - 2
     - yes
   * - 15
     - 2,047
     - 135
     - ``u_aid_table.group_map[755]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 0
     - 1,912
     - 2
     - yes
   * - 16
     - 2,046
     - 135
     - ``u_aid_table.group_map[864]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 1
     - 1,911
     - 2
     - no
   * - 17
     - 2,047
     - 135
     - ``u_aid_table.pending[5][8]$_SDFF_PP0_``
     - ``u_slice_5`` chain 2
     - 1,912
     - 2
     - yes
   * - 18
     - 2,047
     - 135
     - ``g_lane[6].u_output_station.out_data[0]$_DFF_P_``
     - ``u_slice_6`` chain 0
     - 1,912
     - 2
     - yes
   * - 19
     - 2,046
     - 135
     - ``g_lane[6].u_output_station.out_data[13]$_DFF_P_``
     - ``u_slice_6`` chain 1
     - 1,911
     - 2
     - no
   * - 20
     - 2,047
     - 135
     - ``g_lane[7].u_output_station.out_data[6]$_DFF_P_``
     - ``u_slice_6`` chain 2
     - 1,912
     - 2
     - yes
   * - 21
     - 2,047
     - 135
     - ``g_lane[4].u_output_station.out_data[10]$_DFF_P_``
     - ``u_slice_7`` chain 0
     - 1,912
     - 2
     - yes
   * - 22
     - 2,046
     - 135
     - ``g_lane[5].u_output_register.out_data[10]$_DFF_P_``
     - ``u_slice_7`` chain 1
     - 1,911
     - 2
     - no
   * - 23
     - 2,047
     - 135
     - ``g_lane[6].u_output_station.out_data[1]$_DFF_P_``
     - ``u_slice_7`` chain 2
     - 1,912
     - 2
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
     - 1,912
     - ``u_ctx_nco.rd_data[4]$_DFF_P_``
     - ``u_loop.carry_e3[39]$_DFF_P_``
     - no
   * - 1
     - 1,911
     - ``u_loop.carry_e6[47]$_DFF_P_``
     - ``aid_freq_q[9]$_DFF_P_``
     - yes
   * - 2
     - 1,912
     - ``cfg_wdata_q[25]$_DFF_P_``
     - ``u_searcher.decide_4_freq[7]$_DFF_P_``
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
     - ``u_reset_tree.column_rst_n[1]$_DFF_P_``
     - ``u_reg_port.cross_addr[1]$_DFFE_PP_``
     - ``clk``
   * - 0
     - ``scan_lockup_0_1``
     - ``u_reg_port.reg_rdata[20]$_DFFE_PP_``
     - ``u_slice_0`` chain 0
     - ``_09495_`` (from ``_20265_``)
   * - 0
     - ``scan_lockup_0_2``
     - ``u_slice_0`` chain 0
     - ``scan_out[0]``
     - ``clk``
   * - 1
     - ``scan_lockup_1_0``
     - ``u_aid_table.group_map[251]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 1
     - ``clk``
   * - 1
     - ``scan_lockup_1_1``
     - ``u_slice_0`` chain 1
     - ``scan_out[1]``
     - ``clk``
   * - 2
     - ``scan_lockup_2_0``
     - ``u_aid_table.group_map[527]$_SDFFE_PP0P_``
     - ``u_slice_0`` chain 2
     - ``clk``
   * - 2
     - ``scan_lockup_2_1``
     - ``u_slice_0`` chain 2
     - ``scan_out[2]``
     - ``clk``
   * - 3
     - ``scan_lockup_3_0``
     - ``u_aid_table.group_map[884]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 0
     - ``clk``
   * - 3
     - ``scan_lockup_3_1``
     - ``u_slice_1`` chain 0
     - ``scan_out[3]``
     - ``clk``
   * - 4
     - ``scan_lockup_4_0``
     - ``u_aid_table.group_map[1008]$_SDFFE_PP0P_``
     - ``u_slice_1`` chain 1
     - ``clk``
   * - 4
     - ``scan_lockup_4_1``
     - ``u_slice_1`` chain 1
     - ``scan_out[4]``
     - ``clk``
   * - 5
     - ``scan_lockup_5_0``
     - ``u_lock_count.loss[7]$_SDFF_PP0_``
     - ``u_slice_1`` chain 2
     - ``clk``
   * - 5
     - ``scan_lockup_5_1``
     - ``u_slice_1`` chain 2
     - ``scan_out[5]``
     - ``clk``
   * - 6
     - ``scan_lockup_6_0``
     - ``u_aid_table.group_freq[3][4]$_SDFFE_PP0P_``
     - ``u_slice_2`` chain 0
     - ``clk``
   * - 6
     - ``scan_lockup_6_1``
     - ``u_slice_2`` chain 0
     - ``scan_out[6]``
     - ``clk``
   * - 7
     - ``scan_lockup_7_0``
     - ``u_aid_table.seed_freq[55]$_DFF_P_``
     - ``u_slice_2`` chain 1
     - ``clk``
   * - 7
     - ``scan_lockup_7_1``
     - ``u_slice_2`` chain 1
     - ``scan_out[7]``
     - ``clk``
   * - 8
     - ``scan_lockup_8_0``
     - ``g_lane[3].u_output_station.out_data[24]$_DFF_P_``
     - ``u_slice_2`` chain 2
     - ``clk``
   * - 8
     - ``scan_lockup_8_1``
     - ``u_slice_2`` chain 2
     - ``scan_out[8]``
     - ``clk``
   * - 9
     - ``scan_lockup_9_0``
     - ``g_lane[4].u_output_register.out_data[26]$_DFF_P_``
     - ``u_slice_3`` chain 0
     - ``clk``
   * - 9
     - ``scan_lockup_9_1``
     - ``u_slice_3`` chain 0
     - ``scan_out[9]``
     - ``clk``
   * - 10
     - ``scan_lockup_10_0``
     - ``u_aid_table.group_map[671]$_SDFFE_PP0P_``
     - ``u_slice_3`` chain 1
     - ``clk``
   * - 10
     - ``scan_lockup_10_1``
     - ``u_slice_3`` chain 1
     - ``scan_out[10]``
     - ``clk``
   * - 11
     - ``scan_lockup_11_0``
     - ``u_aid_table.seed_freq[73]$_DFF_P_``
     - ``u_slice_3`` chain 2
     - ``clk``
   * - 11
     - ``scan_lockup_11_1``
     - ``u_slice_3`` chain 2
     - ``scan_out[11]``
     - ``clk``
   * - 12
     - ``scan_lockup_12_0``
     - ``g_lane[1].u_output_station.out_data[18]$_DFF_P_``
     - ``u_reg_port.reg_rdata[7]$_DFFE_PP_``
     - ``clk``
   * - 12
     - ``scan_lockup_12_1``
     - ``u_reg_port.reg_rdata[15]$_DFFE_PP_``
     - ``u_slice_4`` chain 0
     - ``_09495_`` (from ``_20265_``)
   * - 12
     - ``scan_lockup_12_2``
     - ``u_slice_4`` chain 0
     - ``scan_out[12]``
     - ``clk``
   * - 13
     - ``scan_lockup_13_0``
     - ``g_lane[1].u_output_station.out_data[23]$_DFF_P_``
     - ``u_slice_4`` chain 1
     - ``clk``
   * - 13
     - ``scan_lockup_13_1``
     - ``u_slice_4`` chain 1
     - ``scan_out[13]``
     - ``clk``
   * - 14
     - ``scan_lockup_14_0``
     - ``u_aid_table.group_map[611]$_SDFFE_PP0P_``
     - ``u_slice_4`` chain 2
     - ``clk``
   * - 14
     - ``scan_lockup_14_1``
     - ``u_slice_4`` chain 2
     - ``scan_out[14]``
     - ``clk``
   * - 15
     - ``scan_lockup_15_0``
     - ``u_aid_table.group_map[800]$_SDFFE_PP0P_``
     - ``u_slice_5`` chain 0
     - ``clk``
   * - 15
     - ``scan_lockup_15_1``
     - ``u_slice_5`` chain 0
     - ``scan_out[15]``
     - ``clk``
   * - 16
     - ``scan_lockup_16_0``
     - ``u_aid_table.pending[5][7]$_SDFF_PP0_``
     - ``u_slice_5`` chain 1
     - ``clk``
   * - 16
     - ``scan_lockup_16_1``
     - ``u_slice_5`` chain 1
     - ``scan_out[16]``
     - ``clk``
   * - 17
     - ``scan_lockup_17_0``
     - ``u_aid_table.pending[7][10]$_SDFF_PP0_``
     - ``u_slice_5`` chain 2
     - ``clk``
   * - 17
     - ``scan_lockup_17_1``
     - ``u_slice_5`` chain 2
     - ``scan_out[17]``
     - ``clk``
   * - 18
     - ``scan_lockup_18_0``
     - ``g_lane[6].u_output_station.out_data[15]$_DFF_P_``
     - ``u_slice_6`` chain 0
     - ``clk``
   * - 18
     - ``scan_lockup_18_1``
     - ``u_slice_6`` chain 0
     - ``scan_out[18]``
     - ``clk``
   * - 19
     - ``scan_lockup_19_0``
     - ``u_aid_table.report_freq[6][13]$_DFF_P_``
     - ``u_slice_6`` chain 1
     - ``clk``
   * - 19
     - ``scan_lockup_19_1``
     - ``u_slice_6`` chain 1
     - ``scan_out[19]``
     - ``clk``
   * - 20
     - ``scan_lockup_20_0``
     - ``g_lane[7].u_output_register.out_data[25]$_DFF_P_``
     - ``u_slice_6`` chain 2
     - ``clk``
   * - 20
     - ``scan_lockup_20_1``
     - ``u_slice_6`` chain 2
     - ``scan_out[20]``
     - ``clk``
   * - 21
     - ``scan_lockup_21_0``
     - ``g_lane[5].u_output_station.out_data[10]$_DFF_P_``
     - ``u_slice_7`` chain 0
     - ``clk``
   * - 21
     - ``scan_lockup_21_1``
     - ``u_slice_7`` chain 0
     - ``scan_out[21]``
     - ``clk``
   * - 22
     - ``scan_lockup_22_0``
     - ``g_lane[5].u_output_register.out_data[20]$_DFF_P_``
     - ``u_slice_7`` chain 1
     - ``clk``
   * - 22
     - ``scan_lockup_22_1``
     - ``u_slice_7`` chain 1
     - ``scan_out[22]``
     - ``clk``
   * - 23
     - ``scan_lockup_23_0``
     - ``g_lane[6].u_output_register.out_data[22]$_DFF_P_``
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
     - chain 12
     - from inside, released by ``test_mode``
   * - ``u_reg_port.u_ack_sync.stage1$_DFF_PN0_``, ``u_reg_port.u_ack_sync.stage2$_DFF_PN0_``
     - chain 12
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
     - 2,047
     - yes
   * - balance
     - longest within 10% of the shortest
     - 2,043 to 2,047 (0.2%)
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
     - 50 latches, 50 steps between trees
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
     - 1,912
     - yes
   * - crb_slice balance
     - longest within 10% of the shortest
     - 1,911 to 1,912 (0.1%)
     - yes
   * - crb_slice synchronizer stages
     - consecutive, nothing after any stage but the last
     - 0 of 0
     - yes
   * - crb_slice internal resets
     - released while test_mode is high
     - 0 flops reset from inside
     - yes

This page is generated from the stitched layouts by ``python3 scripts/chain_map.py build/crb_top/placed/placed.def --block crb_slice=/work/main/build/crb_slice/orfs/results/asap7/crb_slice/base/6_final.def --out doc/chain_map.rst``. After a change to the stitching you run it again rather than editing the page.
