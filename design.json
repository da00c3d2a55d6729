{
  "top": "guwahati_sf",
  "files": [
    "rtl/gsf_pkg.sv",
    "rtl/gsf_sync.sv",
    "rtl/gsf_sram.sv",
    "rtl/gsf_reset.sv",
    "rtl/gsf_ring_node.sv",
    "rtl/gsf_regfile.sv",
    "rtl/gsf_ring.sv",
    "rtl/gsf_init.sv",
    "rtl/gsf_port_in.sv",
    "rtl/gsf_intake.sv",
    "rtl/gsf_tracker.sv",
    "rtl/gsf_region.sv",
    "rtl/gsf_bank.sv",
    "rtl/gsf_recall.sv",
    "rtl/gsf_result.sv",
    "rtl/guwahati_sf.sv"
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guwahati_sf_tb",
    "files": [
      "tb/gsf_tb_pkg.sv",
      "tb/gsf_tb_hosts.sv",
      "tb/gsf_tb_device.sv",
      "tb/gsf_tb_memory.sv",
      "tb/gsf_tb_ring.sv",
      "tb/gsf_tb_latency.sv",
      "tb/guwahati_sf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=serial",
      "+test=collide",
      "+test=recall",
      "+test=region",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=parity",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gsf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/guwahati_sf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
