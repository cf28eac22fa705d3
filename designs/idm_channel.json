{
  "top": "idm_channel",
  "files": [
    "rtl/idm_pkg.sv",
    "rtl/idm_block_decoder.sv",
    "rtl/idm_channel.sv",
    "rtl/idm_clock_gate.sv",
    "rtl/idm_code_gen.sv",
    "rtl/idm_correlator.sv",
    "rtl/idm_decode_scale.sv",
    "rtl/idm_erasure_table.sv",
    "rtl/idm_hadamard.sv",
    "rtl/idm_magnitude.sv",
    "rtl/idm_profile_store.sv",
    "rtl/idm_profile_table.sv",
    "rtl/idm_profile_writer.sv",
    "rtl/idm_rp_slice.sv",
    "rtl/idm_sram_2p.sv",
    "rtl/idm_word_buffer.sv"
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
      "rtl/idm_adder_tree.sv",
      "rtl/idm_detector.sv",
      "rtl/idm_lag_queue.sv",
      "rtl/idm_noise_floor.sv",
      "rtl/idm_period_ctrl.sv",
      "rtl/idm_regfile.sv",
      "rtl/idm_reset_ctrl.sv",
      "rtl/idm_reset_sync.sv",
      "rtl/idm_ring_core.sv",
      "rtl/idm_ring_node.sv",
      "rtl/idm_sample_pipe.sv",
      "rtl/idm_skid.sv",
      "rtl/idm_slot_scheduler.sv",
      "rtl/idm_squarer.sv",
      "rtl/idm_sram_1p.sv",
      "rtl/idm_sync.sv",
      "rtl/idm_threshold.sv",
      "rtl/markhor_idm.sv",
      "tb/idm_ring_host.sv",
      "tb/idm_rp_source.sv",
      "tb/idm_dec_sink.sv",
      "tb/idm_made_cases.sv",
      "tb/markhor_idm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=lag_sweep",
      "+test=core_reset",
      "+test=stalls",
      "+test=decoder",
      "+test=burst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/idm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/idm_channel.tcl",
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
