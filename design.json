{
  "top": "bac",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "bac_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "tb/bac_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/synth/config.mk", "sdc": ["constraints/bac_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
