{
  "top": "trigger_summary",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/compare_unit.sv",
    "rtl/config_ring.sv",
    "rtl/datapath_reset.sv",
    "rtl/event_manager.sv",
    "rtl/frame_store.sv",
    "rtl/median_unit.sv",
    "rtl/memory_test.sv",
    "rtl/partner_rx.sv",
    "rtl/partner_tx.sv",
    "rtl/patch_engine.sv",
    "rtl/readout_sequencer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_store.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/synchronizer.sv",
    "rtl/tower_input.sv",
    "rtl/trigger_summary.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trigger_summary_tb",
    "files": [
      "tb/trigger_tb_pkg.sv",
      "tb/trigger_summary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reference_events.hex",
      "tests/cases/memory_test_cases.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=5",
      "+test=frames +sram_fault=stuck1 +sram_fault_macro=.gamma. +sram_fault_address=200 +sram_fault_bit=31",
      "+test=partner",
      "+test=slots +sram_fault=address +sram_fault_macro=.jet. +sram_fault_address=60 +sram_fault_other=253 +sram_fault1=stuck0 +sram_fault_macro1=.jet. +sram_fault_address1=61 +sram_fault_bit1=35",
      "+test=level1 +sram_fault=bitline +sram_fault_macro=.gamma. +sram_fault_bit=27 +sram_fault_value=1",
      "+test=ring +seed=7",
      "+test=resets +sram_fault=stuck0 +sram_fault_macro=.gamma. +sram_fault_address=37 +sram_fault_bit=29",
      "+test=pairing",
      "+test=powerup",
      "+test=memory"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trigger_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
