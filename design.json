{
  "top": "torus_interface",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torus_tb",
    "files": [
      "tb/torus_reference.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_ring_model.sv",
      "tb/tb_agent.sv",
      "tb/tb_apb_driver.sv",
      "tb/torus_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refuse",
      "+test=ecc",
      "+test=idle",
      "+test=shares",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=routing +origin",
      "+test=routing",
      "+test=lapping",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/torus_reference.sv",
  "macros": [
    "ring_stop",
    "node_port",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/torus_interface/config.mk",
    "sdc": [
      "constraints/torus_interface.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}