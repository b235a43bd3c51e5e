{
  "top": "fbc",
  "files": [
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_2p64x64.sv",
    "rtl/fbc_sram_1p64x256.sv",
    "rtl/fbc_ring_node.sv",
    "rtl/fbc_ring_control_transfer.sv",
    "rtl/fbc_ring_count_transfer.sv",
    "rtl/fbc_ring.sv",
    "rtl/fbc_wake.sv",
    "rtl/fbc_input.sv",
    "rtl/fbc_dpcm.sv",
    "rtl/fbc_raw_store.sv",
    "rtl/fbc_engine_distance.sv",
    "rtl/fbc_engine_divider.sv",
    "rtl/fbc_engine.sv",
    "rtl/fbc_candidates.sv",
    "rtl/fbc_decide.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_output.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb_body.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench",
      "tests/cases/force_raw",
      "tests/cases/wake"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=frame",
      "+test=corner",
      "+test=resets",
      "+test=release",
      "+test=ring",
      "+test=stalls +seed=2",
      "+test=ring +seed=2",
      "+test=raw_frames",
      "+test=raw_mode",
      "+test=raw_mode +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fbc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
