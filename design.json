{
  "top": "rsl_top",
  "files": [
    "rtl/rsl_pkg.sv",
    "rtl/rsl_sync2.sv",
    "rtl/rsl_rst_sync.sv",
    "rtl/rsl_clkgate.sv",
    "rtl/rsl_clkmux_test.sv",
    "rtl/rsl_clkmux_gf.sv",
    "rtl/rsl_ram_64x64_2c.sv",
    "rtl/rsl_ram_256x64.sv",
    "rtl/rsl_ram_32x46_2p.sv",
    "rtl/rsl_rx_clk.sv",
    "rtl/rsl_rx_capture.sv",
    "rtl/rsl_ingress.sv",
    "rtl/rsl_parse.sv",
    "rtl/rsl_rotate.sv",
    "rtl/rsl_wcb.sv",
    "rtl/rsl_alloc_port.sv",
    "rtl/rsl_port_cfg.sv",
    "rtl/rsl_port.sv",
    "rtl/rsl_wch.sv",
    "rtl/rsl_cmpl_bank.sv",
    "rtl/rsl_cmpl.sv",
    "rtl/rsl_ahb.sv",
    "rtl/rsl_cfg_bus.sv",
    "rtl/rsl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.67797,
      "target_ns": 0.67797
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lnk0_clk_full",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lnk0_clk_half",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lnk1_clk_full",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lnk1_clk_half",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lnk2_clk_full",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lnk2_clk_half",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lnk3_clk_full",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "lnk3_clk_half",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsl_tb",
    "files": [
      "tb/rsl_tb_pkg.sv",
      "tb/rsl_tb_link.sv",
      "tb/rsl_tb_bank.sv",
      "tb/rsl_tb_ahb.sv",
      "tb/rsl_tb_ntf.sv",
      "tb/rsl_tb_scoreboard.sv",
      "tb/rsl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=link_reset",
      "+test=table",
      "+test=merge",
      "+test=counters",
      "+test=gating",
      "+test=scattered",
      "+test=backpressure",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsl_ref.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "rsl_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsl_top/config.mk",
    "sdc": [
      "constraints/rsl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}