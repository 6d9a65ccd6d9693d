{
  "top": "scppm_channel",
  "files": [
    "build/e2_dense_eco3/source/rtl/scppm_pkg.sv",
    "build/e2_dense_eco3/source/rtl/axil_regs.sv",
    "build/e2_dense_eco3/source/rtl/chan_deinterleaver.sv",
    "build/e2_dense_eco3/source/rtl/clock_gate.sv",
    "build/e2_dense_eco3/source/rtl/core_regs.sv",
    "build/e2_dense_eco3/source/rtl/crc32_update.sv",
    "build/e2_dense_eco3/source/rtl/cw_buffer.sv",
    "build/e2_dense_eco3/source/rtl/decoder.sv",
    "build/e2_dense_eco3/source/rtl/decoder_ctrl.sv",
    "build/e2_dense_eco3/source/rtl/ext_store.sv",
    "build/e2_dense_eco3/source/rtl/frame_reassembler.sv",
    "build/e2_dense_eco3/source/rtl/gated_register.sv",
    "build/e2_dense_eco3/source/rtl/gated_row_file.sv",
    "build/e2_dense_eco3/source/rtl/inner_branch_metric.sv",
    "build/e2_dense_eco3/source/rtl/inner_extrinsic.sv",
    "build/e2_dense_eco3/source/rtl/marker_correlator.sv",
    "build/e2_dense_eco3/source/rtl/period_output.sv",
    "build/e2_dense_eco3/source/rtl/qpp_address.sv",
    "build/e2_dense_eco3/source/rtl/reset_sync.sv",
    "build/e2_dense_eco3/source/rtl/scppm_channel.sv",
    "build/e2_dense_eco3/source/rtl/siso_inner.sv",
    "build/e2_dense_eco3/source/rtl/siso_outer.sv",
    "build/e2_dense_eco3/source/rtl/slot_framer.sv",
    "build/e2_dense_eco3/source/rtl/slot_loop_filter.sv",
    "build/e2_dense_eco3/source/rtl/slot_nco.sv",
    "build/e2_dense_eco3/source/rtl/slot_tracker.sv",
    "build/e2_dense_eco3/source/rtl/sram_512x64.sv",
    "build/e2_dense_eco3/source/rtl/tag_binner.sv",
    "build/e2_dense_eco3/source/rtl/tag_input.sv",
    "build/e2_dense_eco3/source/rtl/tracker_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_ctrl",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scppm_tb",
    "files": [
      "build/e2_dense_eco3/source/tb/scppm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/channel"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=lock_loss +seed=4",
      "+test=crc_errors +seed=5",
      "+test=stall +seed=6",
      "+test=iterations15 +seed=7",
      "+test=weak_channel +seed=8",
      "+test=late_seat +seed=9",
      "+test=marker_pairs +seed=10",
      "+test=counter_clear +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scppm_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CCSDS 142.0-B-1, Optical Communications Coding and Synchronization"
    ]
  },
  "defines": [
    "SCPPM_ENGINES=2"
  ]
}
