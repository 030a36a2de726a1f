{
  "top": "smmu_write",
  "files": [
    "build/eco/walk_cache_off/rtl/smmu_pkg.sv",
    "build/eco/walk_cache_off/rtl/clock_gate.sv",
    "build/eco/walk_cache_off/rtl/synchronizer.sv",
    "build/eco/walk_cache_off/rtl/count_compare.sv",
    "build/eco/walk_cache_off/rtl/count_increment.sv",
    "build/eco/walk_cache_off/rtl/find_first_set.sv",
    "build/eco/walk_cache_off/rtl/find_oldest.sv",
    "build/eco/walk_cache_off/rtl/onehot_encode.sv",
    "build/eco/walk_cache_off/rtl/slot_lookup.sv",
    "build/eco/walk_cache_off/rtl/secded_encode.sv",
    "build/eco/walk_cache_off/rtl/secded_decode.sv",
    "build/eco/walk_cache_off/rtl/sram_db_64x256.sv",
    "build/eco/walk_cache_off/rtl/sram_ctx_256x128.sv",
    "build/eco/walk_cache_off/rtl/sram_tlb_256x256.sv",
    "build/eco/walk_cache_off/rtl/sram_wc_256x64.sv",
    "build/eco/walk_cache_off/rtl/sram_cnt_64x64.sv",
    "build/eco/walk_cache_off/rtl/smmu_ingress.sv",
    "build/eco/walk_cache_off/rtl/smmu_data_buffer.sv",
    "build/eco/walk_cache_off/rtl/smmu_context.sv",
    "build/eco/walk_cache_off/rtl/smmu_tlb.sv",
    "build/eco/walk_cache_off/rtl/smmu_walker.sv",
    "build/eco/walk_cache_off/rtl/smmu_translate.sv",
    "build/eco/walk_cache_off/rtl/smmu_sync.sv",
    "build/eco/walk_cache_off/rtl/smmu_egress.sv",
    "build/eco/walk_cache_off/rtl/smmu_ring.sv",
    "build/eco/walk_cache_off/rtl/smmu_registers.sv",
    "build/eco/walk_cache_off/rtl/smmu_write.sv"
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
      "build/eco/walk_cache_off/tb/smmu_write_tb.sv"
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
  "model": "build/eco/walk_cache_off/model/smmu_model.py",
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
