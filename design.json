{
  "top": "reproj",
  "files": [
    "rtl/reproj_pkg.sv",
    "rtl/sram_strip.sv",
    "rtl/sram_staging.sv",
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/isp_ingest.sv",
    "rtl/staging_fifo.sv",
    "rtl/strip_drain.sv",
    "rtl/strip_buffer.sv",
    "rtl/ring_chain.sv",
    "rtl/ring_sync.sv",
    "rtl/setup_mult.sv",
    "rtl/slice_setup.sv",
    "rtl/proj_divide.sv",
    "rtl/coord_gen.sv",
    "rtl/range_check.sv",
    "rtl/gather.sv",
    "rtl/bilinear.sv",
    "rtl/comp_port.sv",
    "rtl/reproj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reproj_tb",
    "files": [
      "model/reproj_model.sv",
      "tb/reproj_tb_pkg.sv",
      "tb/reproj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=border",
      "+test=slices",
      "+test=core_reset",
      "+test=camera_errors",
      "+test=ring",
      "+test=config_update",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reproj_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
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
