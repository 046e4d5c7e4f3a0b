rtl/crb_sync.sv
rtl/crb_reset_sync.sv
rtl/crb_clock_mux.sv
rtl/crb_reset_tree.sv
rtl/crb_lane_station.sv
rtl/crb_reg_port.sv
rtl/crb_reg_core.sv
rtl/crb_aid_table.sv
rtl/crb_mbist_ctrl.sv
rtl/crb_lock_count.sv
rtl/crb_revision.sv
rtl/crb_top.sv
