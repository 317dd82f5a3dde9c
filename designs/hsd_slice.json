{
  "top": "hsd_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/addr_gen.sv",
    "rtl/bank_xbar.sv",
    "rtl/adder_tree.sv",
    "rtl/norm_threshold.sv",
    "rtl/ranker.sv",
    "rtl/hsd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "hsd_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/stream_register.sv",
      "rtl/column_stage.sv",
      "rtl/plane_in.sv",
      "rtl/slice_merge.sv",
      "rtl/cand_out.sv",
      "rtl/axil_regs.sv",
      "rtl/core_regs.sv",
      "rtl/jtag_tap.sv",
      "rtl/mbist.sv",
      "rtl/scan_ctrl.sv",
      "rtl/hsd_top.sv",
      "tb/hsd_tb_pkg.sv",
      "tb/hsd_plane_source.sv",
      "tb/hsd_cand_monitor.sv",
      "tb/hsd_axil_host.sv",
      "tb/hsd_jtag_host.sv",
      "tb/hsd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "instance": "dut.u_slice_1",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=virus",
      "+test=bist",
      "+test=noise",
      "+test=ties",
      "+test=sources",
      "+test=b0",
      "+test=resets",
      "+test=stress",
      "+test=input",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsd_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
