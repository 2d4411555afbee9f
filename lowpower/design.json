{
  "top": "polaris_das",
  "files": [
    "build/polaris_das_lowpower/rtl/sync_2ff.sv",
    "build/polaris_das_lowpower/rtl/reset_sync.sv",
    "build/polaris_das_lowpower/rtl/clock_gate.sv",
    "build/polaris_das_lowpower/rtl/sram_256x32.sv",
    "build/polaris_das_lowpower/rtl/sram_512x32.sv",
    "build/polaris_das_lowpower/rtl/cordic_vector.sv",
    "build/polaris_das_lowpower/rtl/adc_capture.sv",
    "build/polaris_das_lowpower/rtl/apb_regs.sv",
    "build/polaris_das_lowpower/rtl/config_sync.sv",
    "build/polaris_das_lowpower/rtl/pulse_compressor.sv",
    "build/polaris_das_lowpower/rtl/laser_phase.sv",
    "build/polaris_das_lowpower/rtl/laser_delay.sv",
    "build/polaris_das_lowpower/rtl/bin_delay.sv",
    "build/polaris_das_lowpower/rtl/bin_laser_delay.sv",
    "build/polaris_das_lowpower/rtl/diff_phase.sv",
    "build/polaris_das_lowpower/rtl/phase_unwrap.sv",
    "build/polaris_das_lowpower/rtl/phase_stream.sv",
    "build/polaris_das_lowpower/rtl/thru_bus.sv",
    "build/polaris_das_lowpower/rtl/alert_sync.sv",
    "build/polaris_das_lowpower/rtl/polaris_das.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "polaris_das_tb",
    "files": [
      "model/das_model_pkg.sv",
      "tb/polaris_das_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+1000",
      "+test=backpressure +alerts +verilator+error+limit+1000",
      "+test=unwrap +verilator+error+limit+1000",
      "+test=limits +verilator+error+limit+1000",
      "+test=reconfig +verilator+error+limit+1000",
      "+test=cut +verilator+error+limit+1000",
      "+test=reset_clk +verilator+error+limit+1000",
      "+test=reset_apb +verilator+error+limit+1000",
      "+test=laser_noise +verilator+error+limit+1000",
      "+test=thru +verilator+error+limit+1000",
      "+test=backpressure +seed=2 +alerts +verilator+error+limit+1000",
      "+test=thru +seed=3 +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/das_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_channel",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
