{
  "top": "falaise_tcr",
  "files": [
    "build/release-1.2/src/rtl/falaise_pkg.sv",
    "build/release-1.2/src/rtl/cell_reset_sync.sv",
    "build/release-1.2/src/rtl/cell_sync.sv",
    "build/release-1.2/src/rtl/csr_ahb.sv",
    "build/release-1.2/src/rtl/csr_cdc.sv",
    "build/release-1.2/src/rtl/falaise_tcr.sv",
    "build/release-1.2/src/rtl/link_array.sv",
    "build/release-1.2/src/rtl/lowest_index_encoder.sv",
    "build/release-1.2/src/rtl/match_array.sv",
    "build/release-1.2/src/rtl/min_tree.sv",
    "build/release-1.2/src/rtl/pair_compare.sv",
    "build/release-1.2/src/rtl/result_out.sv",
    "build/release-1.2/src/rtl/row_pair_net.sv",
    "build/release-1.2/src/rtl/seg_ingest.sv",
    "build/release-1.2/src/rtl/window_ctrl.sv",
    "build/release-1.2/src/rtl/window_store.sv",
    "build/release-1.2/src/rtl/ihp/cell_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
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
      "sync": true
    }
  ],
  "bench": {
    "top": "falaise_tb",
    "files": [
      "build/release-1.2/src/tb/falaise_stream_rules.sv",
      "build/release-1.2/src/tb/falaise_ahb_rules.sv",
      "build/release-1.2/src/tb/falaise_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release-1.2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +hclk_ns=20",
      "+test=partial +hclk_ns=20",
      "+test=backpressure +hclk_ns=20",
      "+test=core_reset +hclk_ns=20",
      "+test=bus_reset +hclk_ns=20",
      "+test=both_resets +hclk_ns=20",
      "+test=ahb +hclk_ns=20",
      "+test=config +hclk_ns=20",
      "+test=config_race +hclk_ns=20",
      "+test=sweeps +hclk_ns=20",
      "+test=ties +hclk_ns=20",
      "+test=clusters +hclk_ns=20",
      "+test=config_starve +hclk_ns=20"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release-1.2/src/model/falaise_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/setup.tcl",
    "sdc": [
      "constraints/ihp/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
