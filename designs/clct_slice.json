{
  "top": "clct_slice",
  "files": [
    "rtl/clct_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_input.sv",
    "rtl/template_match.sv",
    "rtl/best_template.sv",
    "rtl/ghost_filter.sv",
    "rtl/best_two.sv",
    "rtl/slice_output.sv",
    "rtl/clct_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lipari_clct_tb",
    "files": [
      "rtl/axi_regs.sv",
      "rtl/bx_timing.sv",
      "rtl/fit_unit.sv",
      "rtl/ghost_sort.sv",
      "rtl/hit_capture.sv",
      "rtl/hit_stretcher.sv",
      "rtl/l1_buffer.sv",
      "rtl/lipari_clct.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_512x32.sv",
      "rtl/weight_port.sv",
      "tb/lipari_clct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=back_to_back",
      "+test=templates",
      "+test=l1a_limits",
      "+test=orbit",
      "+test=bc0",
      "+test=axi",
      "+test=resets",
      "+test=run_toggle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/clct_slice/config.mk",
    "sdc": [
      "constraints/clct_slice_func.sdc",
      "constraints/clct_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
