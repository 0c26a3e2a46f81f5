{
  "top": "dac_serializer",
  "files": [
    "build/release/1.3/rtl/dac_pkg.sv",
    "build/release/1.3/rtl/clock_mux.sv",
    "build/release/1.3/rtl/reset_sync.sv",
    "build/release/1.3/rtl/sram_bank.sv",
    "build/release/1.3/rtl/clock_generator.sv",
    "build/release/1.3/rtl/input_port.sv",
    "build/release/1.3/rtl/write_rotator.sv",
    "build/release/1.3/rtl/corner_turn.sv",
    "build/release/1.3/rtl/axi_regfile.sv",
    "build/release/1.3/rtl/config_shadow.sv",
    "build/release/1.3/rtl/channel_input.sv",
    "build/release/1.3/rtl/read_rotator.sv",
    "build/release/1.3/rtl/overlap_add.sv",
    "build/release/1.3/rtl/sample_scaler.sv",
    "build/release/1.3/rtl/skew_delay_line.sv",
    "build/release/1.3/rtl/gearbox.sv",
    "build/release/1.3/rtl/word_clock.sv",
    "build/release/1.3/rtl/word_register.sv",
    "build/release/1.3/rtl/dac_channel.sv",
    "build/release/1.3/rtl/dac_serializer.sv"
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
      "build/release/1.3/tb/dac_serializer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release/1.3/tests/cases"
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
  "model": "build/release/1.3/model/dac_model.py",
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
