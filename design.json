{
  "top": "agr",
  "files": [
    "rtl/agr_clock_gate.v",
    "rtl/agr_sync.v",
    "rtl/agr_reset_sync.v",
    "rtl/agr_sram.v",
    "rtl/agr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "eng_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "agr_tb",
    "files": ["model/agr_model.sv", "tb/agr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/specification.rst",
  "model": "model/agr_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/agr_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
