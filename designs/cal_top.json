{
  "top": "cal_top",
  "files": [
    "rtl/cal_pkg.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_sync.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_lane_control.sv",
    "rtl/cal_capture.sv",
    "rtl/cal_regroup.sv",
    "rtl/cal_weight_bank.sv",
    "rtl/cal_compressor.sv",
    "rtl/cal_sum_unit.sv",
    "rtl/cal_reference_error.sv",
    "rtl/cal_out_fifo.sv",
    "rtl/cal_record_fifo.sv",
    "rtl/cal_weight_staging.sv",
    "rtl/cal_lane.sv",
    "rtl/cal_sram.sv",
    "rtl/cal_top_clocks.sv",
    "rtl/cal_record_merge.sv",
    "rtl/cal_lms_engine.sv",
    "rtl/cal_weight_writeback.sv",
    "rtl/cal_output_align.sv",
    "rtl/cal_apb_regs.sv",
    "rtl/cal_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cal_top_tb",
    "files": [
      "tb/cal_tb_pkg.sv",
      "tb/cal_tb_apb_master.sv",
      "tb/cal_tb_converter.sv",
      "tb/cal_tb_checker.sv",
      "tb/cal_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=lms",
      "+test=strobes",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=phase",
      "+test=phase_near",
      "+test=registers",
      "+test=saturation",
      "+test=lane_held",
      "+test=record_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cal_model.py",
  "macros": [
    "fakeram7_256x32",
    "cal_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cal_top/config.mk",
    "sdc": [
      "constraints/cal_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}