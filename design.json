{
  "top": "melkweg_wc",
  "files": [
    "rtl/melkweg_wc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clocking_unit.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/cmd_ingress.sv",
    "rtl/stripe_mapper.sv",
    "rtl/lookup_pipeline.sv",
    "rtl/map_walker.sv",
    "rtl/destage_engine.sv",
    "rtl/egress_port.sv",
    "rtl/completion_unit.sv",
    "rtl/drive_queues.sv",
    "rtl/read_balancer.sv",
    "rtl/lite_regs.sv",
    "rtl/fabric_pipe.sv",
    "rtl/melkweg_wc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "melkweg_wc_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=commands",
      "+test=mapping",
      "+test=drive_reset",
      "+test=ddr_error",
      "+test=abort_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=lite",
      "+test=retry",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wc_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/melkweg_wc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
