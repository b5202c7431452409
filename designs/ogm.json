{
  "top": "ogm",
  "files": [
    "rtl/ogm_clock_gate.sv",
    "rtl/ogm_clock_mux.sv",
    "rtl/ogm_sync.sv",
    "rtl/ogm_sram.sv",
    "rtl/ogm_warp_lane.sv",
    "rtl/ogm_warp.sv",
    "rtl/ogm_integ.sv",
    "rtl/ogm_query.sv",
    "rtl/ogm_banks.sv",
    "rtl/ogm_bist.sv",
    "rtl/ogm_slice_ctrl.sv",
    "rtl/ogm_slice.sv",
    "rtl/ogm_occ.sv",
    "rtl/ogm_test.sv",
    "rtl/ogm_xform.sv",
    "rtl/ogm_distrib.sv",
    "rtl/ogm_path.sv",
    "rtl/ogm_reduce.sv",
    "rtl/ogm_regs.sv",
    "rtl/ogm_reg_cdc.sv",
    "rtl/ogm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ogm_tb",
    "files": [
      "tb/ogm_model.sv",
      "tb/ogm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=saturation",
      "+test=rotation",
      "+test=ordering",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=capture +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ogm_model.sv",
  "macros": [
    "fakeram_256x64",
    "ogm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ogm/config.mk",
    "sdc": [
      "flow/sdc/ogm_func.sdc"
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
