{
  "top": "girvan_zc",
  "files": [
    "rtl/zc_pkg.sv",
    "rtl/zc_sync.sv",
    "rtl/zc_reset_sync.sv",
    "rtl/zc_clock_gate.sv",
    "rtl/zc_data_ram.sv",
    "rtl/zc_tag_ram.sv",
    "rtl/zc_counters.sv",
    "rtl/zc_ring_node.sv",
    "rtl/zc_fill.sv",
    "rtl/zc_writeback.sv",
    "rtl/zc_tags.sv",
    "rtl/zc_bank_pair.sv",
    "rtl/zc_read_xbar.sv",
    "rtl/zc_request.sv",
    "rtl/girvan_zc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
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
    "top": "girvan_zc_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_32x46.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/zc_model.sv",
      "tb/zc_memory.sv",
      "tb/girvan_zc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +seeds=4",
      "+test=miss_bandwidth +hit_stream",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=ring",
      "+test=races",
      "+test=full_read",
      "+test=protocol",
      "+test=replacement",
      "+test=writeback +narrowing",
      "+test=writeback_random +seed=1 +seeds=4 +recompress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/girvan_zc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
