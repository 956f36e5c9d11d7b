{
  "top": "pielinen_sre",
  "files": [
    "build/eco2/src/rtl/pielinen_sre.sv",
    "build/eco2/src/rtl/bank_crossbar.sv",
    "build/eco2/src/rtl/cmd_decoder.sv",
    "build/eco2/src/rtl/lane_capture.sv",
    "build/eco2/src/rtl/lane_packer.sv",
    "build/eco2/src/rtl/lane_reset_control.sv",
    "build/eco2/src/rtl/replay_scheduler.sv",
    "build/eco2/src/rtl/reset_control.sv",
    "build/eco2/src/rtl/result_mux.sv",
    "build/eco2/src/rtl/replay_engine.sv",
    "build/eco2/src/rtl/engine_bit_packer.sv",
    "build/eco2/src/rtl/engine_job_receiver.sv",
    "build/eco2/src/rtl/engine_result_sender.sv",
    "build/eco2/src/rtl/engine_track_control.sv",
    "build/eco2/src/rtl/engine_word_reader.sv",
    "build/eco2/src/rtl/equalizer_fir.sv",
    "build/eco2/src/rtl/equalizer_lms.sv",
    "build/eco2/src/rtl/timing_error_detector.sv",
    "build/eco2/src/rtl/timing_front_end.sv",
    "build/eco2/src/rtl/timing_interpolator.sv",
    "build/eco2/src/rtl/timing_loop_filter.sv",
    "build/eco2/src/rtl/viterbi_detector.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/sample_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk2",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk3",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pielinen_sre_tb",
    "files": [
      "build/eco2/src/tb/pielinen_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multipass",
      "+test=config",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=rx_stop",
      "+test=arm_sweep",
      "+test=backpressure",
      "+test=refused",
      "+test=abort",
      "+test=lane_fault",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "replay_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
