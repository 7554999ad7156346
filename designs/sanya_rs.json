{
  "top": "sanya_rs",
  "files": [
    "rtl/sanya_pkg.sv",
    "rtl/sanya_clock_gate.sv",
    "rtl/sanya_sync.sv",
    "rtl/sanya_reset_sync.sv",
    "rtl/sanya_status_copy.sv",
    "rtl/sanya_tile_broadcast.sv",
    "rtl/sanya_tile_entry.sv",
    "rtl/sanya_tile_issue.sv",
    "rtl/sanya_tile_ring_node.sv",
    "rtl/sanya_tile_select.sv",
    "rtl/sanya_tile_write.sv",
    "rtl/sanya_tile.sv",
    "rtl/sanya_rs_controller.sv",
    "rtl/sanya_rs_credit.sv",
    "rtl/sanya_rs_dispatch.sv",
    "rtl/sanya_rs_lanes.sv",
    "rtl/sanya_rs_scoreboard.sv",
    "rtl/sanya_rs_scoreboard_row.sv",
    "rtl/sanya_rs_spine.sv",
    "rtl/sanya_rs_steer.sv",
    "rtl/sanya_rs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "sanya_tb",
    "files": [
      "model/sanya_model.sv",
      "tb/sanya_tb_compare.sv",
      "tb/sanya_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus +seed=1",
      "+test=random +seed=1 +lag=1",
      "+test=random +seed=2 +lag=2",
      "+test=latency +seed=1",
      "+test=credit +seed=1 +lag=2",
      "+test=wakeup +seed=1",
      "+test=write +seed=7",
      "+test=scoreboard +seed=8",
      "+test=enable +seed=3",
      "+test=ring +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sanya_model.sv",
  "macros": [
    "sanya_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sanya_rs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
