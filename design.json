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
    "rtl/jtx_lane_edge.sv",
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
      "tb/jtx_tb_rs_pkg.sv",
      "tb/jtx_link_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/jtx_tb_settings.svh",
      "tb/jtx_tb_source.svh",
      "tb/jtx_tb_axi.svh",
      "tb/jtx_tb_receiver.svh",
      "tb/jtx_tb_common.svh",
      "tb/jtx_tb_tests.svh",
      "tb/jtx_tb_tests_control.svh",
      "tb/jtx_tb_tests_reset.svh",
      "tests/cases/kat_workload.meta",
      "tests/cases/kat_workload.stim.hex",
      "tests/cases/kat_workload.lanes.hex",
      "tests/cases/kat_fill.meta",
      "tests/cases/kat_fill.stim.hex",
      "tests/cases/kat_fill.lanes.hex",
      "tests/cases/kat_control.meta",
      "tests/cases/kat_control.stim.hex",
      "tests/cases/kat_control.lanes.hex",
      "tests/cases/kat_sysref.meta",
      "tests/cases/kat_sysref.stim.hex",
      "tests/cases/kat_sysref.lanes.hex",
      "tests/cases/rs_codeword.hex",
      "tests/cases/rs_codeword_flipped.hex"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload +wphase=300",
      "+test=latency +wphase=666 +jitter=3 +seed=1",
      "+test=latency_phase +wphase=0 +jitter=3 +seed=2",
      "+test=kat +wphase=450",
      "+test=registers +wphase=100",
      "+test=sysref +wphase=850",
      "+test=fill +wphase=200",
      "+test=patterns +wphase=600",
      "+test=reset_lclk +wphase=40",
      "+test=reset_dclk +wphase=520",
      "+test=reset_aclk +wphase=380",
      "+test=reset_wclk +wphase=760"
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