{
  "top": "dac_serializer",
  "files": [
    "rtl/dac_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/clock_generator.sv",
    "rtl/input_port.sv",
    "rtl/write_rotator.sv",
    "rtl/corner_turn.sv",
    "rtl/axi_regfile.sv",
    "rtl/config_shadow.sv",
    "rtl/channel_input.sv",
    "rtl/read_rotator.sv",
    "rtl/overlap_add.sv",
    "rtl/sample_scaler.sv",
    "rtl/skew_delay_line.sv",
    "rtl/gearbox.sv",
    "rtl/word_clock.sv",
    "rtl/word_register.sv",
    "rtl/dac_channel.sv",
    "rtl/dac_serializer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dac_serializer_tb",
    "files": [
      "tb/dac_serializer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=gaps",
      "+test=framing",
      "+test=reset_tx",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=resync",
      "+test=axi",
      "+test=responses",
      "+test=dividers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dac_model.py",
  "macros": [
    "fakeram7_64x256",
    "dac_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dac_serializer.tcl",
    "sdc": [
      "constraints/dac_serializer.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
