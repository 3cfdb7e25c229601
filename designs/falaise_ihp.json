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
    "rtl/ihp/cell_clock_gate.sv"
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
      "+test=workload +hclk_ns=20",
      "+test=partial +hclk_ns=20",
      "+test=backpressure +hclk_ns=20",
      "+test=core_reset +hclk_ns=20",
      "+test=bus_reset +hclk_ns=20",
      "+test=both_resets +hclk_ns=20",
      "+test=ahb +hclk_ns=20",
      "+test=config,config_starve +hclk_ns=20",
      "+test=config_race +hclk_ns=20",
      "+test=sweeps +hclk_ns=20",
      "+test=ties +hclk_ns=20",
      "+test=clusters +valid_at_reset +hclk_ns=20"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/falaise_model.py",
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
