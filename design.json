{
  "top": "adwa_acq",
  "files": [
    "rtl/acq_engine.sv",
    "rtl/acq_scheduler.sv",
    "rtl/acq_sequencer.sv",
    "rtl/adwa_acq.sv",
    "rtl/capture_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/peak_scan.sv",
    "rtl/power_accumulate.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/replica_loader.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_port.sv",
    "rtl/sample_loader.sv",
    "rtl/spectral_multiply.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/synchronizer.sv",
    "rtl/twiddle_expand.sv"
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
      "tb/replay_source.sv",
      "tb/replica_source.sv",
      "tb/result_sink.sv",
      "tb/register_master.sv",
      "tb/capture_traffic.sv",
      "tb/adwa_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 18,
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
