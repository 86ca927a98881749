{
  "top": "cal_lane",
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
    "rtl/cal_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cal_top_tb",
    "files": [
      "rtl/cal_sram.sv",
      "rtl/cal_top_clocks.sv",
      "rtl/cal_record_merge.sv",
      "rtl/cal_lms_engine.sv",
      "rtl/cal_weight_writeback.sv",
      "rtl/cal_output_align.sv",
      "rtl/cal_apb_regs.sv",
      "rtl/cal_top.sv",
      "tb/cal_tb_pkg.sv",
      "tb/cal_tb_apb_master.sv",
      "tb/cal_tb_converter.sv",
      "tb/cal_tb_checker.sv",
      "tb/cal_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cal_lane/config.mk",
    "sdc": [
      "constraints/cal_lane.sdc"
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