{
  "top": "read_channel",
  "files": [
    "rtl/cells/clock_gate.v",
    "rtl/cells/clock_mux.v",
    "rtl/cells/sync_cell.v",
    "rtl/cells/reset_sync.v",
    "rtl/channel/elastic_buffer.v",
    "rtl/channel/deskew.v",
    "rtl/channel/sector_tracker.v",
    "rtl/channel/crc16_checker.v",
    "rtl/channel/channel_status.v",
    "rtl/channel/read_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dqa_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dqb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "edc_clk",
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
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "dqa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dqb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "edc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "forktail_tb",
    "files": [
      "rtl/cells/regfile_64x64.v",
      "rtl/cells/regfile_128x64.v",
      "rtl/top/request_skid.v",
      "rtl/top/request_intake.v",
      "rtl/top/config_registers.v",
      "rtl/top/retry_scoreboard.v",
      "rtl/top/grant_arbiter.v",
      "rtl/top/response_arbiter.v",
      "rtl/top/return_crossbar.v",
      "rtl/top/queue_output_stage.v",
      "rtl/top/consumer_queue.v",
      "rtl/top/forktail.v",
      "tb/forktail_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/read_channel/config.mk",
    "sdc": [
      "constraints/read_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
