{
  "top": "precoder_engine",
  "files": [
    "rtl/precoder_pkg.sv",
    "rtl/precoder_tables_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_sram.sv",
    "rtl/report_parser.sv",
    "rtl/coefficient_store.sv",
    "rtl/basis_expansion.sv",
    "rtl/normalizer.sv",
    "rtl/table_loader.sv",
    "rtl/read_scheduler.sv",
    "rtl/gather_crossbar.sv",
    "rtl/mac_lane.sv",
    "rtl/adder_tree.sv",
    "rtl/output_stage.sv",
    "rtl/control_regs.sv",
    "rtl/precoder_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.904225, "target_ns": 0.904225},
    {"port": "ctrl_clk", "period_ns": 1.80845, "target_ns": 1.80845}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "precoder_tb",
    "files": ["tb/precoder_if.sv", "tb/bench_pkg.sv", "tb/bench_agents_pkg.sv",
              "tb/bench_runs_pkg.sv", "tb/precoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=directed",
                 "+test=malformed",
                 "+test=loads,holds,load_wait,load_order,load_behind",
                 "+test=stall,floor_rate,busy", "+test=regs", "+test=phases",
                 "+test=reset_core",
                 "+test=reset_ctrl", "+test=reset_min"]
  },
  "spec": "doc/plan.rst",
  "model": "model/precoder_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/precoder_engine_func.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
