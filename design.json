{
  "top": "stap_top",
  "files": [
    "rtl/stap_pkg.sv",
    "rtl/stap_clock_gate.sv",
    "rtl/stap_reset_sync.sv",
    "rtl/stap_sync.sv",
    "rtl/stap_sram_2p.sv",
    "rtl/stap_sram_1p.sv",
    "rtl/stap_input.sv",
    "rtl/stap_chirp_control.sv",
    "rtl/stap_chirp_buffer.sv",
    "rtl/stap_snapshot.sv",
    "rtl/stap_train_buffer.sv",
    "rtl/stap_rstore.sv",
    "rtl/stap_boundary.sv",
    "rtl/stap_rotator.sv",
    "rtl/stap_qrd_sched.sv",
    "rtl/stap_qrd.sv",
    "rtl/stap_weights.sv",
    "rtl/stap_cancel.sv",
    "rtl/stap_cfg_port.sv",
    "rtl/stap_regs.sv",
    "rtl/stap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.353,
      "target_ns": 7.353
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stap_tb",
    "files": [
      "tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=tagerr",
      "+test=late",
      "+test=frame",
      "+test=depth",
      "+test=o1",
      "+test=deadchan +then=ties",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stap_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}