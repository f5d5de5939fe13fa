{
  "top": "jtx_link",
  "files": [
    "rtl/jtx_sync.sv",
    "rtl/jtx_reset_sync.sv",
    "rtl/jtx_clock_gate.sv",
    "rtl/jtx_clock_mux.sv",
    "rtl/jtx_sram.sv",
    "rtl/jtx_sample_buffer.sv",
    "rtl/jtx_mapper.sv",
    "rtl/jtx_rs_encoder.sv",
    "rtl/jtx_pingpong.sv",
    "rtl/jtx_framer.sv",
    "rtl/jtx_lane_fifo.sv",
    "rtl/jtx_obs_stage.sv",
    "rtl/jtx_regs.sv",
    "rtl/jtx_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "dclk",
      "period_ns": 1.333334,
      "target_ns": 1.333334
    },
    {
      "port": "aclk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "wclk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "lclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jtx_link_tb",
    "files": [
      "tb/jtx_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jtx_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/jtx_link.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RSDL ASIC functional specification (Cassini)"
    ]
  }
}