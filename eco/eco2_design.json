{
  "top": "beaune_ptr",
  "files": [
    "build/eco2/rtl/sync_2ff.v",
    "build/eco2/rtl/reset_sync.v",
    "build/eco2/rtl/clock_gate.v",
    "build/eco2/rtl/sram_1r1w_128x64.v",
    "build/eco2/rtl/feed_fifo.v",
    "build/eco2/rtl/md_parser.v",
    "build/eco2/rtl/ingress_control.v",
    "build/eco2/rtl/ord_decoder.v",
    "build/eco2/rtl/cfg_unit.v",
    "build/eco2/rtl/risk_check.v",
    "build/eco2/rtl/ack_queue.v",
    "build/eco2/rtl/order_path.v",
    "build/eco2/rtl/render_queue.v",
    "build/eco2/rtl/decimal_converter.v",
    "build/eco2/rtl/byte_compactor.v",
    "build/eco2/rtl/egress_buffer.v",
    "build/eco2/rtl/egress_output.v",
    "build/eco2/rtl/renderer.v",
    "build/eco2/rtl/beaune_ptr.v"
  ],
  "inc": [
    "build/eco2/rtl"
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
      "build/eco2/model/ptr_model.sv",
      "build/eco2/tb/beaune_ptr_tb.sv"
    ],
    "inc": [
      "build/eco2/tb"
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
  "model": "build/eco2/model/ptr_model.sv",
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
