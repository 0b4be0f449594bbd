{
  "top": "rtm_lane",
  "files": [
    "build/eco5/src/rtl/common/rtm_pkg.sv",
    "build/eco5/src/rtl/common/reset_sync.sv",
    "build/eco5/src/rtl/common/sync_bit.sv",
    "build/eco5/src/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cobh_rtm_tb",
    "files": [
      "build/eco5/src/rtl/common/clock_gate.sv",
      "build/eco5/src/rtl/common/sram_64x64.sv",
      "build/eco5/src/rtl/top/*.sv",
      "build/eco5/src/tb/rtm_tb_pkg.sv",
      "build/eco5/src/tb/bench_clock.sv",
      "build/eco5/src/tb/cobh_rtm_tb.sv",
      "build/eco5/src/tb/peer_block_model.sv",
      "build/eco5/src/tb/phy_lane_model.sv",
      "build/eco5/src/tb/register_host.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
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
  "model": "build/eco5/src/model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rtm_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
