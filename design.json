{
  "top": "kintampo_mee",
  "files": [
    "rtl/mee_pkg.sv",
    "rtl/mee_clock_gate.sv",
    "rtl/mee_sram.sv",
    "rtl/mee_sbox.sv",
    "rtl/mee_round_stage.sv",
    "rtl/mee_key_store.sv",
    "rtl/mee_ring.sv",
    "rtl/mee_tweak.sv",
    "rtl/mee_hash_feed.sv",
    "rtl/mee_hash.sv",
    "rtl/mee_line_buffer.sv",
    "rtl/mee_pending.sv",
    "rtl/mee_active.sv",
    "rtl/mee_scheduler.sv",
    "rtl/mee_tag_check.sv",
    "rtl/mee_config.sv",
    "rtl/mee_mesh_port.sv",
    "rtl/mee_mem_port.sv",
    "rtl/kintampo_mee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kintampo_mee_tb",
    "files": [
      "tb/mee_reference_pkg.sv",
      "tb/mee_bench_pkg.sv",
      "tb/kintampo_mee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=known_answer",
      "+test=workload",
      "+test=read_latency",
      "+test=poison",
      "+test=ordering",
      "+test=config_traffic",
      "+test=read_burst",
      "+test=backpressure",
      "+test=write_starvation",
      "+test=reset_traffic",
      "+test=reset_stale",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mee_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
