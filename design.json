{
  "top": "occupancy_chip",
  "files": [
    "rtl/occupancy_pkg.sv",
    "rtl/background_model.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/configuration_registers.sv",
    "rtl/depth_divider.sv",
    "rtl/link_fifo.sv",
    "rtl/link_receiver.sv",
    "rtl/memory_bist.sv",
    "rtl/occupancy_chip.sv",
    "rtl/occupancy_core.sv",
    "rtl/output_port.sv",
    "rtl/peak_finder.sv",
    "rtl/point_transform.sv",
    "rtl/product_stage.sv",
    "rtl/ray_generator.sv",
    "rtl/scatter_accumulator.sv",
    "rtl/sram_background.sv",
    "rtl/sram_grid.sv",
    "rtl/synchronizer.sv",
    "rtl/test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "link_clk",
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occupancy_tb",
    "files": [
      "model/occupancy_model.sv",
      "tb/models/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=forwarding",
      "+test=peaks",
      "+test=resets",
      "+test=window",
      "+test=frame_gap",
      "+test=ray",
      "+test=errors",
      "+test=link_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/occupancy_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
