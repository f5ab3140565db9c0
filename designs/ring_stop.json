{
  "top": "ring_stop",
  "files": [
    "rtl/ring_stop.v",
    "rtl/stop_*.v",
    "rtl/flit_store.v",
    "rtl/secded_encode.v",
    "rtl/secded_decode.v",
    "rtl/write_arbiter.v",
    "rtl/sram_64x64.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "torus_tb",
    "files": [
      "rtl/torus_interface.v",
      "rtl/top_*.v",
      "rtl/apb_*.v",
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/node_port.v",
      "rtl/port_*.v",
      "rtl/sram_128x64.v",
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
    "instance": "dut.u_stop_xp",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_stop/config.mk",
    "sdc": [
      "constraints/ring_stop.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}