{
  "top": "blanes_lcs",
  "files": [
    "rtl/lcs_pkg.sv",
    "rtl/lcs_sync.sv",
    "rtl/lcs_reset_sync.sv",
    "rtl/lcs_clock_gate.sv",
    "rtl/lcs_sram_512x32.sv",
    "rtl/lcs_cfg_regs.sv",
    "rtl/lcs_desc_fetch.sv",
    "rtl/lcs_layer_state.sv",
    "rtl/lcs_fetch_sched.sv",
    "rtl/lcs_axi_rd.sv",
    "rtl/lcs_return_fifo.sv",
    "rtl/lcs_line_buffer.sv",
    "rtl/lcs_pixel_out.sv",
    "rtl/lcs_pipe.sv",
    "rtl/lcs_raster.sv",
    "rtl/lcs_clock_stop.sv",
    "rtl/lcs_cam_pass.sv",
    "rtl/blanes_lcs.sv",
    "rtl/checks/lcs_clock_stop_checks.sv",
    "rtl/checks/lcs_return_fifo_checks.sv",
    "rtl/checks/lcs_layer_state_checks.sv",
    "rtl/checks/lcs_axi_rd_checks.sv",
    "rtl/checks/lcs_fetch_sched_checks.sv",
    "rtl/checks/lcs_desc_fetch_checks.sv",
    "rtl/checks/lcs_pipe_checks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 11.261,
      "target_ns": 11.261
    },
    {
      "port": "mem_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "cam_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "mem_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blanes_lcs_tb",
    "files": [
      "tb/blanes_lcs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=stops +case=stops +seed=2",
      "+test=reset_pix +case=reset_pix +seed=3",
      "+test=reset_mem +case=reset_mem +seed=4",
      "+test=reset_cfg +case=reset_cfg +seed=5",
      "+test=reset_cam +case=reset_cam +seed=6",
      "+test=reset_min +case=reset_min +seed=7",
      "+test=registers +case=registers +seed=8",
      "+test=random +case=random +seed=9",
      "+test=stall +case=stall +seed=10 +fifo_fill",
      "+test=tall +case=tall +seed=11",
      "+test=saturation +case=saturation +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lcs_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/blanes_lcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_underrun_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
