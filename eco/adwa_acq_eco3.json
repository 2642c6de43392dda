{
  "top": "adwa_acq",
  "files": [
    "build/eco3/src/rtl/acq_engine.sv",
    "build/eco3/src/rtl/acq_scheduler.sv",
    "build/eco3/src/rtl/acq_sequencer.sv",
    "build/eco3/src/rtl/adwa_acq.sv",
    "build/eco3/src/rtl/capture_pipe.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/fft_butterfly.sv",
    "build/eco3/src/rtl/fft_engine.sv",
    "build/eco3/src/rtl/peak_scan.sv",
    "build/eco3/src/rtl/power_accumulate.sv",
    "build/eco3/src/rtl/register_bridge.sv",
    "build/eco3/src/rtl/register_file.sv",
    "build/eco3/src/rtl/register_port.sv",
    "build/eco3/src/rtl/replica_loader.sv",
    "build/eco3/src/rtl/reset_synchronizer.sv",
    "build/eco3/src/rtl/result_port.sv",
    "build/eco3/src/rtl/sample_loader.sv",
    "build/eco3/src/rtl/spectral_multiply.sv",
    "build/eco3/src/rtl/sram_256x32.sv",
    "build/eco3/src/rtl/sram_512x64.sv",
    "build/eco3/src/rtl/synchronizer.sv",
    "build/eco3/src/rtl/twiddle_expand.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "compute_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "compute_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adwa_acq_tb",
    "files": [
      "build/eco3/src/tb/replay_source.sv",
      "build/eco3/src/tb/replica_source.sv",
      "build/eco3/src/tb/result_sink.sv",
      "build/eco3/src/tb/register_master.sv",
      "build/eco3/src/tb/capture_traffic.sv",
      "build/eco3/src/tb/adwa_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 45,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=detect",
      "+test=coherent2",
      "+test=extremes",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/adwa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/adwa_acq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
