{
  "top": "dac_channel",
  "files": [
    "build/eco/rtl/dac_pkg.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/channel_input.sv",
    "build/eco/rtl/read_rotator.sv",
    "build/eco/rtl/overlap_add.sv",
    "build/eco/rtl/sample_scaler.sv",
    "build/eco/rtl/skew_delay_line.sv",
    "build/eco/rtl/gearbox.sv",
    "build/eco/rtl/word_clock.sv",
    "build/eco/rtl/word_register.sv",
    "build/eco/rtl/dac_channel.sv"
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
      "build/eco/tb/dac_channel_tb.sv"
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
  "model": "build/eco/model/dac_model.py",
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
