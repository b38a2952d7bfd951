{
  "top": "trigger_summary",
  "files": [
    "build/eco1/source/rtl/clock_gate.sv",
    "build/eco1/source/rtl/compare_unit.sv",
    "build/eco1/source/rtl/config_ring.sv",
    "build/eco1/source/rtl/event_manager.sv",
    "build/eco1/source/rtl/frame_store.sv",
    "build/eco1/source/rtl/median_unit.sv",
    "build/eco1/source/rtl/partner_rx.sv",
    "build/eco1/source/rtl/partner_tx.sv",
    "build/eco1/source/rtl/patch_engine.sv",
    "build/eco1/source/rtl/readout_sequencer.sv",
    "build/eco1/source/rtl/reset_synchronizer.sv",
    "build/eco1/source/rtl/result_store.sv",
    "build/eco1/source/rtl/sram_256x32.sv",
    "build/eco1/source/rtl/sram_512x64.sv",
    "build/eco1/source/rtl/synchronizer.sv",
    "build/eco1/source/rtl/tower_input.sv",
    "build/eco1/source/rtl/trigger_summary.sv"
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
      "build/eco1/source/tb/trigger_tb_pkg.sv",
      "build/eco1/source/tb/trigger_summary_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases/reference_events.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=5",
      "+test=frames",
      "+test=partner",
      "+test=slots",
      "+test=level1",
      "+test=ring +seed=7",
      "+test=resets",
      "+test=pairing",
      "+test=powerup",
      "+test=reference"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/source/model/trigger_model.py",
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
