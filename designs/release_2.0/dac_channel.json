{
  "top": "dac_channel",
  "files": [
    "rtl/dac_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/channel_input.sv",
    "rtl/read_rotator.sv",
    "rtl/overlap_add.sv",
    "rtl/sample_scaler.sv",
    "rtl/skew_delay_line.sv",
    "rtl/gearbox.sv",
    "rtl/word_clock.sv",
    "rtl/word_register.sv",
    "rtl/dac_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "tx_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dac_channel_tb",
    "files": [
      "tb/dac_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=sync",
      "+test=flush",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dac_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dac_channel.tcl",
    "sdc": [
      "constraints/dac_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
