{
  "top": "forktail",
  "files": [
    "build/fix/src/rtl/cells/clock_gate.v",
    "build/fix/src/rtl/cells/clock_mux.v",
    "build/fix/src/rtl/cells/sync_cell.v",
    "build/fix/src/rtl/cells/reset_sync.v",
    "build/fix/src/rtl/cells/regfile_64x64.v",
    "build/fix/src/rtl/cells/regfile_128x64.v",
    "build/fix/src/rtl/channel/elastic_buffer.v",
    "build/fix/src/rtl/channel/deskew.v",
    "build/fix/src/rtl/channel/crc16_checker.v",
    "build/fix/src/rtl/channel/sector_tracker.v",
    "build/fix/src/rtl/channel/channel_status.v",
    "build/fix/src/rtl/channel/read_channel.v",
    "build/fix/src/rtl/top/request_skid.v",
    "build/fix/src/rtl/top/request_intake.v",
    "build/fix/src/rtl/top/config_registers.v",
    "build/fix/src/rtl/top/retry_scoreboard.v",
    "build/fix/src/rtl/top/grant_arbiter.v",
    "build/fix/src/rtl/top/response_arbiter.v",
    "build/fix/src/rtl/top/return_crossbar.v",
    "build/fix/src/rtl/top/queue_output_stage.v",
    "build/fix/src/rtl/top/consumer_queue.v",
    "build/fix/src/rtl/top/forktail.v"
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
      "build/fix/src/tb/forktail_tb.sv"
    ],
    "inc": [
      "build/fix/src/tb"
    ],
    "defines": [
      "FORKTAIL_PORTS_ONLY"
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
      "+test=core_reset,reset_ports",
      "+test=phy_reset",
      "+test=overflow",
      "+test=alignment",
      "+test=config,unrecovered",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/src/tb/reference_model.sv",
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
