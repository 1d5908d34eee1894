{
  "top": "queenfish_hre",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/hre_sync.sv",
    "rtl/hre_reset_sync.sv",
    "rtl/hre_reset_bridge.sv",
    "rtl/hre_clock_gate.sv",
    "rtl/hre_sram_128x64.sv",
    "rtl/hre_fp64_add.sv",
    "rtl/hre_mul.sv",
    "rtl/hre_lane_acc.sv",
    "rtl/hre_intake.sv",
    "rtl/hre_gather.sv",
    "rtl/hre_send_fifo.sv",
    "rtl/hre_link_port.sv",
    "rtl/hre_child_buf.sv",
    "rtl/hre_combine.sv",
    "rtl/hre_regs.sv",
    "rtl/queenfish_hre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_link",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hre_tb",
    "files": [
      "tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/special_sites.hex",
      "tests/cases/special_results.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=ahb",
      "+test=tree",
      "+test=nonroot",
      "+test=gather",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_fab",
      "+test=special",
      "+test=stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "site_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
