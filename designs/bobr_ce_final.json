{
  "top": "bobr_ce",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/event_counter.sv",
    "rtl/cmd_decoder.sv",
    "rtl/sts_encoder.sv",
    "rtl/reg_bank.sv",
    "rtl/kf_ring.sv",
    "rtl/seq.sv",
    "rtl/traj_product_tree.sv",
    "rtl/traj_pending.sv",
    "rtl/traj_unit.sv",
    "rtl/hist_buf.sv",
    "rtl/farrow.sv",
    "rtl/cordic_rot.sv",
    "rtl/gain_mul.sv",
    "rtl/combiner.sv",
    "rtl/noise_gen.sv",
    "rtl/bobr_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bobr_ce_tb",
    "files": [
      "tb/bobr_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=kinematics",
      "+test=taps",
      "+test=chirp",
      "+test=wrap",
      "+test=final_noise",
      "+test=cadence",
      "+test=resets_host",
      "+test=resets_core",
      "+test=resets_both",
      "+test=ring"
    ],
    "defines": {
      "BOBR_CE_FINAL": "1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/bobr_ce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 44
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "BOBR_CE_FINAL": "1"
  }
}
