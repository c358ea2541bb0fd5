{
  "top": "sutlej_hbu",
  "files": [
    "rtl/hbu_clock_gate.sv",
    "rtl/hbu_sync.sv",
    "rtl/hbu_reset_sync.sv",
    "rtl/hbu_sram_256x128.sv",
    "rtl/hbu_sram_256x64.sv",
    "rtl/hbu_sram_256x32.sv",
    "rtl/hbu_sram_64x256.sv",
    "rtl/hbu_tex_stage.sv",
    "rtl/hbu_tex_pipe.sv",
    "rtl/hbu_state_store.sv",
    "rtl/hbu_intake.sv",
    "rtl/hbu_binning.sv",
    "rtl/hbu_dispatch.sv",
    "rtl/hbu_return.sv",
    "rtl/hbu_resume.sv",
    "rtl/hbu_regs.sv",
    "rtl/hbu_bist.sv",
    "rtl/sutlej_hbu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hbu_tb",
    "files": ["tb/hbu_fault_pkg.sv", "tb/hbu_tb_pkg.sv", "tb/hbu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=errors",
      "+test=limits",
      "+test=registers",
      "+test=bist",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hbu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_intake_interval_ps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
