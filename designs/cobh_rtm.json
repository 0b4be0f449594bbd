{
  "top": "cobh_rtm",
  "files": [
    "build/eco5/src/rtl/common/rtm_pkg.sv",
    "build/eco5/src/rtl/common/clock_gate.sv",
    "build/eco5/src/rtl/common/reset_sync.sv",
    "build/eco5/src/rtl/common/sram_64x64.sv",
    "build/eco5/src/rtl/common/sync_bit.sv",
    "build/eco5/src/rtl/lane/*.sv",
    "build/eco5/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cobh_rtm_tb",
    "files": [
      "build/eco5/src/tb/rtm_tb_pkg.sv",
      "build/eco5/src/tb/bench_clock.sv",
      "build/eco5/src/tb/cobh_rtm_tb.sv",
      "build/eco5/src/tb/peer_block_model.sv",
      "build/eco5/src/tb/phy_lane_model.sv",
      "build/eco5/src/tb/register_host.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=skew_tx_fast,skew_tx_slow",
      "+test=idle_rate",
      "+test=relock_errors",
      "+test=no_relock",
      "+test=resets",
      "+test=registers",
      "+test=rate_8b10b",
      "+test=lane_skew",
      "+test=skp_cases",
      "+test=latency_start,latency_refill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco5/src/model/top.py",
  "macros": [
    "fakeregfile_64x64",
    "rtm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cobh_rtm/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
