{
  "top": "agr",
  "files": [
    "rtl/agr.v",
    "rtl/agr_ahb_frontend.v",
    "rtl/agr_bank.v",
    "rtl/agr_cdc_fifo.v",
    "rtl/agr_clock_gate.v",
    "rtl/agr_crossbar.v",
    "rtl/agr_desc_store.v",
    "rtl/agr_egress.v",
    "rtl/agr_fifo.v",
    "rtl/agr_ingress.v",
    "rtl/agr_link_reset.v",
    "rtl/agr_post.v",
    "rtl/agr_regs.v",
    "rtl/agr_reissue_queue.v",
    "rtl/agr_reset_sync.v",
    "rtl/agr_rr_arbiter.v",
    "rtl/agr_scoreboard.v",
    "rtl/agr_sram.v",
    "rtl/agr_sync.v",
    "rtl/agr_tile_unit.v",
    "rtl/agr_timeout_scanner.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eng_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "eng_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agr_tb",
    "files": [
      "model/agr_model.sv",
      "tb/agr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=timeout",
      "+test=doorbell",
      "+test=small_group",
      "+test=checks",
      "+test=eng_reset",
      "+test=fab_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/agr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
