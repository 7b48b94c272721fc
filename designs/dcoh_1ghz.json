{
  "top": "dcoh",
  "files": [
    "rtl/dcoh_pkg.sv",
    "rtl/dcoh_sync.sv",
    "rtl/dcoh_reset_bypass.sv",
    "rtl/dcoh_reset_sync.sv",
    "rtl/dcoh_clock_gate.sv",
    "rtl/dcoh_cdc_hold.sv",
    "rtl/dcoh_ring_node.sv",
    "rtl/dcoh_secded_enc.sv",
    "rtl/dcoh_secded_dec.sv",
    "rtl/dcoh_sram_256x128.sv",
    "rtl/dcoh_sram_256x64.sv",
    "rtl/dcoh_slice_gated_reg.sv",
    "rtl/dcoh_slice_fifo.sv",
    "rtl/dcoh_lanes.sv",
    "rtl/dcoh_tracker.sv",
    "rtl/dcoh_s1.sv",
    "rtl/dcoh_ecc_stage.sv",
    "rtl/dcoh_victim.sv",
    "rtl/dcoh_slice_update.sv",
    "rtl/dcoh_lookup.sv",
    "rtl/dcoh_write_buffer.sv",
    "rtl/dcoh_biq.sv",
    "rtl/dcoh_ptt.sv",
    "rtl/dcoh_flip_unit.sv",
    "rtl/dcoh_sweep.sv",
    "rtl/dcoh_slice_regs.sv",
    "rtl/dcoh_slice.sv",
    "rtl/dcoh_rr_arbiter.sv",
    "rtl/dcoh_relay.sv",
    "rtl/dcoh_ingress.sv",
    "rtl/dcoh_lane.sv",
    "rtl/dcoh_flip_seq.sv",
    "rtl/dcoh_bi_merge.sv",
    "rtl/dcoh_rsp_merge.sv",
    "rtl/dcoh_ord_merge.sv",
    "rtl/dcoh_spine_regs.sv",
    "rtl/dcoh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "dcoh_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/dcoh_ref_pkg.sv",
      "tb/dcoh_agent_pkg.sv",
      "tb/dcoh_test_pkg.sv",
      "tb/dcoh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backinv",
      "+test=latency",
      "+test=review",
      "+test=review +part=2",
      "+test=directed",
      "+test=models",
      "+test=ecc",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcoh_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dcoh_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dcoh.sdc"
    ]
  },
  "goal": {
    "figure": "requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
