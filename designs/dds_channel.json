{
  "top": "dds_channel",
  "files": [
    "rtl/dds_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1p_256x16.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sync_3ff.sv",
    "rtl/channel/amp_mult.sv",
    "rtl/channel/dds_channel.sv",
    "rtl/channel/envelope.sv",
    "rtl/channel/phase_acc.sv",
    "rtl/channel/sine_lut.sv",
    "rtl/channel/sine_table.sv",
    "rtl/channel/tone.sv",
    "rtl/channel/tone_sum.sv",
    "rtl/channel/update_apply.sv",
    "rtl/channel/update_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dds_tb",
    "files": [
      "rtl/lib/revision_bits.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/dds_top.sv",
      "rtl/top/event_ring.sv",
      "rtl/top/lead_handshake.sv",
      "rtl/top/phase_mult.sv",
      "rtl/top/reg_slice.sv",
      "rtl/top/snapshot_handshake.sv",
      "rtl/top/timeline.sv",
      "model/dds_model_pkg.sv",
      "tb/dds_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=envelope,table_reset",
      "+test=restart",
      "+test=fab_reset,fabric_reset_mirrors,lead_reset",
      "+test=smp_reset,sample_reset_counts",
      "+test=reset_mix",
      "+test=ahb",
      "+test=restart_flight",
      "+test=env_stage",
      "+test=reset_cross,ring_reopen",
      "+test=lead_spacing,lead_dispatch"
    ],
    "instance": "dut.u_chan0"
  },
  "spec": [
    "doc/interface.rst",
    "doc/plan.rst"
  ],
  "model": "model/dds_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/channel.mk",
    "sdc": [
      "constraints/dds_channel.func_150.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
