{
  "top": "cce_slice",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_sram_history.sv",
    "rtl/cce_sram_staging.sv",
    "rtl/cce_input.sv",
    "rtl/cce_staging.sv",
    "rtl/cce_endpoint.sv",
    "rtl/cce_history_match.sv",
    "rtl/cce_history_store.sv",
    "rtl/cce_delta_enc.sv",
    "rtl/cce_pred_enc.sv",
    "rtl/cce_out_pack.sv",
    "rtl/cce_bist_port.sv",
    "rtl/cce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cce_tb",
    "files": [
      "rtl/cce_reset_sync.sv",
      "rtl/cce_sync.sv",
      "rtl/cce_handshake_req.sv",
      "rtl/cce_handshake_ack.sv",
      "rtl/cce_bus_stage.sv",
      "rtl/cce_meta_coalescer.sv",
      "rtl/cce_regs.sv",
      "rtl/cce_tap.sv",
      "rtl/cce_mbist_ctrl.sv",
      "rtl/vyatka_cce.sv",
      "tb/models/cce_sram_fault_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/cce_tb_ref.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=history",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=reset_min +seed=3",
      "+test=ahb",
      "+test=tap",
      "+test=bist_tap",
      "+test=bist_regs",
      "+test=bist_refused"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_slice/config.mk",
    "sdc": [
      "constraints/cce_slice.sdc"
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
