{
  "top": "kenton_hre",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/hre_clock_gate.sv",
    "rtl/hre_sync.sv",
    "rtl/hre_sram_256x32.sv",
    "rtl/hre_sram_256x64.sv",
    "rtl/hre_parser.sv",
    "rtl/hre_lookup.sv",
    "rtl/hre_table_port.sv",
    "rtl/hre_rewrite.sv",
    "rtl/hre_crc.sv",
    "rtl/hre_feedthrough.sv",
    "rtl/hre_port.sv",
    "rtl/hre_reset_sync.sv",
    "rtl/hre_axi_slave.sv",
    "rtl/hre_csr.sv",
    "rtl/hre_table_master.sv",
    "rtl/hre_table_row.sv",
    "rtl/hre_table_station.sv",
    "rtl/hre_counters.sv",
    "rtl/hre_idle.sv",
    "rtl/kenton_hre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "kenton_hre_tb",
    "files": [
      "tb/kenton_hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=workload",
      "+test=table",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=mode_switch",
      "+test=drain",
      "+test=overrun",
      "+test=payload",
      "+test=aclk_phase",
      "+test=gaps",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hre_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "hre_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kenton_hre/config.mk",
    "sdc": [
      "constraints/kenton_hre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
