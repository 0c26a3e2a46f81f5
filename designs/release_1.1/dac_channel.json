{
  "top": "dac_channel",
  "files": [
    "build/release/1.1/rtl/dac_pkg.sv",
    "build/release/1.1/rtl/clock_mux.sv",
    "build/release/1.1/rtl/channel_input.sv",
    "build/release/1.1/rtl/read_rotator.sv",
    "build/release/1.1/rtl/overlap_add.sv",
    "build/release/1.1/rtl/sample_scaler.sv",
    "build/release/1.1/rtl/skew_delay_line.sv",
    "build/release/1.1/rtl/gearbox.sv",
    "build/release/1.1/rtl/word_clock.sv",
    "build/release/1.1/rtl/word_register.sv",
    "build/release/1.1/rtl/dac_channel.sv"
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
      "build/release/1.1/tb/dac_channel_tb.sv"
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
  "model": "build/release/1.1/model/dac_model.py",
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
