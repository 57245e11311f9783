{
  "top": "moquegua_mct",
  "files": [
    "rtl/mct_pkg.sv",
    "rtl/mct_clock_gate.sv",
    "rtl/mct_sram_256x64.sv",
    "rtl/mct_regfile_128x64.sv",
    "rtl/mct_reset.sv",
    "rtl/mct_free_list.sv",
    "rtl/mct_park_queue.sv",
    "rtl/mct_issue.sv",
    "rtl/mct_scoreboard.sv",
    "rtl/mct_register_port.sv",
    "rtl/mct_axi_master.sv",
    "rtl/mct_response.sv",
    "rtl/mct_context_table.sv",
    "rtl/mct_return_buffer.sv",
    "rtl/mct_delivery.sv",
    "rtl/moquegua_mct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "moquegua_mct_tb",
    "files": [
      "macros/fakeram_256x64.sv",
      "macros/fakeregfile_128x64.sv",
      "model/mct_reference.sv",
      "tb/mct_fabric.sv",
      "tb/moquegua_mct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=ordering",
      "+test=park_full",
      "+test=axi_random",
      "+test=fairness",
      "+test=slots",
      "+test=registers",
      "+test=collision",
      "+test=murphi_cases",
      "+test=workload +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mct_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/moquegua_mct_func.sdc"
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