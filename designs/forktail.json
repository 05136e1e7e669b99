{
  "top": "forktail",
  "files": [
    "rtl/cells/clock_gate.v",
    "rtl/cells/clock_mux.v",
    "rtl/cells/sync_cell.v",
    "rtl/cells/reset_sync.v",
    "rtl/cells/regfile_64x64.v",
    "rtl/cells/regfile_128x64.v",
    "rtl/channel/elastic_buffer.v",
    "rtl/channel/deskew.v",
    "rtl/channel/crc16_checker.v",
    "rtl/channel/sector_tracker.v",
    "rtl/channel/channel_status.v",
    "rtl/channel/read_channel.v",
    "rtl/top/request_skid.v",
    "rtl/top/request_intake.v",
    "rtl/top/config_registers.v",
    "rtl/top/retry_scoreboard.v",
    "rtl/top/grant_arbiter.v",
    "rtl/top/response_arbiter.v",
    "rtl/top/return_crossbar.v",
    "rtl/top/queue_output_stage.v",
    "rtl/top/consumer_queue.v",
    "rtl/top/forktail.v"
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
      "tb/forktail_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=config",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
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
