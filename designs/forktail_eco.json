{
  "top": "forktail",
  "files": [
    "build/eco/src/rtl/cells/clock_gate.v",
    "build/eco/src/rtl/cells/clock_mux.v",
    "build/eco/src/rtl/cells/sync_cell.v",
    "build/eco/src/rtl/cells/reset_sync.v",
    "build/eco/src/rtl/cells/regfile_64x64.v",
    "build/eco/src/rtl/cells/regfile_128x64.v",
    "build/eco/src/rtl/channel/elastic_buffer.v",
    "build/eco/src/rtl/channel/deskew.v",
    "build/eco/src/rtl/channel/crc16_checker.v",
    "build/eco/src/rtl/channel/sector_tracker.v",
    "build/eco/src/rtl/channel/channel_status.v",
    "build/eco/src/rtl/channel/read_channel.v",
    "build/eco/src/rtl/top/request_skid.v",
    "build/eco/src/rtl/top/request_intake.v",
    "build/eco/src/rtl/top/config_registers.v",
    "build/eco/src/rtl/top/retry_scoreboard.v",
    "build/eco/src/rtl/top/grant_arbiter.v",
    "build/eco/src/rtl/top/response_arbiter.v",
    "build/eco/src/rtl/top/return_crossbar.v",
    "build/eco/src/rtl/top/queue_output_stage.v",
    "build/eco/src/rtl/top/consumer_queue.v",
    "build/eco/src/rtl/top/forktail.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch0_dqa_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch0_dqb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch0_edc_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ch1_dqa_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch1_dqb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch1_edc_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ch2_dqa_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch2_dqb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch2_edc_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ch3_dqa_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch3_dqb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch3_edc_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "port": "ch0_dqa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch0_dqb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch0_edc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_dqa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_dqb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_edc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_dqa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_dqb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_edc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_dqa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_dqb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_edc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "forktail_tb",
    "files": [
      "build/eco/src/tb/forktail_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=kill_burst",
      "+test=crossing",
      "+test=core_reset",
      "+test=phy_reset",
      "+test=overflow",
      "+test=alignment",
      "+test=config,unrecovered",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "read_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/forktail/config.mk",
    "sdc": [
      "constraints/forktail.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
