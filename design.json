{
  "top": "ring_top",
  "files": [
    "rtl/ring_pkg.sv",
    "rtl/lib/check_hold.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/test_mux.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/tile/tile_dat_stop.sv",
    "rtl/tile/tile_eject_buffer.sv",
    "rtl/tile/tile_inject_buffer.sv",
    "rtl/tile/tile_link.sv",
    "rtl/tile/tile_registers.sv",
    "rtl/tile/tile_regring_node.sv",
    "rtl/tile/tile_request_queue.sv",
    "rtl/tile/tile_reservation_table.sv",
    "rtl/tile/tile_response_buffer.sv",
    "rtl/tile/tile_snoop_queue.sv",
    "rtl/tile/tile_snp_stop.sv",
    "rtl/tile/tile_wb_tracker.sv",
    "rtl/tile/ring_tile.sv",
    "rtl/top/latency_monitor.sv",
    "rtl/top/monitor_pipe.sv",
    "rtl/top/op_credits.sv",
    "rtl/top/op_line_match.sv",
    "rtl/top/op_pipe.sv",
    "rtl/top/op_read_entry.sv",
    "rtl/top/op_scheduler.sv",
    "rtl/top/op_table.sv",
    "rtl/top/op_writeback_entry.sv",
    "rtl/top/ordering_point.sv",
    "rtl/top/regring_master.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/segment_stage.sv",
    "rtl/top/shift_counter.sv",
    "rtl/top/shift_phase_flag.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/ring_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ring",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_test",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_top_tb",
    "files": [
      "tb/ring_tb_pkg.sv",
      "tb/cache_model_pkg.sv",
      "tb/home_model_pkg.sv",
      "tb/reference_model_pkg.sv",
      "tb/cache_agent.sv",
      "tb/home_agent.sv",
      "tb/ring_scoreboard.sv",
      "tb/register_host.sv",
      "tb/ring_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ring_reset +seed=2",
      "+test=register_reset +seed=3",
      "+test=slow_drain +seed=4",
      "+test=table_switch +seed=5",
      "+test=home_hold +seed=6",
      "+test=coherent +seed=7",
      "+test=coherent +seed=8",
      "+test=cases +seed=9",
      "+test=reservation +seed=10",
      "+test=home_writeback +seed=11",
      "+test=reset_and_shift +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/reference_model_pkg.sv",
  "macros": [
    "ring_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_top/setup.tcl",
    "sdc": [
      "constraints/ring_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
