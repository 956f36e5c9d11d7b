// ======================================================================
// pielinen_sre.sv  Sample-replay retry engine, top level
// ======================================================================

module pielinen_sre (
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic [23:0] lane0_data,
  input  logic [23:0] lane1_data,
  input  logic [23:0] lane2_data,
  input  logic [23:0] lane3_data,
  input  logic        lane0_frame,
  input  logic        lane1_frame,
  input  logic        lane2_frame,
  input  logic        lane3_frame,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // ====================================================================
  // Nets
  // ====================================================================

  logic        rx_clk_pin     [4];
  logic [23:0] lane_data_pin  [4];
  logic        lane_frame_pin [4];
  logic        lane_clk       [4];

  logic [3:0]  engine_rst_n;
  logic        core_rst_n;
  logic        reset_sample;

  logic [3:0]  lane_reset_command;
  logic [3:0]  lanes_in_reset;
  logic [3:0]  lanes_stalled;
  logic        reset_request [4];
  logic        reset_status  [4];
  logic        read_reset    [4];
  logic        pointer_clear [4];
  logic        raw_strobe    [4];
  logic        stream_valid  [4];
  logic        stream_frame  [4];
  logic [23:0] stream_data   [4];

  logic        capture_clear;
  logic        capture_stop;
  logic        capture_run;
  logic        strobe_window;
  logic [3:0]  lane_fault;
  logic [3:0]  lane_started;
  logic [3:0]  lane_open;
  logic [3:0]  lane_written;
  logic [3:0]  lane_bank_write    [4];
  logic [8:0]  lane_write_address [4];
  logic [63:0] pair_data          [8];

  logic        bank_read_enable  [16];
  logic [8:0]  bank_read_address [16];
  logic [63:0] bank_read_data    [16];

  logic        arm_command;
  logic        start_command;
  logic [2:0]  start_seed_index;
  logic [15:0] start_mask;
  logic        abort_command;
  logic        seed_write;
  logic [2:0]  seed_index;
  logic [23:0] seed_value;
  logic [11:0] tap_init [14];
  logic [3:0]  lms_step;
  logic [7:0]  error_limit;
  logic [15:0] frame_wait;
  logic [23:0] seed_entries [8];
  logic [11:0] pass_tap [14];
  logic [3:0]  pass_lms_step;
  logic [7:0]  pass_error_limit;
  logic [23:0] pass_seed;
  logic        capture_open;
  logic        pass_open;
  logic        abort_open;
  logic        valid_capture;
  logic [3:0]  next_pass;

  logic        capture_end_request;
  logic [23:0] capture_end_detail;
  logic        capture_end_grant;
  logic        capture_end_pending;
  logic        pass_done_request;
  logic [23:0] pass_done_detail;
  logic        pass_done_grant;
  logic        pass_done_accepted;
  logic        abort_done_request;
  logic        abort_done_grant;
  logic        abort_done_accepted;
  logic [3:0]  pass_number;
  logic [15:0] pass_mask;
  logic [4:0]  pass_track_count;
  logic        status_valid;
  logic [31:0] status_word;
  logic        status_pop;

  logic        job_valid  [4];
  logic [31:0] job_data   [4];
  logic        job_credit [4];
  logic        job_abort  [4];
  logic        out_valid  [4];
  logic [31:0] out_data   [4];
  logic        out_credit [4];
  logic        rd_req     [4];
  logic [3:0]  rd_bank    [4];
  logic [8:0]  rd_addr    [4];
  logic        rd_valid   [4];
  logic [63:0] rd_word    [4];

  assign rx_clk_pin     = '{rx_clk0, rx_clk1, rx_clk2, rx_clk3};
  assign lane_data_pin  = '{lane0_data, lane1_data, lane2_data, lane3_data};
  assign lane_frame_pin = '{lane0_frame, lane1_frame, lane2_frame, lane3_frame};

  // ====================================================================
  // Resets
  // ====================================================================

  reset_control u_reset (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .engine_rst_n (engine_rst_n),
    .core_rst_n   (core_rst_n),
    .reset_sample (reset_sample)
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  for (genvar n = 0; n < 4; n++) begin : g_lane
    // In scan shift every lane domain runs from core_clk.
    clock_mux u_clock_mux (
      .functional_clk (rx_clk_pin[n]),
      .test_clk       (core_clk),
      .select_test    (scan_mode),
      .clk_out        (lane_clk[n])
    );

    lane_reset_control u_reset_control (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .reset_command (lane_reset_command[n]),
      .lane_status   (reset_status[n]),
      .reset_request (reset_request[n]),
      .read_reset    (read_reset[n]),
      .pointer_clear (pointer_clear[n]),
      .in_reset      (lanes_in_reset[n]),
      .stalled       (lanes_stalled[n])
    );

    lane_capture u_capture (
      .lane_clk      (lane_clk[n]),
      .lane_data     (lane_data_pin[n]),
      .lane_frame    (lane_frame_pin[n]),
      .reset_request (reset_request[n]),
      .reset_status  (reset_status[n]),
      .core_clk      (core_clk),
      .read_reset    (read_reset[n]),
      .pointer_clear (pointer_clear[n]),
      .raw_strobe    (raw_strobe[n]),
      .stream_valid  (stream_valid[n]),
      .stream_frame  (stream_frame[n]),
      .stream_data   (stream_data[n])
    );

    lane_packer u_packer (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .stream_valid  (stream_valid[n]),
      .stream_frame  (stream_frame[n]),
      .stream_data   (stream_data[n]),
      .capture_clear (capture_clear),
      .capture_stop  (capture_stop),
      .capture_run   (capture_run),
      .strobe_window (strobe_window),
      .lane_fault    (lane_fault[n]),
      .lane_started  (lane_started[n]),
      .lane_open     (lane_open[n]),
      .lane_written  (lane_written[n]),
      .bank_write    (lane_bank_write[n]),
      .write_address (lane_write_address[n]),
      .pair_data     (pair_data[2*n +: 2])
    );
  end

  // ====================================================================
  // Sample banks
  // ====================================================================

  for (genvar b = 0; b < 16; b++) begin : g_bank
    sample_bank u_bank (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write_enable  (lane_bank_write[b / 4][b % 4]),
      .write_address (lane_write_address[b / 4]),
      .write_data    (pair_data[b / 2]),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b])
    );
  end

  bank_crossbar u_crossbar (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .engine_request    (rd_req),
    .engine_bank       (rd_bank),
    .engine_address    (rd_addr),
    .engine_valid      (rd_valid),
    .engine_word       (rd_word),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data)
  );

  // ====================================================================
  // Control
  // ====================================================================

  cmd_decoder u_cmd (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .reset_sample        (reset_sample),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .cmd_ready           (cmd_ready),
    .capture_open        (capture_open),
    .pass_open           (pass_open),
    .abort_open          (abort_open),
    .valid_capture       (valid_capture),
    .next_pass           (next_pass),
    .lanes_in_reset      (lanes_in_reset),
    .lanes_stalled       (lanes_stalled),
    .arm_command         (arm_command),
    .start_command       (start_command),
    .start_seed_index    (start_seed_index),
    .start_mask          (start_mask),
    .abort_command       (abort_command),
    .lane_reset_command  (lane_reset_command),
    .seed_write          (seed_write),
    .seed_index          (seed_index),
    .seed_value          (seed_value),
    .tap_init            (tap_init),
    .lms_step            (lms_step),
    .error_limit         (error_limit),
    .frame_wait          (frame_wait),
    .seed_entries        (seed_entries),
    .pass_tap            (pass_tap),
    .pass_lms_step       (pass_lms_step),
    .pass_error_limit    (pass_error_limit),
    .pass_seed           (pass_seed),
    .capture_end_request (capture_end_request),
    .capture_end_detail  (capture_end_detail),
    .capture_end_grant   (capture_end_grant),
    .pass_done_request   (pass_done_request),
    .pass_done_detail    (pass_done_detail),
    .pass_done_grant     (pass_done_grant),
    .abort_done_request  (abort_done_request),
    .abort_done_grant    (abort_done_grant),
    .status_valid        (status_valid),
    .status_word         (status_word),
    .status_pop          (status_pop)
  );

  replay_scheduler u_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .arm_command         (arm_command),
    .start_command       (start_command),
    .start_seed_index    (start_seed_index),
    .start_mask          (start_mask),
    .abort_command       (abort_command),
    .lane_reset_command  (lane_reset_command),
    .seed_write          (seed_write),
    .seed_index          (seed_index),
    .seed_value          (seed_value),
    .tap_init            (tap_init),
    .lms_step            (lms_step),
    .error_limit         (error_limit),
    .frame_wait          (frame_wait),
    .seed_entries        (seed_entries),
    .pass_tap            (pass_tap),
    .pass_lms_step       (pass_lms_step),
    .pass_error_limit    (pass_error_limit),
    .pass_seed           (pass_seed),
    .capture_open        (capture_open),
    .pass_open           (pass_open),
    .abort_open          (abort_open),
    .valid_capture       (valid_capture),
    .next_pass           (next_pass),
    .frame_strobe        (raw_strobe[0]),
    .lane_started        (lane_started),
    .lane_open           (lane_open),
    .lane_written        (lane_written),
    .capture_clear       (capture_clear),
    .capture_stop        (capture_stop),
    .capture_run         (capture_run),
    .strobe_window       (strobe_window),
    .lane_fault          (lane_fault),
    .capture_end_request (capture_end_request),
    .capture_end_detail  (capture_end_detail),
    .capture_end_grant   (capture_end_grant),
    .capture_end_pending (capture_end_pending),
    .pass_number         (pass_number),
    .pass_mask           (pass_mask),
    .pass_track_count    (pass_track_count),
    .pass_done_accepted  (pass_done_accepted),
    .abort_done_accepted (abort_done_accepted),
    .job_valid           (job_valid),
    .job_data            (job_data),
    .job_credit          (job_credit),
    .job_abort           (job_abort)
  );

  result_mux u_result (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .engine_out_valid    (out_valid),
    .engine_out_data     (out_data),
    .engine_out_credit   (out_credit),
    .status_valid        (status_valid),
    .status_word         (status_word),
    .status_pop          (status_pop),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_ready           (res_ready),
    .pass_start          (start_command),
    .pass_open           (pass_open),
    .pass_track_count    (pass_track_count),
    .pass_number         (pass_number),
    .pass_mask           (pass_mask),
    .pass_done_request   (pass_done_request),
    .pass_done_detail    (pass_done_detail),
    .pass_done_grant     (pass_done_grant),
    .pass_done_accepted  (pass_done_accepted),
    .abort_begin         (abort_command),
    .capture_end_pending (capture_end_pending),
    .abort_done_request  (abort_done_request),
    .abort_done_grant    (abort_done_grant),
    .abort_done_accepted (abort_done_accepted)
  );

  // ====================================================================
  // Replay engines
  // ====================================================================

  replay_engine u_engine0 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .job_valid  (job_valid[0]),
    .job_data   (job_data[0]),
    .job_credit (job_credit[0]),
    .job_abort  (job_abort[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_credit (out_credit[0]),
    .rd_req     (rd_req[0]),
    .rd_bank    (rd_bank[0]),
    .rd_addr    (rd_addr[0]),
    .rd_valid   (rd_valid[0]),
    .rd_word    (rd_word[0])
  );

  replay_engine u_engine1 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .job_valid  (job_valid[1]),
    .job_data   (job_data[1]),
    .job_credit (job_credit[1]),
    .job_abort  (job_abort[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_credit (out_credit[1]),
    .rd_req     (rd_req[1]),
    .rd_bank    (rd_bank[1]),
    .rd_addr    (rd_addr[1]),
    .rd_valid   (rd_valid[1]),
    .rd_word    (rd_word[1])
  );

  replay_engine u_engine2 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .job_valid  (job_valid[2]),
    .job_data   (job_data[2]),
    .job_credit (job_credit[2]),
    .job_abort  (job_abort[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_credit (out_credit[2]),
    .rd_req     (rd_req[2]),
    .rd_bank    (rd_bank[2]),
    .rd_addr    (rd_addr[2]),
    .rd_valid   (rd_valid[2]),
    .rd_word    (rd_word[2])
  );

  replay_engine u_engine3 (
    .core_clk   (core_clk),
    .rst_n      (engine_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .job_valid  (job_valid[3]),
    .job_data   (job_data[3]),
    .job_credit (job_credit[3]),
    .job_abort  (job_abort[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_credit (out_credit[3]),
    .rd_req     (rd_req[3]),
    .rd_bank    (rd_bank[3]),
    .rd_addr    (rd_addr[3]),
    .rd_valid   (rd_valid[3]),
    .rd_word    (rd_word[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[11:8] = 4'd0;

endmodule
