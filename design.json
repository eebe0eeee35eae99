{
  "top": "link_cluster",
  "files": [
    "rtl/clock_gate.v",
    "rtl/crc32_256.v",
    "rtl/link_cluster.v",
    "rtl/link_port.v",
    "rtl/link_station.v",
    "rtl/queue_ram.v",
    "rtl/replay_ram.v",
    "rtl/reset_pipeline.v",
    "rtl/reset_sync.v",
    "rtl/ring_bridge.v",
    "rtl/ring_node.v",
    "rtl/rx_checker.v",
    "rtl/rx_drain.v",
    "rtl/rx_pool.v",
    "rtl/south_boundary.v",
    "rtl/synchronizer.v",
    "rtl/tx_flit_builder.v",
    "rtl/tx_ingress.v",
    "rtl/tx_replay.v",
    "rtl/tx_scheduler.v",
    "rtl/tx_staging.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "link_cluster_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/line_channel.sv",
      "tb/ring_master.sv",
      "tb/switch_model.sv",
      "tb/link_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flit_vectors.hex",
      "tests/cases/model_figures.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_lane",
      "+test=paced",
      "+test=crc_error",
      "+test=replay_errors",
      "+test=link_reset",
      "+test=ring_reset",
      "+test=switch_reset",
      "+test=latency",
      "+test=registers",
      "+test=holds",
      "+test=startup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/link_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "link_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_cluster/config.mk",
    "sdc": [
      "constraints/link_cluster.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
