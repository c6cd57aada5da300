{
  "top": "mwf_engine",
  "files": [
    "rtl/mwf_clock_gate.sv",
    "rtl/mwf_sync.sv",
    "rtl/mwf_reset_sync.sv",
    "rtl/mwf_sram_256x32.sv",
    "rtl/mwf_sram_512x64.sv",
    "rtl/mwf_sram_256x64.sv",
    "rtl/mwf_sample_input.sv",
    "rtl/mwf_sequencer.sv",
    "rtl/mwf_update_lane.sv",
    "rtl/mwf_update.sv",
    "rtl/mwf_bank_mux.sv",
    "rtl/mwf_solver_mult.sv",
    "rtl/mwf_sat_acc.sv",
    "rtl/mwf_solver_round.sv",
    "rtl/mwf_solver_lane.sv",
    "rtl/mwf_solver_queue.sv",
    "rtl/mwf_solver_regfile.sv",
    "rtl/mwf_solver.sv",
    "rtl/mwf_rsqrt.sv",
    "rtl/mwf_weight_port.sv",
    "rtl/mwf_reg_port.sv",
    "rtl/mwf_reg_file.sv",
    "rtl/mwf_mem_test.sv",
    "rtl/mwf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "mwf_engine_tb",
    "files": [
      "tb/mwf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=partial +then=memtest_reset",
      "+test=idle +then=idle_start",
      "+test=reset_core +then=memtest_launch",
      "+test=reset_reg +then=short_reset",
      "+test=stream +then=release_edge",
      "+test=collide +then=merge",
      "+test=regs +then=memtest",
      "+test=onset +then=settled",
      "+test=queue +then=memtest_update",
      "+test=loud +then=memtest_frames",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mwf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mwf_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
