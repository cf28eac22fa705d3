{
  "top": "markhor_idm",
  "files": [
    "build/release-2.3/src/rtl/idm_pkg.sv",
    "build/release-2.3/src/rtl/idm_adder_tree.sv",
    "build/release-2.3/src/rtl/idm_block_decoder.sv",
    "build/release-2.3/src/rtl/idm_channel.sv",
    "build/release-2.3/src/rtl/idm_clock_gate.sv",
    "build/release-2.3/src/rtl/idm_code_gen.sv",
    "build/release-2.3/src/rtl/idm_correlator.sv",
    "build/release-2.3/src/rtl/idm_decode_scale.sv",
    "build/release-2.3/src/rtl/idm_detector.sv",
    "build/release-2.3/src/rtl/idm_erasure_table.sv",
    "build/release-2.3/src/rtl/idm_hadamard.sv",
    "build/release-2.3/src/rtl/idm_lag_queue.sv",
    "build/release-2.3/src/rtl/idm_magnitude.sv",
    "build/release-2.3/src/rtl/idm_noise_floor.sv",
    "build/release-2.3/src/rtl/idm_period_ctrl.sv",
    "build/release-2.3/src/rtl/idm_profile_store.sv",
    "build/release-2.3/src/rtl/idm_profile_table.sv",
    "build/release-2.3/src/rtl/idm_profile_writer.sv",
    "build/release-2.3/src/rtl/idm_regfile.sv",
    "build/release-2.3/src/rtl/idm_reset_ctrl.sv",
    "build/release-2.3/src/rtl/idm_reset_sync.sv",
    "build/release-2.3/src/rtl/idm_ring_core.sv",
    "build/release-2.3/src/rtl/idm_ring_node.sv",
    "build/release-2.3/src/rtl/idm_rp_slice.sv",
    "build/release-2.3/src/rtl/idm_sample_pipe.sv",
    "build/release-2.3/src/rtl/idm_skid.sv",
    "build/release-2.3/src/rtl/idm_slot_scheduler.sv",
    "build/release-2.3/src/rtl/idm_squarer.sv",
    "build/release-2.3/src/rtl/idm_sram_1p.sv",
    "build/release-2.3/src/rtl/idm_sram_2p.sv",
    "build/release-2.3/src/rtl/idm_sync.sv",
    "build/release-2.3/src/rtl/idm_threshold.sv",
    "build/release-2.3/src/rtl/idm_word_buffer.sv",
    "build/release-2.3/src/rtl/markhor_idm.sv",
    "build/release-2.3/src/rtl/idm_rp_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "markhor_idm_tb",
    "files": [
      "build/release-2.3/src/tb/idm_ring_host.sv",
      "build/release-2.3/src/tb/idm_rp_source.sv",
      "build/release-2.3/src/tb/idm_dec_sink.sv",
      "build/release-2.3/src/tb/idm_made_cases.sv",
      "build/release-2.3/src/tb/markhor_idm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release-2.3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cut_by_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_together",
      "+test=noise_step",
      "+test=scheduler",
      "+test=stalls",
      "+test=registers",
      "+test=decoder",
      "+test=threshold",
      "+test=burst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release-2.3/src/model/idm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "idm_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade_150mhz/markhor_idm.tcl",
    "sdc": [
      "constraints/markhor_idm.func.sdc",
      "constraints/markhor_idm.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
