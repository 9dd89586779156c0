{
  "top": "zephyr_sgm",
  "files": [
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_sram_64x256.sv",
    "rtl/sgm_reset_pipe.sv",
    "rtl/sgm_lane_front.sv",
    "rtl/sgm_deskew_port.sv",
    "rtl/sgm_read_buffer.sv",
    "rtl/sgm_lane_array.sv",
    "rtl/sgm_group_align.sv",
    "rtl/sgm_group_packer.sv",
    "rtl/sgm_group_array.sv",
    "rtl/sgm_dist_store.sv",
    "rtl/sgm_client_out.sv",
    "rtl/sgm_resize_coord.sv",
    "rtl/sgm_regfile.sv",
    "rtl/sgm_axil_slave.sv",
    "rtl/zephyr_sgm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zephyr_sgm_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/zephyr_sgm_checker.sv",
      "tb/zephyr_sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=groups",
      "+test=errors",
      "+test=skew",
      "+test=resize",
      "+test=contention",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=latency",
      "+test=workload",
      "+test=backlog",
      "+test=recovery"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zephyr_sgm_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
