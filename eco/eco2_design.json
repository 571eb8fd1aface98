{
  "top": "txc",
  "files": [
    "build/eco2/src/rtl/txc_pkg.sv",
    "build/eco2/src/rtl/txc_clock_gate.sv",
    "build/eco2/src/rtl/txc_sram.sv",
    "build/eco2/src/rtl/txc_station.sv",
    "build/eco2/src/rtl/txc_reset.sv",
    "build/eco2/src/rtl/txc_counters.sv",
    "build/eco2/src/rtl/txc_write_column.sv",
    "build/eco2/src/rtl/txc_buffer_ctrl.sv",
    "build/eco2/src/rtl/txc_read_path.sv",
    "build/eco2/src/rtl/txc_descrambler.sv",
    "build/eco2/src/rtl/txc_compare_array.sv",
    "build/eco2/src/rtl/txc_classifier.sv",
    "build/eco2/src/rtl/txc_transcoder.sv",
    "build/eco2/src/rtl/txc_fill_engine.sv",
    "build/eco2/src/rtl/txc_compactor.sv",
    "build/eco2/src/rtl/txc_port.sv",
    "build/eco2/src/rtl/txc_regs.sv",
    "build/eco2/src/rtl/txc_axi_slave.sv",
    "build/eco2/src/rtl/txc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txc_tb",
    "files": [
      "build/eco2/src/tb/models/fakeram7_256x34.sv",
      "build/eco2/src/tb/txc_model.sv",
      "build/eco2/src/tb/txc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bit_order.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fill +seed=2",
      "+test=requests +seed=3",
      "+test=table +seed=4",
      "+test=enable +seed=5",
      "+test=core_reset +seed=6",
      "+test=axi_reset +seed=7",
      "+test=min_reset +seed=8",
      "+test=min_reset +seed=9",
      "+test=axi +seed=10",
      "+test=unmapped +seed=11",
      "+test=reset_pair +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/txc_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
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
