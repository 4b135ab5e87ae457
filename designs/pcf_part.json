{
  "top": "pcf_part",
  "files": [
    "rtl/pcf_pkg.sv",
    "rtl/part/pcf_probe_pkg.sv",
    "rtl/lib/pcf_clock_gate.sv",
    "rtl/lib/pcf_sram_256x32.sv",
    "rtl/part/pcf_setup.sv",
    "rtl/part/pcf_stepper.sv",
    "rtl/part/pcf_crossbar.sv",
    "rtl/part/pcf_bank_array.sv",
    "rtl/part/pcf_compare.sv",
    "rtl/part/pcf_reduce.sv",
    "rtl/part/pcf_cmd_queue.sv",
    "rtl/part/pcf_out_queue.sv",
    "rtl/part/pcf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 0.6944,
      "target_ns": 0.6944
    }
  ],
  "reset": {
    "port": "tex_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcf_tb",
    "files": [
      "rtl/lib/pcf_sync.sv",
      "rtl/lib/pcf_reset_sync.sv",
      "rtl/lib/pcf_sram_256x128.sv",
      "rtl/lib/pcf_sram_64x28.sv",
      "rtl/lib/pcf_regfile_64x64.sv",
      "rtl/top/pcf_reset.sv",
      "rtl/top/pcf_req_stage.sv",
      "rtl/top/pcf_dispatch.sv",
      "rtl/top/pcf_cache.sv",
      "rtl/top/pcf_rob.sv",
      "rtl/top/pcf_result_queue.sv",
      "rtl/top/pcf_ahb_slave.sv",
      "rtl/top/pcf_regs.sv",
      "rtl/top/pcf_perf.sv",
      "rtl/top/pcf_mbist.sv",
      "rtl/top/pcf_tap.sv",
      "rtl/top/pcf_top.sv",
      "tb/pcf_fault_pkg.sv",
      "tb/pcf_ref.sv",
      "tb/pcf_l2_model.sv",
      "tb/pcf_ahb_master.sv",
      "tb/pcf_tap_driver.sv",
      "tb/pcf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=probe4",
      "+test=minified",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_flip",
      "+test=resets",
      "+test=edges",
      "+test=invalidate",
      "+test=l2_error",
      "+test=rob",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pcf_ref.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcf_part/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
