{
  "top": "tou",
  "files": [
    "rtl/tou_pkg.sv",
    "rtl/tou_clock_gate.sv",
    "rtl/tou_reset_sync.sv",
    "rtl/tou_sram_64x256.sv",
    "rtl/tou_buffer_bank.sv",
    "rtl/tou_line_buffer.sv",
    "rtl/tou_intake.sv",
    "rtl/tou_dep_matrix.sv",
    "rtl/tou_entry_table.sv",
    "rtl/tou_picker.sv",
    "rtl/tou_issue.sv",
    "rtl/tou_release.sv",
    "rtl/tou_delivery.sv",
    "rtl/tou_axi_regs.sv",
    "rtl/tou.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tou_tb",
    "files": [
      "model/fakeram7_64x256.sv",
      "model/tou_reference.sv",
      "tb/tou_tb_pkg.sv",
      "tb/tou_dispatcher.sv",
      "tb/tou_mx_model.sv",
      "tb/tou_l2_model.sv",
      "tb/tou_axi_master.sv",
      "tb/tou_scoreboard.sv",
      "tb/tou_tests.sv",
      "tb/tou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=registers,illegal",
      "+test=latency",
      "+test=fences",
      "+test=tiles",
      "+test=resets",
      "+test=contract",
      "+test=models",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=write_port"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tou_reference.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tou_func.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
