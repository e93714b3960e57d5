{
  "top": "sas_beamformer",
  "files": [
    "rtl/sas_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/hold_delay.sv",
    "rtl/stave_memory.sv",
    "rtl/reference_memory.sv",
    "rtl/coefficient_memory.sv",
    "rtl/sample_ingress.sv",
    "rtl/reference_receiver.sv",
    "rtl/correlator.sv",
    "rtl/read_network.sv",
    "rtl/sine_table.sv",
    "rtl/delay_generator.sv",
    "rtl/beam_lane.sv",
    "rtl/sequencer.sv",
    "rtl/configuration.sv",
    "rtl/beam_egress.sv",
    "rtl/sas_beamformer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sample",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sas_beamformer_tb",
    "files": [
      "tb/sas_beamformer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall_random +seed=1",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_sample +release=1",
      "+test=short_pings",
      "+test=ref_timeout",
      "+test=nav_errors",
      "+test=lag_minus7",
      "+test=phases",
      "+test=early_reference"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/beamformer_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
