{
  "top": "v0f",
  "files": [
    "rtl/v0f_pkg.sv",
    "rtl/step_float_pkg.sv",
    "rtl/lane_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_port.sv",
    "rtl/sram_fifo.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/track_loader.sv",
    "rtl/pair_generator.sv",
    "rtl/carry_save_tree.sv",
    "rtl/step_multiplier_array.sv",
    "rtl/step_fused_unit.sv",
    "rtl/step_adder.sv",
    "rtl/reciprocal_seed.sv",
    "rtl/pair_constants.sv",
    "rtl/newton_lane.sv",
    "rtl/lane_scheduler.sv",
    "rtl/selection_multiplier.sv",
    "rtl/selection_compressor.sv",
    "rtl/selection_mac.sv",
    "rtl/selection_float_to_fixed.sv",
    "rtl/selection_energy.sv",
    "rtl/selection_slotted.sv",
    "rtl/selection_shared.sv",
    "rtl/selection_unit.sv",
    "rtl/result_writer.sv",
    "rtl/register_apb.sv",
    "rtl/register_core.sv",
    "rtl/register_file.sv",
    "rtl/v0f.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "v0f_tb",
    "files": ["tb/v0f_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=apply",
      "+test=limits",
      "+test=fifo_full",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/v0f_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/v0f_func.sdc"]},
  "goal": {"figure": "bench_step_slot_use_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
