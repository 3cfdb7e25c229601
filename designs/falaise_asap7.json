{
  "top": "falaise_tcr",
  "files": [
    "rtl/falaise_pkg.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_sync.sv",
    "rtl/csr_ahb.sv",
    "rtl/csr_cdc.sv",
    "rtl/falaise_tcr.sv",
    "rtl/link_array.sv",
    "rtl/lowest_index_encoder.sv",
    "rtl/match_array.sv",
    "rtl/min_tree.sv",
    "rtl/pair_compare.sv",
    "rtl/result_out.sv",
    "rtl/row_pair_net.sv",
    "rtl/seg_ingest.sv",
    "rtl/window_ctrl.sv",
    "rtl/window_store.sv",
    "rtl/asap7/cell_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/falaise_stream_rules.sv",
      "tb/falaise_ahb_rules.sv",
      "tb/falaise_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=config,config_starve +hclk_ns=2.5",
      "+test=config_race +hclk_ns=2.5",
      "+test=sweeps +hclk_ns=2.5",
      "+test=ties +hclk_ns=2.5",
      "+test=clusters +valid_at_reset +hclk_ns=2.5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/falaise_model.py",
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
