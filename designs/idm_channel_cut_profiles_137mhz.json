{
  "top": "idm_channel",
  "files": [
    "build/release-2.3/src/rtl/idm_pkg.sv",
    "build/release-2.3/src/rtl/idm_block_decoder.sv",
    "build/release-2.3/src/rtl/idm_channel.sv",
    "build/release-2.3/src/rtl/idm_clock_gate.sv",
    "build/release-2.3/src/rtl/idm_code_gen.sv",
    "build/release-2.3/src/rtl/idm_correlator.sv",
    "build/release-2.3/src/rtl/idm_decode_scale.sv",
    "build/release-2.3/src/rtl/idm_erasure_table.sv",
    "build/release-2.3/src/rtl/idm_hadamard.sv",
    "build/release-2.3/src/rtl/idm_magnitude.sv",
    "build/release-2.3/src/rtl/idm_profile_store.sv",
    "build/release-2.3/src/rtl/idm_profile_table.sv",
    "build/release-2.3/src/rtl/idm_profile_writer.sv",
    "build/release-2.3/src/rtl/idm_rp_slice.sv",
    "build/release-2.3/src/rtl/idm_sram_2p.sv",
    "build/release-2.3/src/rtl/idm_word_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "markhor_idm_tb",
    "files": [
      "build/release-2.3/src/rtl/idm_adder_tree.sv",
      "build/release-2.3/src/rtl/idm_detector.sv",
      "build/release-2.3/src/rtl/idm_lag_queue.sv",
      "build/release-2.3/src/rtl/idm_noise_floor.sv",
      "build/release-2.3/src/rtl/idm_period_ctrl.sv",
      "build/release-2.3/src/rtl/idm_regfile.sv",
      "build/release-2.3/src/rtl/idm_reset_ctrl.sv",
      "build/release-2.3/src/rtl/idm_reset_sync.sv",
      "build/release-2.3/src/rtl/idm_ring_core.sv",
      "build/release-2.3/src/rtl/idm_ring_node.sv",
      "build/release-2.3/src/rtl/idm_sample_pipe.sv",
      "build/release-2.3/src/rtl/idm_skid.sv",
      "build/release-2.3/src/rtl/idm_slot_scheduler.sv",
      "build/release-2.3/src/rtl/idm_squarer.sv",
      "build/release-2.3/src/rtl/idm_sram_1p.sv",
      "build/release-2.3/src/rtl/idm_sync.sv",
      "build/release-2.3/src/rtl/idm_threshold.sv",
      "build/release-2.3/src/rtl/markhor_idm.sv",
      "build/release-2.3/src/rtl/idm_rp_skid.sv",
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
      "+test=lag_sweep",
      "+test=core_reset",
      "+test=stalls",
      "+test=decoder",
      "+test=burst",
      "+test=long_hold",
      "+test=late_edge",
      "+test=hold_past_32",
      "+test=pause_after_hold",
      "+test=repeat_after_hold",
      "+test=reset_after_hold"
    ],
    "instance": "dut.u_chan0"
  },
  "spec": "doc/plan.rst",
  "model": "build/release-2.3/src/model/idm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade_150mhz/idm_channel.tcl",
    "sdc": [
      "constraints/idm_channel.func.sdc",
      "constraints/idm_channel.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
