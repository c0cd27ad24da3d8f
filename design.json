{
  "top": "fansipan_vaa",
  "files": [
    "rtl/vaa_pkg.sv",
    "rtl/fansipan_vaa.sv",
    "rtl/vaa_clock_gate.sv",
    "rtl/vaa_grid_reader.sv",
    "rtl/vaa_grid_writer.sv",
    "rtl/vaa_ingress.sv",
    "rtl/vaa_output_packer.sv",
    "rtl/vaa_predictor.sv",
    "rtl/vaa_register_port.sv",
    "rtl/vaa_reset_sync.sv",
    "rtl/vaa_sram_256x32.sv",
    "rtl/vaa_sram_256x64.sv",
    "rtl/vaa_sram_64x256.sv",
    "rtl/vaa_sync.sv",
    "rtl/vaa_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fansipan_vaa_tb",
    "files": [
      "tb/fansipan_vaa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=doppler",
      "+test=gaps64",
      "+test=malformed",
      "+test=saturation",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=enable",
      "+test=saturated"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vaa_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fansipan_vaa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
