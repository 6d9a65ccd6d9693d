{
  "top": "scppm_channel",
  "files": [
    "rtl/scppm_pkg.sv",
    "rtl/axil_regs.sv",
    "rtl/chan_deinterleaver.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/crc32_update.sv",
    "rtl/cw_buffer.sv",
    "rtl/decoder.sv",
    "rtl/decoder_ctrl.sv",
    "rtl/ext_store.sv",
    "rtl/frame_reassembler.sv",
    "rtl/gated_register.sv",
    "rtl/gated_row_file.sv",
    "rtl/inner_branch_metric.sv",
    "rtl/inner_extrinsic.sv",
    "rtl/marker_correlator.sv",
    "rtl/period_output.sv",
    "rtl/qpp_address.sv",
    "rtl/reset_sync.sv",
    "rtl/scppm_channel.sv",
    "rtl/siso_inner.sv",
    "rtl/siso_outer.sv",
    "rtl/slot_framer.sv",
    "rtl/slot_loop_filter.sv",
    "rtl/slot_nco.sv",
    "rtl/slot_tracker.sv",
    "rtl/sram_512x64.sv",
    "rtl/tag_binner.sv",
    "rtl/tag_input.sv",
    "rtl/tracker_counter.sv"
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
      "tb/scppm_tb.sv"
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
      "+test=marker_pairs +seed=10"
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
