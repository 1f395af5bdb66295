{
  "top": "lane_tile",
  "files": [
    "rtl/thp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_apply.sv",
    "rtl/lane_capture_chain.sv",
    "rtl/lane_coefficients.sv",
    "rtl/lane_config_chain.sv",
    "rtl/lane_ffe.sv",
    "rtl/lane_ffe_sum.sv",
    "rtl/lane_gated_register.sv",
    "rtl/lane_output.sv",
    "rtl/lane_prefix.sv",
    "rtl/lane_recursion.sv",
    "rtl/lane_round_clip.sv",
    "rtl/lane_stage_register.sv",
    "rtl/lane_tile_control.sv",
    "rtl/lane_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jablonec_thp_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_node.sv",
      "rtl/crossing_core.sv",
      "rtl/ring_crossing.sv",
      "rtl/config_message.sv",
      "rtl/coef_sram.sv",
      "rtl/coef_loader.sv",
      "rtl/capture_sram.sv",
      "rtl/capture_buffer.sv",
      "rtl/core_regs.sv",
      "rtl/lane_control.sv",
      "rtl/jablonec_thp.sv",
      "tb/lane_model_pkg.sv",
      "tb/jablonec_thp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_coef.hex",
      "tests/cases/vectors_in.hex",
      "tests/cases/vectors_out.hex"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=reenable",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=commit",
      "+test=ring",
      "+test=capture",
      "+test=resets",
      "+test=reset_sweep",
      "+test=cut_reads",
      "+test=resets +ring_period_ns=8.06 +ring_phase_ns=0.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/thp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_tile/config.mk",
    "sdc": [
      "constraints/lane_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
