{
  "top": "crb_top",
  "files": [
    "rtl/crb_pkg.sv",
    "rtl/crb_clock_gate.sv",
    "rtl/crb_sincos_rom.sv",
    "rtl/crb_derotator.sv",
    "rtl/crb_phase_detector.sv",
    "rtl/crb_lock_detector.sv",
    "rtl/crb_loop_filter.sv",
    "rtl/crb_costas_loop.sv",
    "rtl/crb_seed_table.sv",
    "rtl/crb_slice_cfg.sv",
    "rtl/crb_slice_bist.sv",
    "rtl/crb_ctx_mem.sv",
    "rtl/crb_blk_mem.sv",
    "rtl/crb_fourth_power.sv",
    "rtl/crb_fft_twiddle.sv",
    "rtl/crb_fft_stage.sv",
    "rtl/crb_fft.sv",
    "rtl/crb_bin_accum.sv",
    "rtl/crb_searcher.sv",
    "rtl/crb_slice.sv",
    "rtl/crb_sync.sv",
    "rtl/crb_reset_sync.sv",
    "rtl/crb_clock_mux.sv",
    "rtl/crb_reset_tree.sv",
    "rtl/crb_lane_station.sv",
    "rtl/crb_reg_port.sv",
    "rtl/crb_reg_core.sv",
    "rtl/crb_aid_table.sv",
    "rtl/crb_mbist_ctrl.sv",
    "rtl/crb_lock_count.sv",
    "rtl/crb_revision.sv",
    "rtl/crb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crb_tb",
    "files": [
      "tb/crb_tb_pkg.sv",
      "tb/crb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=corners",
      "+test=march",
      "+test=march +mbist_stuck=u_slice_3.u_bin_mem",
      "+test=acquire",
      "+test=aid",
      "+test=sweep",
      "+test=peak",
      "+test=handover",
      "+test=resets",
      "+test=registers"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16
  },
  "spec": "doc/plan.rst",
  "model": "model/crb_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "crb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crb_top/config.mk",
    "sdc": [
      "constraints/crb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
