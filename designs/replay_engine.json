{
  "top": "replay_engine",
  "files": [
    "rtl/replay_engine.sv",
    "rtl/engine_bit_packer.sv",
    "rtl/engine_job_receiver.sv",
    "rtl/engine_result_sender.sv",
    "rtl/engine_track_control.sv",
    "rtl/engine_word_reader.sv",
    "rtl/equalizer_fir.sv",
    "rtl/equalizer_lms.sv",
    "rtl/timing_error_detector.sv",
    "rtl/timing_front_end.sv",
    "rtl/timing_interpolator.sv",
    "rtl/timing_loop_filter.sv",
    "rtl/viterbi_detector.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "rtl/pielinen_sre.sv",
      "rtl/bank_crossbar.sv",
      "rtl/cmd_decoder.sv",
      "rtl/lane_capture.sv",
      "rtl/lane_packer.sv",
      "rtl/lane_reset_control.sv",
      "rtl/replay_scheduler.sv",
      "rtl/reset_control.sv",
      "rtl/result_mux.sv",
      "rtl/clock_mux.sv",
      "rtl/sync_2ff.sv",
      "rtl/sample_bank.sv",
      "tb/pielinen_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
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
  "model": "model/engine.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
