{
  "top": "gyor_vmu",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/bank_lines.sv",
    "rtl/bank_link.sv",
    "rtl/bank_miss.sv",
    "rtl/bank_pipe.sv",
    "rtl/bank_store.sv",
    "rtl/gyor_vmu.sv",
    "rtl/vmu_agu.sv",
    "rtl/vmu_apb.sv",
    "rtl/vmu_arbiter.sv",
    "rtl/vmu_bank.sv",
    "rtl/vmu_crossbar.sv",
    "rtl/vmu_crossbar_slice.sv",
    "rtl/vmu_l2tlb.sv",
    "rtl/vmu_lane_addr.sv",
    "rtl/vmu_request.sv",
    "rtl/vmu_reset.sv",
    "rtl/vmu_return.sv",
    "rtl/vmu_sram_128x64.sv",
    "rtl/vmu_sram_256x64.sv",
    "rtl/vmu_sram_64x28.sv",
    "rtl/vmu_sync.sv",
    "rtl/vmu_utlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gyor_vmu_tb",
    "files": [
      "tb/vmu_ref_pkg.sv",
      "tb/vmu_l2_link.sv",
      "tb/vmu_ptw_model.sv",
      "tb/vmu_apb_master.sv",
      "tb/gyor_vmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency+wbuf+store_rate +seed=2",
      "+test=miss +seed=3",
      "+test=tlb +seed=4",
      "+test=review2+queue+tail +seed=12",
      "+test=modes +seed=5",
      "+test=reset_core+testmode +seed=6",
      "+test=reset_apb +seed=7",
      "+test=random_start +seed=8 +verilator+rand+reset+2",
      "+test=models +seed=9",
      "+test=sweep +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vmu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "rtl/macros/fakeram7_64x28.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.sv"
    },
    {
      "name": "vmu_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gyor_vmu/config.mk",
    "sdc": [
      "flow/gyor_vmu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conflict_free_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
