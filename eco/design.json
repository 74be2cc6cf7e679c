{
  "top": "agr",
  "files": [
    "build/eco/src/rtl/agr.v",
    "build/eco/src/rtl/agr_ahb_frontend.v",
    "build/eco/src/rtl/agr_bank.v",
    "build/eco/src/rtl/agr_cdc_fifo.v",
    "build/eco/src/rtl/agr_clock_gate.v",
    "build/eco/src/rtl/agr_crossbar.v",
    "build/eco/src/rtl/agr_desc_store.v",
    "build/eco/src/rtl/agr_egress.v",
    "build/eco/src/rtl/agr_fifo.v",
    "build/eco/src/rtl/agr_ingress.v",
    "build/eco/src/rtl/agr_link_reset.v",
    "build/eco/src/rtl/agr_post.v",
    "build/eco/src/rtl/agr_regs.v",
    "build/eco/src/rtl/agr_reissue_queue.v",
    "build/eco/src/rtl/agr_reset_sync.v",
    "build/eco/src/rtl/agr_rr_arbiter.v",
    "build/eco/src/rtl/agr_scoreboard.v",
    "build/eco/src/rtl/agr_sram.v",
    "build/eco/src/rtl/agr_sync.v",
    "build/eco/src/rtl/agr_tile_unit.v",
    "build/eco/src/rtl/agr_timeout_scanner.v"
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
      "build/eco/src/model/agr_model.sv",
      "build/eco/src/tb/agr_tb.sv"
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
  "model": "build/eco/src/model/agr_model.sv",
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
      "constraints/agr_func.sdc",
      "eco/agr_eco_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
