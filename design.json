{
  "top": "beaune_ptr",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_1r1w_128x64.v",
    "rtl/feed_fifo.v",
    "rtl/md_parser.v",
    "rtl/ingress_control.v",
    "rtl/ord_decoder.v",
    "rtl/cfg_unit.v",
    "rtl/risk_check.v",
    "rtl/ack_queue.v",
    "rtl/order_path.v",
    "rtl/render_queue.v",
    "rtl/decimal_converter.v",
    "rtl/byte_compactor.v",
    "rtl/egress_buffer.v",
    "rtl/egress_output.v",
    "rtl/renderer.v",
    "rtl/beaune_ptr.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "model/ptr_model.sv",
      "tb/beaune_ptr_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/ptr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/beaune_ptr/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
