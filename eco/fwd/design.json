{
  "top": "tou",
  "files": [
    "build/fwd/rtl/tou_pkg.sv",
    "build/fwd/rtl/tou_clock_gate.sv",
    "build/fwd/rtl/tou_reset_sync.sv",
    "build/fwd/rtl/tou_sram_64x256.sv",
    "build/fwd/rtl/tou_buffer_bank.sv",
    "build/fwd/rtl/tou_line_buffer.sv",
    "build/fwd/rtl/tou_intake.sv",
    "build/fwd/rtl/tou_dep_matrix.sv",
    "build/fwd/rtl/tou_entry_table.sv",
    "build/fwd/rtl/tou_picker.sv",
    "build/fwd/rtl/tou_issue.sv",
    "build/fwd/rtl/tou_release.sv",
    "build/fwd/rtl/tou_delivery.sv",
    "build/fwd/rtl/tou_axi_regs.sv",
    "build/fwd/rtl/tou_forward.sv",
    "build/fwd/rtl/tou.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tou_tb",
    "files": [
      "build/fwd/model/fakeram7_64x256.sv",
      "build/fwd/model/tou_reference.sv",
      "build/fwd/tb/tou_tb_pkg.sv",
      "build/fwd/tb/tou_dispatcher.sv",
      "build/fwd/tb/tou_mx_model.sv",
      "build/fwd/tb/tou_l2_model.sv",
      "build/fwd/tb/tou_axi_master.sv",
      "build/fwd/tb/tou_scoreboard.sv",
      "build/fwd/tb/tou_tests.sv",
      "build/fwd/tb/tou_tb.sv"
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
      "+test=write_port",
      "+test=forwarding"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fwd/model/tou_reference.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tou_func.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
