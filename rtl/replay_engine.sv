// ======================================================================
// replay_engine.sv  Replay engine partition top
// ======================================================================

module replay_engine #(
  parameter int EQ_TAPS = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        job_valid,
  input  logic [31:0] job_data,
  output logic        job_credit,
  input  logic        job_abort,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_credit,
  output logic        rd_req,
  output logic [3:0]  rd_bank,
  output logic [8:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_word
);

  // ====================================================================
  // Pin flops
  // ====================================================================

  logic        rst_q;
  logic        job_valid_q;
  logic [31:0] job_data_q;
  logic        job_abort_q;
  logic        out_credit_q;
  logic        rd_valid_q;
  logic [63:0] rd_word_q;
  logic        reset;

  always_ff @(posedge core_clk) begin
    rst_q        <= rst_n;
    job_valid_q  <= job_valid;
    job_data_q   <= job_data;
    job_abort_q  <= job_abort;
    out_credit_q <= out_credit;
    rd_valid_q   <= rd_valid;
    rd_word_q    <= rd_word;
  end

  assign reset = !rst_q;

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // ====================================================================
  // Datapath clock
  // ====================================================================

  logic datapath_enable;
  logic datapath_clk;
  logic gate_enable;

  // Reset runs the datapath clock so that its flops take their clear.
  assign gate_enable = datapath_enable | reset;

  clock_gate u_datapath_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ====================================================================
  // Job side
  // ====================================================================

  logic                pending_valid;
  logic                pending_release;
  logic [3:0]          pending_track;
  logic [3:0]          pending_pass;
  logic [23:0]         pending_seed;
  logic [7:0]          pending_err_limit;
  logic [3:0]          pending_lms_step;
  logic [14*12-1:0]    pending_taps;

  engine_job_receiver u_job_receiver (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .job_valid   (job_valid_q),
    .job_data    (job_data_q),
    .abort       (job_abort_q),
    .release_job (pending_release),
    .job_credit  (job_credit),
    .job_ready   (pending_valid),
    .track       (pending_track),
    .pass_number (pending_pass),
    .seed        (pending_seed),
    .err_limit   (pending_err_limit),
    .lms_step    (pending_lms_step),
    .taps        (pending_taps)
  );

  // ====================================================================
  // Track control
  // ====================================================================

  logic        track_init;
  logic        datapath_clear;
  logic        request_start;
  logic [3:0]  request_track;
  logic        reader_idle;
  logic        reader_drained;
  logic [2:0]  word_count;
  logic        steps_done;
  logic        flush_done;
  logic [15:0] slip_count;
  logic [15:0] error_count;
  logic [15:0] overrange_count;
  logic [15:0] dropout_count;
  logic [15:0] integrator;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [7:0]  err_limit;
  logic [3:0]  lms_step;
  logic        result_full;
  logic        control_push;
  logic [31:0] control_word;
  logic [3:0]  active_track;
  logic [3:0]  active_pass;

  engine_track_control u_track_control (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .abort            (job_abort_q),
    .pending_valid    (pending_valid),
    .pending_track    (pending_track),
    .pending_pass     (pending_pass),
    .pending_gains    (pending_seed[7:0]),
    .pending_err_limit(pending_err_limit),
    .pending_lms_step (pending_lms_step),
    .pending_release  (pending_release),
    .reader_idle      (reader_idle),
    .reader_drained   (reader_drained),
    .word_count       (word_count),
    .request_start    (request_start),
    .request_track    (request_track),
    .flush_done       (flush_done),
    .result_full      (result_full),
    .slip_count       (slip_count),
    .error_count      (error_count),
    .overrange_count  (overrange_count),
    .dropout_count    (dropout_count),
    .integrator       (integrator),
    .datapath_enable  (datapath_enable),
    .track_init       (track_init),
    .active_track     (active_track),
    .active_pass      (active_pass),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .err_limit        (err_limit),
    .lms_step         (lms_step),
    .push             (control_push),
    .push_word        (control_word)
  );

  assign datapath_clear = reset | track_init;

  // ====================================================================
  // Bank words
  // ====================================================================

  logic        front_pop;
  logic [63:0] head_word;
  logic        words_left;

  engine_word_reader u_word_reader (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .abort           (job_abort_q),
    .request_start   (request_start),
    .request_track   (request_track),
    .rd_req          (rd_req),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_valid        (rd_valid_q),
    .rd_word         (rd_word_q),
    .track_init      (track_init),
    .front_pop       (front_pop),
    .datapath_enable (datapath_enable),
    .steps_done      (steps_done),
    .head_word       (head_word),
    .word_count      (word_count),
    .words_left      (words_left),
    .idle            (reader_idle),
    .drained         (reader_drained),
    .overrange_count (overrange_count),
    .dropout_count   (dropout_count)
  );

  // ====================================================================
  // Timing recovery
  // ====================================================================

  logic [23:0] window;
  logic [7:0]  mu;
  logic [7:0]  mu_square;
  logic        window_valid;
  logic [3:0]  window_tag;
  logic [15:0] correction;
  logic [3:0]  correction_tag;
  logic [3:0]  phase_tag;
  logic [8:0]  interpolated;
  logic        interpolated_valid;
  logic [3:0]  interpolated_tag;
  logic [11:0] timing_error;
  logic        timing_error_valid;
  logic [3:0]  timing_error_tag;

  timing_front_end u_front_end (
    .clk            (datapath_clk),
    .scan_en        (scan_en),
    .init           (datapath_clear),
    .phase_init     (pending_seed[23:16]),
    .correction     (correction),
    .correction_tag (correction_tag),
    .head_word      (head_word[59:0]),
    .words_left     (words_left),
    .pop            (front_pop),
    .window         (window),
    .mu             (mu),
    .mu_square      (mu_square),
    .window_valid   (window_valid),
    .window_tag     (window_tag),
    .phase_tag      (phase_tag),
    .steps_done     (steps_done),
    .slip_count     (slip_count)
  );

  timing_interpolator u_interpolator (
    .clk          (datapath_clk),
    .clear        (datapath_clear),
    .window       (window),
    .mu           (mu),
    .mu_square    (mu_square),
    .window_valid (window_valid),
    .window_tag   (window_tag),
    .sample       (interpolated),
    .sample_valid (interpolated_valid),
    .sample_tag   (interpolated_tag)
  );

  timing_error_detector u_error_detector (
    .clk          (datapath_clk),
    .clear        (datapath_clear),
    .sample       (interpolated),
    .sample_valid (interpolated_valid),
    .sample_tag   (interpolated_tag),
    .error        (timing_error),
    .error_valid  (timing_error_valid),
    .error_tag    (timing_error_tag)
  );

  timing_loop_filter u_loop_filter (
    .clk            (datapath_clk),
    .clear          (datapath_clear),
    .freq_init      (pending_seed[15:8]),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .error          (timing_error),
    .error_valid    (timing_error_valid),
    .error_tag      (timing_error_tag),
    .correction     (correction),
    .correction_tag (correction_tag),
    .integrator     (integrator)
  );

  // The phase register must hold the correction from a sample exactly
  // LOOP_LATENCY datapath cycles after that sample left the interpolator.
  localparam int LOOP_LATENCY = 4;

  logic [2:0] cycles_since_clear;

  always_ff @(posedge datapath_clk) begin
    if (datapath_clear) begin
      cycles_since_clear <= 3'd0;
    end else if (cycles_since_clear != 3'd7) begin
      cycles_since_clear <= cycles_since_clear + 3'd1;
    end
  end

  loop_latency_limit : assert property (@(posedge datapath_clk) LOOP_LATENCY <= 8);

  loop_latency_check : assert property (@(posedge datapath_clk)
    ($past(interpolated_valid, LOOP_LATENCY) && (cycles_since_clear > 3'(LOOP_LATENCY)) && !steps_done)
    |-> (phase_tag == $past(interpolated_tag, LOOP_LATENCY)));

  // ====================================================================
  // Equalizer
  // ====================================================================

  logic [EQ_TAPS*12-1:0] taps;
  logic [9:0]            equalized;
  logic                  equalized_valid;
  logic [8:0]            oldest_sample;
  logic [3:0]            decisions;
  logic                  decisions_valid;

  equalizer_fir #(
    .TAPS (EQ_TAPS)
  ) u_fir (
    .clk          (datapath_clk),
    .clear        (datapath_clear),
    .sample       (interpolated),
    .sample_valid (interpolated_valid),
    .taps         (taps),
    .equalized    (equalized),
    .equalized_valid (equalized_valid),
    .oldest       (oldest_sample)
  );

  equalizer_lms #(
    .TAPS (EQ_TAPS)
  ) u_lms (
    .clk             (datapath_clk),
    .clear           (datapath_clear),
    .taps_init       (pending_taps[EQ_TAPS*12-1:0]),
    .lms_step        (lms_step),
    .err_limit       (err_limit),
    .equalized       (equalized),
    .oldest          (oldest_sample),
    .decisions       (decisions),
    .decisions_valid (decisions_valid),
    .taps            (taps),
    .error_count     (error_count)
  );

  // ====================================================================
  // Detector and data words
  // ====================================================================

  logic        bit_valid;
  logic        bit_value;
  logic        flush_valid;
  logic [15:0] flush_word;
  logic        data_push;
  logic [15:0] data_bits;

  viterbi_detector u_viterbi (
    .clk             (datapath_clk),
    .clear           (datapath_clear),
    .equalized       (equalized),
    .equalized_valid (equalized_valid),
    .decisions       (decisions),
    .decisions_valid (decisions_valid),
    .bit_valid       (bit_valid),
    .bit_value       (bit_value),
    .flush_valid     (flush_valid),
    .flush_word      (flush_word),
    .flush_done      (flush_done)
  );

  engine_bit_packer u_bit_packer (
    .clk         (datapath_clk),
    .clear       (datapath_clear),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .flush_valid (flush_valid),
    .flush_word  (flush_word),
    .push        (data_push),
    .word        (data_bits)
  );

  // ====================================================================
  // Results
  // ====================================================================

  logic        result_push;
  logic [31:0] result_word;

  // A track start clears the packer at the end of its cycle, so what the
  // packer shows in that cycle is left from an aborted track.
  always_comb begin
    result_push = control_push;
    result_word = control_word;
    if (datapath_enable && data_push && !datapath_clear) begin
      result_push = 1'b1;
      result_word = {2'd0, active_track, active_pass, 6'd0, data_bits};
    end
  end

  engine_result_sender u_result_sender (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_word  (result_word),
    .full       (result_full),
    .out_credit (out_credit_q),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

endmodule
