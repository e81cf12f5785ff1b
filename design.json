{
  "top": "tsi",
  "files": [
    "rtl/tsi_pkg.sv",
    "rtl/tsi_sram.sv",
    "rtl/tsi_clock_gate.sv",
    "rtl/tsi_sync.sv",
    "rtl/tsi_reset_sync.sv",
    "rtl/tsi_frame.sv",
    "rtl/tsi_ingress_lane.sv",
    "rtl/tsi_sig_update.sv",
    "rtl/tsi_trib_table.sv",
    "rtl/tsi_profiles.sv",
    "rtl/tsi_cm_group.sv",
    "rtl/tsi_cm_stage.sv",
    "rtl/tsi_egress_arb.sv",
    "rtl/tsi_egress_pipe.sv",
    "rtl/tsi_cfg_rx.sv",
    "rtl/tsi_cfg_tx.sv",
    "rtl/tsi_cfg_cdc.sv",
    "rtl/tsi_cfg_core.sv",
    "rtl/tsi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "mclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsi_tb",
    "files": [
      "tb/tsi_model.sv",
      "tb/tsi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 65,
    "plusargs": [
      "+test=workload",
      "+test=signaling,debounce_glitch,robbed_split,held_bits,skipped_bit",
      "+test=changes,staged_replace",
      "+test=contention,update_order",
      "+test=burst",
      "+test=profiles,trib_copies",
      "+test=config,scan_mode",
      "+test=resets",
      "+test=reset_transfer,mreset_abort",
      "+test=changes +seed=2",
      "+test=changes +seed=3",
      "+test=pending,boundary_lanes,ts16_drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tsi_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsi_func.sdc"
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
