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
    "build/release-1.2/src/rtl/asap7/cell_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "+test=workload +hclk_ns=2.5",
      "+test=partial +hclk_ns=2.5",
      "+test=backpressure +hclk_ns=2.5",
      "+test=core_reset +hclk_ns=2.5",
      "+test=bus_reset +hclk_ns=2.5",
      "+test=both_resets +hclk_ns=2.5",
      "+test=ahb +hclk_ns=2.5",
      "+test=config +hclk_ns=2.5",
      "+test=config_race +hclk_ns=2.5",
      "+test=sweeps +hclk_ns=2.5",
      "+test=ties +hclk_ns=2.5",
      "+test=clusters +hclk_ns=2.5",
      "+test=config_starve +hclk_ns=2.5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release-1.2/src/model/falaise_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/setup.tcl",
    "sdc": [
      "constraints/asap7/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
