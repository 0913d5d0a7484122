{
  "top": "tse",
  "files": [
    "rtl/lib/tse_clock_gate.v",
    "rtl/lib/tse_ram_256x32.v",
    "rtl/lib/tse_ram_64x28.v",
    "rtl/lib/tse_regfile_128x64.v",
    "rtl/lib/tse_reset_sync.v",
    "rtl/lib/tse_sync.v",
    "rtl/models/fakeram7_256x32.v",
    "rtl/models/fakeram7_64x28.v",
    "rtl/models/fakeregfile_128x64.v",
    "rtl/tse.v",
    "rtl/tse_average.v",
    "rtl/tse_charge_multiply.v",
    "rtl/tse_config.v",
    "rtl/tse_divide.v",
    "rtl/tse_drain_rate.v",
    "rtl/tse_ingress.v",
    "rtl/tse_init.v",
    "rtl/tse_last_used.v",
    "rtl/tse_lookup.v",
    "rtl/tse_loop.v",
    "rtl/tse_loop_compare.v",
    "rtl/tse_outq.v",
    "rtl/tse_prefix_adder.v",
    "rtl/tse_range.v",
    "rtl/tse_rebalancer.v",
    "rtl/tse_record.v",
    "rtl/tse_stats.v",
    "rtl/tse_steer.v",
    "rtl/tse_time.v",
    "rtl/tse_tsf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tsf_clk",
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
      "port": "tsf_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_tb",
    "files": [
      "model/tse_model.sv",
      "tb/tse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=rebalance",
      "+test=narrow,tags,registers",
      "+test=resets,reset_edges",
      "+test=tsf",
      "+test=trace",
      "+test=creep,backlog_bursts,backlog_moves,backlog_moves_back",
      "+test=moveout_pass,wrapped_pass,mark_wrap,mark_ahead,stale_mark,stale_mark_small,retire_stop,reused_tag,refused_start,retired_start"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tse_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tse_func.sdc",
      "constraints/tse_shift.sdc"
    ]
  },
  "goal": {
    "figure": "msdu_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
