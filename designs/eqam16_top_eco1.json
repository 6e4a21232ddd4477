{
  "top": "eqam16_top",
  "files": [
    "build/eqam16/eco1/src/rtl/eqam16/eqam_pkg.sv",
    "build/eqam16/eco1/src/rtl/clock_gate.sv",
    "build/eqam16/eco1/src/rtl/reset_sync.sv",
    "build/eqam16/eco1/src/rtl/synchronizer.sv",
    "build/eqam16/eco1/src/rtl/ts_checksum.sv",
    "build/eqam16/eco1/src/rtl/rs_step.sv",
    "build/eqam16/eco1/src/rtl/randomizer_step.sv",
    "build/eqam16/eco1/src/rtl/trellis_coder.sv",
    "build/eqam16/eco1/src/rtl/bank_ram.sv",
    "build/eqam16/eco1/src/rtl/ctx_ram.sv",
    "build/eqam16/eco1/src/rtl/part_bist_slave.sv",
    "build/eqam16/eco1/src/rtl/part_timeline.sv",
    "build/eqam16/eco1/src/rtl/part_ingress.sv",
    "build/eqam16/eco1/src/rtl/part_encoder.sv",
    "build/eqam16/eco1/src/rtl/part_output.sv",
    "build/eqam16/eco1/src/rtl/eqam16/eqam_part.sv",
    "build/eqam16/eco1/src/rtl/top_channel.sv",
    "build/eqam16/eco1/src/rtl/top_ingress.sv",
    "build/eqam16/eco1/src/rtl/eqam16/top_strip.sv",
    "build/eqam16/eco1/src/rtl/top_crossing.sv",
    "build/eqam16/eco1/src/rtl/eqam16/event_counter.sv",
    "build/eqam16/eco1/src/rtl/eqam16/top_status.sv",
    "build/eqam16/eco1/src/rtl/ahb_crossing.sv",
    "build/eqam16/eco1/src/rtl/eqam16/ahb_slave.sv",
    "build/eqam16/eco1/src/rtl/bist_sequencer.sv",
    "build/eqam16/eco1/src/rtl/eqam16/eqam16_part.sv",
    "build/eqam16/eco1/src/rtl/eqam16/eqam16_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eqam_tb",
    "files": [
      "build/eqam16/eco1/src/tb/tb_pkg.sv",
      "build/eqam16/eco1/src/tb/tb_ahb_master.sv",
      "build/eqam16/eco1/src/tb/tb_stream_mux.sv",
      "build/eqam16/eco1/src/tb/tb_symbol_check.sv",
      "build/eqam16/eco1/src/tb/eqam_tb.sv"
    ],
    "inc": [],
    "defines": [
      "EQAM16",
      "ECO1"
    ],
    "data": [
      "build/eqam16/eco1/src/tb/vectors16"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=aligned",
      "+test=late",
      "+test=errors",
      "+test=races",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_crossing",
      "+test=reset_random +seed=1 +ctx_stuck=31",
      "+test=reset_random +seed=2 +sram_stuck=63"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eqam_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "eqam16_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/layout.mk",
    "sdc": [
      "constraints/eqam16_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_constant_symbols",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T J.83 (12/2007) Annex B"
    ]
  }
}
