{
  "top": "rem_slice",
  "files": [
    "rtl/common/rem_clock_gate.sv",
    "rtl/common/rem_ram_action.sv",
    "rtl/common/rem_ram_bounds.sv",
    "rtl/common/rem_ram_class.sv",
    "rtl/common/rem_regfile_position.sv",
    "rtl/common/rem_reset_sync.sv",
    "rtl/common/rem_sync.sv",
    "rtl/cluster/rem_action_path.sv",
    "rtl/cluster/rem_cluster.sv",
    "rtl/cluster/rem_cluster_config.sv",
    "rtl/cluster/rem_eject_column.sv",
    "rtl/cluster/rem_hit_queue.sv",
    "rtl/cluster/rem_hit_tail.sv",
    "rtl/cluster/rem_match_cell.sv",
    "rtl/cluster/rem_match_group.sv",
    "rtl/slice/rem_apb_slave.sv",
    "rtl/slice/rem_clear_control.sv",
    "rtl/slice/rem_config_engine.sv",
    "rtl/slice/rem_core_reset.sv",
    "rtl/slice/rem_counter_bank.sv",
    "rtl/slice/rem_fifo.sv",
    "rtl/slice/rem_hit_crossbar.sv",
    "rtl/slice/rem_ingress.sv",
    "rtl/slice/rem_report_merge.sv",
    "rtl/slice/rem_round_robin.sv",
    "rtl/slice/rem_slice.sv",
    "rtl/slice/rem_slot_fanout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rem_slice_tb",
    "files": [
      "tb/rem_tb_pkg.sv",
      "tb/rem_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gaps",
      "+test=counters",
      "+test=group_hits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=throughput"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rem_model.py",
  "macros": [
    "rem_cluster",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rem_slice/config.mk",
    "sdc": [
      "constraints/rem_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
