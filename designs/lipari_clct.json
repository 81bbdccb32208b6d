{
  "top": "lipari_clct",
  "files": [
    "rtl/clct_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/slice_input.sv",
    "rtl/template_match.sv",
    "rtl/best_template.sv",
    "rtl/ghost_filter.sv",
    "rtl/best_two.sv",
    "rtl/slice_output.sv",
    "rtl/clct_slice.sv",
    "rtl/bx_timing.sv",
    "rtl/hit_capture.sv",
    "rtl/hit_stretcher.sv",
    "rtl/fit_unit.sv",
    "rtl/weight_port.sv",
    "rtl/ghost_sort.sv",
    "rtl/l1_buffer.sv",
    "rtl/axi_regs.sv",
    "rtl/lipari_clct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "reg_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lipari_clct_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/lipari_clct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "model": "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    },
    {
      "name": "clct_slice"
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/common/synth_lipari_clct.mk",
    "sdc": [
      "constraints/lipari_clct_func.sdc",
      "constraints/lipari_clct.sdc",
      "constraints/lipari_clct_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
