{
  "top": "uplink_converter",
  "files": [
    "rtl/uplink_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sin_cos_table.sv",
    "rtl/cordic_vector.sv",
    "rtl/cordic_serial.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_working.sv",
    "rtl/sram_reference.sv",
    "rtl/clock_reset.sv",
    "rtl/cpri_ingress.sv",
    "rtl/sample_fifo.sv",
    "rtl/symbol_capture.sv",
    "rtl/capture_memory.sv",
    "rtl/fft_engine.sv",
    "rtl/working_memory.sv",
    "rtl/phase_correction.sv",
    "rtl/drift_estimator.sv",
    "rtl/reference_memory.sv",
    "rtl/drift_loop.sv",
    "rtl/bfp_compressor.sv",
    "rtl/packetizer.sv",
    "rtl/egress_fifo.sv",
    "rtl/packet_input.sv",
    "rtl/config_registers.sv",
    "rtl/uplink_converter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpri_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "pkt_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cpri_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uplink_tb",
    "files": [
      "models/fakeram7_256x256.v",
      "models/fakeregfile_128x64.v",
      "models/fakeram_256x128.v",
      "tb/uplink_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure",
      "+test=registers",
      "+test=config_change",
      "+test=dropped_reference",
      "+test=misaligned",
      "+test=tone_full_scale",
      "+test=drift_low_snr",
      "+test=slips_both",
      "+test=reference_restart",
      "+test=uplane_header,epoch_wrap,restart_wrap,in_flight"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uplink_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
