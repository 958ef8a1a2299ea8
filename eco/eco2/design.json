{
  "top": "precoder_engine",
  "files": [
    "build/eco2/rtl/precoder_pkg.sv",
    "build/eco2/rtl/precoder_tables_pkg.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/bank_sram.sv",
    "build/eco2/rtl/report_parser.sv",
    "build/eco2/rtl/coefficient_store.sv",
    "build/eco2/rtl/basis_expansion.sv",
    "build/eco2/rtl/normalizer.sv",
    "build/eco2/rtl/table_loader.sv",
    "build/eco2/rtl/read_scheduler.sv",
    "build/eco2/rtl/gather_crossbar.sv",
    "build/eco2/rtl/mac_lane.sv",
    "build/eco2/rtl/adder_tree.sv",
    "build/eco2/rtl/output_stage.sv",
    "build/eco2/rtl/control_regs.sv",
    "build/eco2/rtl/precoder_engine.sv"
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
    "files": ["build/eco2/tb/precoder_if.sv", "build/eco2/tb/bench_pkg.sv",
              "build/eco2/tb/bench_agents_pkg.sv", "build/eco2/tb/bench_runs_pkg.sv",
              "build/eco2/tb/precoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=directed",
                 "+test=malformed",
                 "+test=loads,holds,load_wait,load_order,load_behind",
                 "+test=stall,floor_rate,busy", "+test=regs", "+test=phases",
                 "+test=reset_core",
                 "+test=reset_ctrl", "+test=reset_min", "+test=stall_count"]
  },
  "spec": "doc/plan.rst",
  "model": "model/precoder_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/precoder_engine_func.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
