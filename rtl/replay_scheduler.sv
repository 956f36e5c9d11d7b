// ======================================================================
// replay_scheduler.sv  Capture window, passes, seeds and job dispatch
// ======================================================================

module replay_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        arm_command,
  input  logic        start_command,
  input  logic [2:0]  start_seed_index,
  input  logic [15:0] start_mask,
  input  logic        abort_command,
  input  logic [3:0]  lane_reset_command,
  input  logic        seed_write,
  input  logic [2:0]  seed_index,
  input  logic [23:0] seed_value,

  input  logic [11:0] tap_init [14],
  input  logic [3:0]  lms_step,
  input  logic [7:0]  error_limit,
  input  logic [15:0] frame_wait,

  output logic [23:0] seed_entries [8],
  output logic [11:0] pass_tap [14],
  output logic [3:0]  pass_lms_step,
  output logic [7:0]  pass_error_limit,
  output logic [23:0] pass_seed,

  output logic        capture_open,
  output logic        pass_open,
  output logic        abort_open,
  output logic        valid_capture,
  output logic [3:0]  next_pass,

  input  logic        frame_strobe,
  input  logic [3:0]  lane_started,
  input  logic [3:0]  lane_open,
  input  logic [3:0]  lane_written,
  output logic        capture_clear,
  output logic        capture_stop,
  output logic        capture_run,
  output logic        strobe_window,
  output logic [3:0]  lane_fault,

  output logic        capture_end_request,
  output logic [23:0] capture_end_detail,
  input  logic        capture_end_grant,
  output logic        capture_end_pending,
  output logic [3:0]  pass_number,
  output logic [15:0] pass_mask,
  output logic [4:0]  pass_track_count,
  input  logic        pass_done_accepted,
  input  logic        abort_done_accepted,

  output logic        job_valid  [4],
  output logic [31:0] job_data   [4],
  input  logic        job_credit [4],
  output logic        job_abort  [4]
);

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    FRAME_WAIT  = 3'd1,
    CAPTURE_RUN = 3'd2,
    CAPTURE_END = 3'd3,
    PASS        = 3'd4,
    ABORT       = 3'd5
  } state_t;

  localparam logic [23:0] SEED_RESET     = 24'h000048;
  localparam logic [13:0] WINDOW_TIMEOUT = 14'd10240;

  state_t      state;
  logic        frame_timeout;
  logic        frame_found;
  logic        capture_done;
  logic [19:0] wait_remaining;
  logic        wait_expired;
  logic        window_open;
  logic [3:0]  window_age;
  logic [13:0] window_timer;
  logic [1:0]  lane_reason [4];
  logic        end_no_frame;
  logic        end_aborted;

  logic [7:0]  seed_clk;
  logic [23:0] seed_table [8];
  logic        shadow_clk;
  logic [11:0] shadow_tap [14];
  logic [3:0]  shadow_lms_step;
  logic [7:0]  shadow_error_limit;
  logic [23:0] shadow_seed;

  logic        assign_pending;
  logic [4:0]  start_count;
  logic [15:0] split_mask [4];
  logic [1:0]  rank;
  logic [15:0] engine_mask [4];
  logic        job_busy    [4];
  logic [3:0]  job_track   [4];
  logic [3:0]  job_word    [4];
  logic [2:0]  job_credits [4];
  logic        credit_return [4];
  logic        job_send    [4];
  logic [3:0]  lowest_track [4];
  logic [31:0] word_out    [4];

  // ====================================================================
  // Block state
  // ====================================================================

  assign capture_open = (state == FRAME_WAIT || state == CAPTURE_RUN || state == CAPTURE_END);
  assign pass_open    = (state == PASS);
  assign abort_open   = (state == ABORT);

  assign frame_timeout = (state == FRAME_WAIT) && wait_expired;
  assign frame_found   = (state == FRAME_WAIT) && frame_strobe && !wait_expired && !abort_command;
  assign capture_done  = (state == CAPTURE_RUN) && (&lane_written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (abort_command) begin
            state <= ABORT;
          end else if (arm_command) begin
            state <= FRAME_WAIT;
          end else if (start_command) begin
            state <= PASS;
          end
        end
        FRAME_WAIT: begin
          if (abort_command) begin
            state <= ABORT;
          end else if (frame_timeout) begin
            state <= CAPTURE_END;
          end else if (frame_found) begin
            state <= CAPTURE_RUN;
          end
        end
        CAPTURE_RUN: begin
          if (abort_command) begin
            state <= ABORT;
          end else if (capture_done) begin
            state <= CAPTURE_END;
          end
        end
        CAPTURE_END: begin
          if (abort_command) begin
            state <= ABORT;
          end else if (capture_end_grant) begin
            state <= IDLE;
          end
        end
        PASS: begin
          if (abort_command) begin
            state <= ABORT;
          end else if (pass_done_accepted) begin
            state <= IDLE;
          end
        end
        default: begin
          if (abort_done_accepted) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || arm_command) begin
      valid_capture <= 1'b0;
    end else if (state == CAPTURE_END && capture_end_grant && !abort_command
                 && !end_no_frame && !end_aborted) begin
      valid_capture <= 1'b1;
    end
  end

  // ====================================================================
  // Capture window
  // ====================================================================

  // Frame wait counts down from FRAME_WAIT x 16 copied at ARM.
  always_ff @(posedge clk) begin
    if (arm_command) begin
      wait_remaining <= {frame_wait, 4'd0};
      wait_expired   <= (frame_wait == 16'd0);
    end else if (state == FRAME_WAIT && !wait_expired) begin
      wait_remaining <= wait_remaining - 20'd1;
      wait_expired   <= (wait_remaining == 20'd1);
    end
  end

  // The lane streams are delayed by 5 cycles, so a strobe within 4
  // cycles of lane 0's leaves the delay line from age 0 to age 8, where
  // age 0 is the cycle after lane 0's strobe.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_found) begin
      window_age   <= '0;
      window_timer <= 14'd1;
    end else if (state == CAPTURE_RUN) begin
      if (window_age != 4'd9) begin
        window_age <= window_age + 4'd1;
      end
      if (window_timer != WINDOW_TIMEOUT) begin
        window_timer <= window_timer + 14'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort_command) begin
      window_open <= 1'b0;
    end else begin
      window_open <= frame_found || (window_open && window_age != 4'd8);
    end
  end

  // Packer controls leave from flops, one cycle after the block state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_clear <= 1'b0;
      capture_stop  <= 1'b0;
    end else begin
      capture_clear <= arm_command;
      capture_stop  <= (abort_command && capture_open) || frame_timeout;
    end
  end

  assign capture_run   = (state == CAPTURE_RUN);
  assign strobe_window = window_open;

  // Lane faults
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n || arm_command) begin
        lane_reason[n] <= 2'd0;
      end else if (lane_reason[n] == 2'd0 && (state == FRAME_WAIT || state == CAPTURE_RUN)) begin
        if (lane_reset_command[n] && (state == FRAME_WAIT || lane_open[n])) begin
          lane_reason[n] <= 2'd3;
        end else if (state == CAPTURE_RUN && window_age == 4'd9 && !lane_started[n]) begin
          lane_reason[n] <= 2'd1;
        end else if (state == CAPTURE_RUN && window_timer == WINDOW_TIMEOUT && lane_open[n]) begin
          lane_reason[n] <= 2'd2;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_fault[n] = (lane_reason[n] != 2'd0);
    end
  end

  // CAPTURE_END word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_end_request <= 1'b0;
      end_no_frame        <= 1'b0;
      end_aborted         <= 1'b0;
    end else if (arm_command) begin
      end_no_frame <= 1'b0;
      end_aborted  <= 1'b0;
    end else if (capture_end_request && capture_end_grant) begin
      capture_end_request <= 1'b0;
    end else if (abort_command && capture_open) begin
      capture_end_request <= 1'b1;
      end_aborted         <= 1'b1;
    end else if (frame_timeout) begin
      capture_end_request <= 1'b1;
      end_no_frame        <= 1'b1;
    end else if (capture_done) begin
      capture_end_request <= 1'b1;
    end
  end

  // An abort decoded in the cycle that the word leaves still marks it.
  assign capture_end_detail = {6'd0, end_no_frame, end_aborted || abort_command,
                               lane_reason[3], lane_reason[2], lane_reason[1], lane_reason[0], 8'd0};
  assign capture_end_pending = capture_end_request;

  // ====================================================================
  // Seed table and shadow copies
  // ====================================================================

  for (genvar i = 0; i < 8; i++) begin : g_seed
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((seed_write && seed_index == 3'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk[i])
    );

    logic [23:0] seed_entry;

    always_ff @(posedge seed_clk[i]) begin
      if (!rst_n) begin
        seed_entry <= SEED_RESET;
      end else begin
        seed_entry <= seed_value;
      end
    end

    assign seed_table[i] = seed_entry;
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (start_command),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_tap         <= tap_init;
    shadow_lms_step    <= lms_step;
    shadow_error_limit <= error_limit;
    shadow_seed        <= seed_table[start_seed_index];
  end

  // Read-back
  assign seed_entries     = seed_table;
  assign pass_tap         = shadow_tap;
  assign pass_lms_step    = shadow_lms_step;
  assign pass_error_limit = shadow_error_limit;
  assign pass_seed        = shadow_seed;

  // ====================================================================
  // Pass and track assignment
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pass        <= '0;
      pass_number      <= '0;
      pass_mask        <= '0;
      pass_track_count <= '0;
      assign_pending   <= 1'b0;
    end else if (start_command) begin
      next_pass        <= next_pass + 4'd1;
      pass_number      <= next_pass;
      pass_mask        <= start_mask;
      pass_track_count <= start_count;
      assign_pending   <= 1'b1;
    end else begin
      assign_pending   <= 1'b0;
    end
  end

  always_comb begin
    start_count = 5'd0;
    for (int t = 0; t < 16; t++) begin
      start_count = start_count + {4'd0, start_mask[t]};
    end
  end

  // The k-th selected track goes to engine k mod 4.
  always_comb begin
    rank = 2'd0;
    for (int e = 0; e < 4; e++) begin
      split_mask[e] = '0;
    end
    for (int t = 0; t < 16; t++) begin
      for (int e = 0; e < 4; e++) begin
        split_mask[e][t] = pass_mask[t] && rank == 2'(e);
      end
      rank = rank + {1'b0, pass_mask[t]};
    end
  end

  // ====================================================================
  // Job dispatch
  // ====================================================================

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      lowest_track[e] = 4'd0;
      for (int t = 15; t >= 0; t--) begin
        if (engine_mask[e][t]) begin
          lowest_track[e] = 4'(t);
        end
      end
      job_send[e] = (state == PASS) && job_busy[e] && job_credits[e] != 3'd0 && !abort_command;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      case (job_word[e])
        4'd0:    word_out[e] = {4'h1, job_track[e], pass_number, 20'd0};
        4'd1:    word_out[e] = {4'h2, 4'h0, shadow_seed};
        4'd2:    word_out[e] = {4'h3, 12'd0, shadow_error_limit, 4'h0, shadow_lms_step};
        4'd3:    word_out[e] = {4'h4, 4'd0, shadow_tap[1],  shadow_tap[0]};
        4'd4:    word_out[e] = {4'h4, 4'd1, shadow_tap[3],  shadow_tap[2]};
        4'd5:    word_out[e] = {4'h4, 4'd2, shadow_tap[5],  shadow_tap[4]};
        4'd6:    word_out[e] = {4'h4, 4'd3, shadow_tap[7],  shadow_tap[6]};
        4'd7:    word_out[e] = {4'h4, 4'd4, shadow_tap[9],  shadow_tap[8]};
        4'd8:    word_out[e] = {4'h4, 4'd5, shadow_tap[11], shadow_tap[10]};
        default: word_out[e] = {4'h4, 4'd6, shadow_tap[13], shadow_tap[12]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n || abort_command) begin
        engine_mask[e] <= '0;
        job_busy[e]    <= 1'b0;
        job_word[e]    <= '0;
      end else if (assign_pending) begin
        engine_mask[e] <= split_mask[e];
      end else if (state == PASS && !job_busy[e] && engine_mask[e] != 16'd0) begin
        engine_mask[e][lowest_track[e]] <= 1'b0;
        job_track[e] <= lowest_track[e];
        job_busy[e]  <= 1'b1;
        job_word[e]  <= '0;
      end else if (job_send[e]) begin
        job_word[e] <= job_word[e] + 4'd1;
        if (job_word[e] == 4'd9) begin
          job_busy[e] <= 1'b0;
        end
      end
    end
  end

  // Link end flops and credits
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        credit_return[e] <= 1'b0;
        job_credits[e]   <= 3'd4;
        job_valid[e]     <= 1'b0;
        job_abort[e]     <= 1'b0;
      end else begin
        credit_return[e] <= job_credit[e];
        job_credits[e]   <= job_credits[e] - {2'b00, job_send[e]} + {2'b00, credit_return[e]};
        job_valid[e]     <= job_send[e];
        job_abort[e]     <= abort_command;
      end
    end
  end

  // Each engine's job word loads only when it is sent.
  logic [3:0][31:0] job_word_q;

  for (genvar e = 0; e < 4; e++) begin : g_job_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (job_send[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      job_word_q[e] <= word_out[e];
    end

    assign job_data[e] = job_word_q[e];
  end

endmodule
