{
  "top": "odec",
  "files": [
    "rtl/odec_pkg.sv",
    "rtl/odec_reset_sync.sv",
    "rtl/odec_clock_gate.sv",
    "rtl/odec_sram_1p.sv",
    "rtl/odec_sram_2p.sv",
    "rtl/odec_beat_buffer.sv",
    "rtl/odec_tmcc.sv",
    "rtl/odec_input.sv",
    "rtl/odec_depuncture.sv",
    "rtl/odec_issue.sv",
    "rtl/odec_bmu.sv",
    "rtl/odec_acs_unit.sv",
    "rtl/odec_acs_array.sv",
    "rtl/odec_best_state.sv",
    "rtl/odec_trellis.sv",
    "rtl/odec_traceback.sv",
    "rtl/odec_byte_pack.sv",
    "rtl/odec_survivor.sv",
    "rtl/odec_deinterleave.sv",
    "rtl/odec_descramble.sv",
    "rtl/odec_rs_syndrome.sv",
    "rtl/odec_rs_bm.sv",
    "rtl/odec_rs_chien.sv",
    "rtl/odec_cw_control.sv",
    "rtl/odec_ts_out.sv",
    "rtl/odec_outer.sv",
    "rtl/odec_phase.sv",
    "rtl/odec_event_hold.sv",
    "rtl/odec_regs.sv",
    "rtl/odec_clock_ctrl.sv",
    "rtl/odec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.203,
      "target_ns": 8.203
    },
    {
      "port": "axi_clk",
      "period_ns": 16.406,
      "target_ns": 16.406
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odec_tb",
    "files": [
      "tb/odec_tx_pkg.sv",
      "tb/odec_axi_master.sv",
      "tb/odec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +then=gating",
      "+test=noiseless",
      "+test=frames +seed=2",
      "+test=noise78",
      "+test=events +seed=3",
      "+test=resets +seed=4",
      "+test=tmcc +seed=5",
      "+test=slow_ts +seed=6 +then=alignment",
      "+test=rs +seed=7",
      "+test=axi",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/odec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/odec.sdc"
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
