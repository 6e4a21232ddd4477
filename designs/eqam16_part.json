{
  "top": "eqam16_part",
  "files": [
    "rtl/eqam16/eqam_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/synchronizer.sv",
    "rtl/ts_checksum.sv",
    "rtl/rs_step.sv",
    "rtl/randomizer_step.sv",
    "rtl/trellis_coder.sv",
    "rtl/bank_ram.sv",
    "rtl/ctx_ram.sv",
    "rtl/part_bist_slave.sv",
    "rtl/part_timeline.sv",
    "rtl/part_ingress.sv",
    "rtl/part_encoder.sv",
    "rtl/part_output.sv",
    "rtl/eqam16/eqam_part.sv",
    "rtl/eqam16/eqam16_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eqam_tb",
    "files": [
      "rtl/top_channel.sv",
      "rtl/top_ingress.sv",
      "rtl/eqam16/top_strip.sv",
      "rtl/top_crossing.sv",
      "rtl/eqam16/event_counter.sv",
      "rtl/eqam16/top_status.sv",
      "rtl/ahb_crossing.sv",
      "rtl/eqam16/ahb_slave.sv",
      "rtl/bist_sequencer.sv",
      "rtl/eqam16/eqam16_top.sv",
      "build/bench/src/tb/tb_pkg.sv",
      "build/bench/src/tb/tb_ahb_master.sv",
      "build/bench/src/tb/tb_stream_mux.sv",
      "build/bench/src/tb/tb_symbol_check.sv",
      "build/bench/src/tb/eqam_tb.sv"
    ],
    "inc": [],
    "defines": [
      "EQAM16"
    ],
    "data": [
      "build/bench/src/tb/vectors16"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=aligned",
      "+test=late +then=ready_after_null",
      "+test=errors",
      "+test=races",
      "+test=registers +then=rate_bound",
      "+test=reset_core +then=reset_in_read",
      "+test=reset_fabric +then=reset_in_bist",
      "+test=reset_crossing +then=restart_under_traffic",
      "+test=reset_random +seed=1 +ctx_stuck=31",
      "+test=reset_random +seed=2 +sram_stuck=63"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eqam_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/layout.mk",
    "sdc": [
      "constraints/eqam16_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_rs_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T J.83 (12/2007) Annex B"
    ]
  }
}
