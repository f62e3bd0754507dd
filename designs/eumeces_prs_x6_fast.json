{
  "top": "eumeces_prs_x6_fast",
  "files": [
    "rtl/eumeces_prs_x6_fast_level.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sram_64x28.sv",
    "rtl/prs_sram_64x21.sv",
    "rtl/prs_reg_port.sv",
    "rtl/prs_access.sv",
    "rtl/prs_control.sv",
    "rtl/prs_parser.sv",
    "rtl/prs_rules.sv",
    "rtl/prs_front.sv",
    "rtl/prs_tables.sv",
    "rtl/prs_extractor.sv",
    "rtl/prs_fixed_fields.sv",
    "rtl/prs_merge.sv",
    "rtl/prs_back.sv",
    "rtl/eumeces_prs_x6_fast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eumeces_prs_tb",
    "files": [
      "model/prs_model_pkg.sv",
      "tb/eumeces_prs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stacks",
      "+test=profiles",
      "+test=registers",
      "+test=contention",
      "+test=enable",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=length",
      "+test=parity"
    ],
    "defines": {
      "PRS_TOP": "eumeces_prs_x6_fast"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/prs_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
