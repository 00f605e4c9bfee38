{
  "top": "kudu_sgw",
  "files": [
    "rtl/kudu_pkg.sv",
    "rtl/kudu_rev_base.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/sync_2ff.sv",
    "rtl/cells/tag_ram.sv",
    "rtl/cells/buf_ram.sv",
    "rtl/first_one.sv",
    "rtl/in_stage.sv",
    "rtl/rr_select.sv",
    "rtl/out_stage.sv",
    "rtl/lnk_port.sv",
    "rtl/l2_port.sv",
    "rtl/dirty_buffer.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/tag_bank.sv",
    "rtl/upg_table.sv",
    "rtl/snp_ingress.sv",
    "rtl/snp_tracker.sv",
    "rtl/rsp_builder.sv",
    "rtl/kudu_sgw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "kudu_sgw_tb",
    "files": [
      "tb/kudu_ref_model.sv",
      "tb/kudu_sgw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=races+upg_window",
      "+test=full_table",
      "+test=bank_stall",
      "+test=errors",
      "+test=buffer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/kudu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dirty_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
