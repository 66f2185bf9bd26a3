{
  "top": "tag_bank",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/tag_sram.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/plru_tree.sv",
    "rtl/tag_bank_plru.sv",
    "rtl/tag_bank_way_check.sv",
    "rtl/tag_bank.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "aphidel_hs_tb",
    "files": [
      "rtl/aphidel_pkg.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_copy.sv",
      "rtl/hasher.sv",
      "rtl/mesh_ingress.sv",
      "rtl/mesh_egress.sv",
      "rtl/d2d_tx.sv",
      "rtl/d2d_rx.sv",
      "rtl/cfg_regs.sv",
      "rtl/retry_queue.sv",
      "rtl/forward_table.sv",
      "rtl/result_merge.sv",
      "rtl/command_build.sv",
      "rtl/lookup_record.sv",
      "rtl/write_mirror.sv",
      "rtl/issue_stage.sv",
      "rtl/aphidel_hs.sv",
      "tb/aphidel_hs_model.sv",
      "tb/aphidel_hs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=collide",
      "+test=evict",
      "+test=backpressure",
      "+test=errors",
      "+test=registers",
      "+test=random",
      "+test=random_hot",
      "+test=ecc_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/aphidel_hs_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tag_bank/config.mk",
    "sdc": [
      "constraints/tag_bank_func.sdc",
      "constraints/tag_bank_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Processor Design in 3D Die-Stacking Technologies",
      "PicoServer: Using 3D Stacking Technology"
    ]
  }
}
