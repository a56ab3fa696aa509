{
  "top": "psa",
  "files": [
    "rtl/psa_clock_gate.sv",
    "rtl/psa_sram.sv",
    "rtl/psa_reset.sv",
    "rtl/psa_stream_in.sv",
    "eco/single_event/psa_packet.sv",
    "rtl/psa_ingest.sv",
    "rtl/psa_loader.sv",
    "rtl/psa_lane.sv",
    "rtl/psa_reduce.sv",
    "rtl/psa_sequencer.sv",
    "rtl/psa_result.sv",
    "rtl/psa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psa_tb",
    "files": [
      "tb/psa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lanes=7 +case=workload_l7",
      "+test=stops +init_reset=1 +lanes=7 +case=stops_l7",
      "+test=config +lanes=7 +case=config_l7",
      "+test=biggrid +lanes=7 +case=biggrid_l7",
      "+test=groups +lanes=7 +case=groups_l7",
      "+test=errors +init_reset=1 +lanes=7 +case=errors_l7",
      "+test=reset_event +init_reset=1 +lanes=7 +case=reset_event_l7",
      "+test=reset_pass +reset_cycles=6 +lanes=7 +case=reset_pass_l7",
      "+test=reset_result +reset_cycles=2 +lanes=7 +case=reset_result_l7",
      "+test=random +seed=1 +init_reset=1 +lanes=7 +case=random_l7",
      "+test=random +seed=2 +stall=burst +lanes=7 +case=random_l7",
      "+test=config +seed=3 +stall=burst +lanes=7 +case=config_l7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psa_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psa_func_120.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "PSA_LANES": "7"
  }
}