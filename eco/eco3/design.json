{
  "top": "reproj",
  "files": [
    "build/eco3/src/rtl/reproj_pkg.sv",
    "build/eco3/src/rtl/sram_strip.sv",
    "build/eco3/src/rtl/sram_staging.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/macro_clock_gate.sv",
    "build/eco3/src/rtl/bit_sync.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/isp_ingest.sv",
    "build/eco3/src/rtl/staging_fifo.sv",
    "build/eco3/src/rtl/strip_drain.sv",
    "build/eco3/src/rtl/strip_buffer.sv",
    "build/eco3/src/rtl/ring_chain.sv",
    "build/eco3/src/rtl/ring_sync.sv",
    "build/eco3/src/rtl/setup_mult.sv",
    "build/eco3/src/rtl/slice_setup.sv",
    "build/eco3/src/rtl/proj_divide.sv",
    "build/eco3/src/rtl/coord_gen.sv",
    "build/eco3/src/rtl/range_check.sv",
    "build/eco3/src/rtl/gather.sv",
    "build/eco3/src/rtl/bilinear.sv",
    "build/eco3/src/rtl/comp_port.sv",
    "build/eco3/src/rtl/reproj.sv"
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
      "build/eco3/src/model/reproj_model.sv",
      "build/eco3/src/tb/reproj_tb_pkg.sv",
      "build/eco3/src/tb/reproj_tb.sv"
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
  "model": "build/eco3/src/model/reproj_model.sv",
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
