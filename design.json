{
  "top": "meagre_wot",
  "files": [
    "rtl/wot_pkg.sv",
    "rtl/wot_admit.sv",
    "rtl/wot_cfg.sv",
    "rtl/wot_cfg_counter.sv",
    "rtl/wot_cfg_response.sv",
    "rtl/wot_clock_gate.sv",
    "rtl/wot_hold.sv",
    "rtl/wot_ingress.sv",
    "rtl/wot_merge.sv",
    "rtl/wot_port.sv",
    "rtl/wot_port_count.sv",
    "rtl/wot_port_queue.sv",
    "rtl/wot_port_tags.sv",
    "rtl/wot_reset_sync.sv",
    "rtl/wot_rf_128x64.sv",
    "rtl/wot_sram_256x32.sv",
    "rtl/wot_sram_256x64.sv",
    "rtl/wot_steer.sv",
    "rtl/wot_sync.sv",
    "rtl/wot_tick.sv",
    "rtl/meagre_wot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ref_clk",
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
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meagre_wot_tb",
    "files": [
      "tb/meagre_wot_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=ordering +seed=2",
      "+test=window +seed=3",
      "+test=parking +seed=4",
      "+test=credits +seed=5",
      "+test=completions +seed=6",
      "+test=errors +seed=7",
      "+test=power +seed=8",
      "+test=config +seed=9",
      "+test=resets +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wot_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/meagre_wot.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Integrated traffic control mechanisms for ATM networks, section 5.2"
    ]
  }
}
