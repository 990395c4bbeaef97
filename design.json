{
  "top": "atsss",
  "files": [
    "rtl/atsss.v",
    "rtl/atsss_acc_ingress.v",
    "rtl/atsss_ahb_slave.v",
    "rtl/atsss_bank.v",
    "rtl/atsss_bank_dl.v",
    "rtl/atsss_bank_ul.v",
    "rtl/atsss_clock_gate.v",
    "rtl/atsss_dl_ingress.v",
    "rtl/atsss_metrics.v",
    "rtl/atsss_n6_egress.v",
    "rtl/atsss_regs.v",
    "rtl/atsss_reset.v",
    "rtl/atsss_sync.v",
    "rtl/atsss_tun_egress.v",
    "rtl/atsss_ul_contexts.v",
    "rtl/atsss_ul_gated_register.v",
    "rtl/atsss_ul_release_queue.v",
    "rtl/atsss_ul_sequencer.v",
    "rtl/atsss_xbar.v",
    "rtl/ram_1p_256x128.v",
    "rtl/ram_1p_256x64.v",
    "rtl/ram_2p_128x64.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeram_256x64.v",
    "rtl/macros/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.70922,
      "target_ns": 0.70922
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atsss_tb",
    "files": [
      "tb/atsss_model_pkg.sv",
      "tb/atsss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steering",
      "+test=reorder",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=back_to_back",
      "+test=counterexamples",
      "+test=timeout_burst"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/atsss_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/atsss_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
