{
  "top": "katabatic_cir",
  "files": [
    "rtl/kc_sync2.sv",
    "rtl/kc_reset_sync.sv",
    "rtl/kc_clock_gate.sv",
    "rtl/kc_mux.sv",
    "rtl/kc_bank_ram.sv",
    "rtl/kc_code_ram.sv",
    "rtl/kc_lag_ram.sv",
    "rtl/kc_cos_table.sv",
    "rtl/kc_twiddle.sv",
    "rtl/kc_butterfly.sv",
    "rtl/kc_opfile.sv",
    "rtl/kc_accumulator.sv",
    "rtl/kc_loader.sv",
    "rtl/kc_sequencer.sv",
    "rtl/kc_engine.sv",
    "rtl/kc_ring_node.sv",
    "rtl/kc_config_sync.sv",
    "rtl/katabatic_cir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "katabatic_cir_tb",
    "files": [
      "tb/katabatic_cir_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ramp",
      "+test=drift",
      "+test=scaling",
      "+test=wrap",
      "+test=framing",
      "+test=backpressure",
      "+test=commit",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=capture",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/katabatic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FFT-Based Correlator Design for GNSS Receiver Using High-Level Synthesis, section 5.1.1"
    ]
  }
}
