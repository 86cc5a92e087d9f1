{
  "top": "beaune_ptr",
  "files": [
    "build/eco1/rtl/sync_2ff.v",
    "build/eco1/rtl/reset_sync.v",
    "build/eco1/rtl/clock_gate.v",
    "build/eco1/rtl/sram_1r1w_128x64.v",
    "build/eco1/rtl/feed_fifo.v",
    "build/eco1/rtl/md_parser.v",
    "build/eco1/rtl/ingress_control.v",
    "build/eco1/rtl/ord_decoder.v",
    "build/eco1/rtl/cfg_unit.v",
    "build/eco1/rtl/risk_check.v",
    "build/eco1/rtl/ack_queue.v",
    "build/eco1/rtl/order_path.v",
    "build/eco1/rtl/render_queue.v",
    "build/eco1/rtl/decimal_converter.v",
    "build/eco1/rtl/byte_compactor.v",
    "build/eco1/rtl/egress_buffer.v",
    "build/eco1/rtl/egress_output.v",
    "build/eco1/rtl/renderer.v",
    "build/eco1/rtl/beaune_ptr.v"
  ],
  "inc": [
    "build/eco1/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "feed_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "feed_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beaune_ptr_tb",
    "files": [
      "build/eco1/model/ptr_model.sv",
      "build/eco1/tb/beaune_ptr_tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard +seed=1",
      "+test=config +seed=2",
      "+test=handshake +seed=3",
      "+test=handshake +seed=4",
      "+test=feed +seed=5",
      "+test=window +seed=6",
      "+test=core_reset +seed=7",
      "+test=feed_reset +seed=8",
      "+test=reset_both +seed=9",
      "+test=crossing_reset +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/model/ptr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/beaune_ptr/config.mk",
    "sdc": [
      "constraints/func_1100mhz.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
