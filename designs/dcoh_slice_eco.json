{
  "top": "dcoh_slice",
  "files": [
    "build/eco/src/rtl/dcoh_pkg.sv",
    "build/eco/src/rtl/dcoh_sync.sv",
    "build/eco/src/rtl/dcoh_reset_bypass.sv",
    "build/eco/src/rtl/dcoh_reset_sync.sv",
    "build/eco/src/rtl/dcoh_clock_gate.sv",
    "build/eco/src/rtl/dcoh_cdc_hold.sv",
    "build/eco/src/rtl/dcoh_ring_node.sv",
    "build/eco/src/rtl/dcoh_secded_enc.sv",
    "build/eco/src/rtl/dcoh_secded_dec.sv",
    "build/eco/src/rtl/dcoh_sram_256x128.sv",
    "build/eco/src/rtl/dcoh_sram_256x64.sv",
    "build/eco/src/rtl/dcoh_slice_gated_reg.sv",
    "build/eco/src/rtl/dcoh_slice_fifo.sv",
    "build/eco/src/rtl/dcoh_lanes.sv",
    "build/eco/src/rtl/dcoh_tracker.sv",
    "build/eco/src/rtl/dcoh_s1.sv",
    "build/eco/src/rtl/dcoh_ecc_stage.sv",
    "build/eco/src/rtl/dcoh_victim.sv",
    "build/eco/src/rtl/dcoh_slice_update.sv",
    "build/eco/src/rtl/dcoh_lookup.sv",
    "build/eco/src/rtl/dcoh_write_buffer.sv",
    "build/eco/src/rtl/dcoh_biq.sv",
    "build/eco/src/rtl/dcoh_ptt.sv",
    "build/eco/src/rtl/dcoh_flip_unit.sv",
    "build/eco/src/rtl/dcoh_sweep.sv",
    "build/eco/src/rtl/dcoh_slice_regs.sv",
    "build/eco/src/rtl/dcoh_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco/src/rtl/dcoh_rr_arbiter.sv",
      "build/eco/src/rtl/dcoh_relay.sv",
      "build/eco/src/rtl/dcoh_ingress.sv",
      "build/eco/src/rtl/dcoh_lane.sv",
      "build/eco/src/rtl/dcoh_flip_seq.sv",
      "build/eco/src/rtl/dcoh_bi_merge.sv",
      "build/eco/src/rtl/dcoh_rsp_merge.sv",
      "build/eco/src/rtl/dcoh_ord_merge.sv",
      "build/eco/src/rtl/dcoh_spine_regs.sv",
      "build/eco/src/rtl/dcoh.sv",
      "build/eco/src/tb/models/sram_fault_pkg.sv",
      "build/eco/src/tb/dcoh_ref_pkg.sv",
      "build/eco/src/tb/dcoh_agent_pkg.sv",
      "build/eco/src/tb/dcoh_test_pkg.sv",
      "build/eco/src/tb/dcoh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "model": "build/eco/src/tb/dcoh_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/dcoh_slice.sdc"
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
