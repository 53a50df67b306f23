{
  "top": "bac",
  "files": [
    "rtl/bac.sv",
    "rtl/bac_ahb_slave.sv",
    "rtl/bac_bridge.sv",
    "rtl/bac_counter_engine.sv",
    "rtl/bac_counter_entry.sv",
    "rtl/bac_counter_field.sv",
    "rtl/bac_decision.sv",
    "rtl/bac_field_check.sv",
    "rtl/bac_fit.sv",
    "rtl/bac_headroom_engine.sv",
    "rtl/bac_init.sv",
    "rtl/bac_limits.sv",
    "rtl/bac_pfc.sv",
    "rtl/bac_pool.sv",
    "rtl/bac_pool_account.sv",
    "rtl/bac_port_engine.sv",
    "rtl/bac_profiles.sv",
    "rtl/bac_ram_256x32.sv",
    "rtl/bac_regfile_128x64.sv",
    "rtl/bac_regfile_64x64.sv",
    "rtl/bac_registers.sv",
    "rtl/bac_release_fifo.sv",
    "rtl/bac_slot.sv",
    "rtl/bac_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bac_tb",
    "files": [
      "tb/bac_model.sv",
      "tb/bac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pfc",
      "+test=forwarding",
      "+test=pools",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=init",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bac_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/bac_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
