{
  "top": "smmu_write",
  "files": [
    "rtl/smmu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/count_compare.sv",
    "rtl/count_increment.sv",
    "rtl/find_first_set.sv",
    "rtl/find_oldest.sv",
    "rtl/onehot_encode.sv",
    "rtl/slot_lookup.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/sram_db_64x256.sv",
    "rtl/sram_ctx_256x128.sv",
    "rtl/sram_tlb_256x256.sv",
    "rtl/sram_wc_256x64.sv",
    "rtl/sram_cnt_64x64.sv",
    "rtl/smmu_ingress.sv",
    "rtl/smmu_data_buffer.sv",
    "rtl/smmu_context.sv",
    "rtl/smmu_tlb.sv",
    "rtl/smmu_walker.sv",
    "rtl/smmu_translate.sv",
    "rtl/smmu_sync.sv",
    "rtl/smmu_egress.sv",
    "rtl/smmu_ring.sv",
    "rtl/smmu_registers.sv",
    "rtl/smmu_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smmu_write_tb",
    "files": [
      "tb/smmu_write_tb.sv",
      "tb/macro_pin_check.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=sync",
      "+test=directed",
      "+test=ecc",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=counts",
      "+test=walk_cache",
      "+test=walk_cache_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smmu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
