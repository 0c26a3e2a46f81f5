{
  "top": "dac_serializer",
  "files": [
    "build/eco/rtl/dac_pkg.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_bank.sv",
    "build/eco/rtl/clock_generator.sv",
    "build/eco/rtl/input_port.sv",
    "build/eco/rtl/write_rotator.sv",
    "build/eco/rtl/corner_turn.sv",
    "build/eco/rtl/axi_regfile.sv",
    "build/eco/rtl/config_shadow.sv",
    "build/eco/rtl/channel_input.sv",
    "build/eco/rtl/read_rotator.sv",
    "build/eco/rtl/overlap_add.sv",
    "build/eco/rtl/sample_scaler.sv",
    "build/eco/rtl/skew_delay_line.sv",
    "build/eco/rtl/gearbox.sv",
    "build/eco/rtl/word_clock.sv",
    "build/eco/rtl/word_register.sv",
    "build/eco/rtl/dac_channel.sv",
    "build/eco/rtl/dac_serializer.sv"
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
      "build/eco/tb/dac_serializer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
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
      "+test=dividers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/dac_model.py",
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
