// ======================================================================
// engine_track_control.sv  Track sequencing, abort and report words
// ======================================================================

module engine_track_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        pending_valid,
  input  logic [3:0]  pending_track,
  input  logic [3:0]  pending_pass,
  input  logic [7:0]  pending_gains,
  input  logic [7:0]  pending_err_limit,
  input  logic [3:0]  pending_lms_step,
  output logic        pending_release,
  input  logic        reader_idle,
  input  logic        reader_drained,
  input  logic [2:0]  word_count,
  output logic        request_start,
  output logic [3:0]  request_track,
  input  logic        flush_done,
  input  logic        result_full,
  input  logic [15:0] slip_count,
  input  logic [15:0] error_count,
  input  logic [15:0] overrange_count,
  input  logic [15:0] dropout_count,
  input  logic [15:0] integrator,
  output logic        datapath_enable,
  output logic        track_init,
  output logic [3:0]  active_track,
  output logic [3:0]  active_pass,
  output logic [3:0]  kp_shift,
  output logic [3:0]  ki_shift,
  output logic [7:0]  err_limit,
  output logic [3:0]  lms_step,
  output logic        push,
  output logic [31:0] push_word
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    RUN,
    REPORT,
    IDLE_ABORT
  } state_t;

  state_t     state;
  logic       pending_requested;
  logic       aborted;
  logic [2:0] report_index;
  logic       report_last;

  // ====================================================================
  // Prefetch of the pending job
  // ====================================================================

  assign request_start = reader_idle && pending_valid && !pending_requested && !abort;
  assign request_track = pending_track;

  // ====================================================================
  // Start, run and drain
  // ====================================================================

  assign track_init = (state == WAIT) && pending_requested && (word_count >= 3'd2) && !abort;
  assign pending_release = track_init;

  always_comb begin
    datapath_enable = 1'b0;
    if (track_init) begin
      datapath_enable = 1'b1;
    end else if ((state == RUN) && !flush_done && !result_full && !abort) begin
      datapath_enable = 1'b1;
    end
  end

  // ====================================================================
  // Metric and trailer words
  // ====================================================================

  logic [15:0] report_value;
  logic [5:0]  report_field;

  always_comb begin
    case (report_index)
      3'd0: report_value = error_count;
      3'd1: report_value = overrange_count;
      3'd2: report_value = dropout_count;
      3'd3: report_value = integrator;
      default: report_value = slip_count;
    endcase
  end

  assign report_last  = report_index == 3'd4;
  assign report_field = report_last ? {5'd0, aborted | abort} : {3'd0, report_index};

  always_comb begin
    push      = 1'b0;
    push_word = {2'd2, 4'd0, 4'd0, 6'b000011, 16'd0};
    if ((state == REPORT) && !result_full) begin
      push      = 1'b1;
      push_word = {report_last ? 2'd2 : 2'd1, active_track, active_pass, report_field, report_value};
    end else if ((state == IDLE_ABORT) && !result_full) begin
      push = 1'b1;
    end
  end

  // ====================================================================
  // State
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= IDLE;
      pending_requested <= 1'b0;
      aborted           <= 1'b0;
      report_index      <= 3'd0;
    end else begin
      if (abort) begin
        pending_requested <= 1'b0;
      end else if (request_start) begin
        pending_requested <= 1'b1;
      end else if (track_init) begin
        pending_requested <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (abort) begin
            state <= IDLE_ABORT;
          end else if (pending_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (abort) begin
            state <= IDLE_ABORT;
          end else if (track_init) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (abort) begin
            aborted      <= 1'b1;
            report_index <= 3'd0;
            state        <= REPORT;
          end else if (flush_done && reader_drained) begin
            report_index <= 3'd0;
            state        <= REPORT;
          end
        end
        REPORT: begin
          if (abort) begin
            aborted <= 1'b1;
          end
          if (push) begin
            report_index <= report_index + 3'd1;
            if (report_last) begin
              aborted <= 1'b0;
              state   <= (pending_valid && !abort && !aborted) ? WAIT : IDLE;
            end
          end
        end
        IDLE_ABORT: begin
          if (push) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Active job fields
  // ====================================================================

  // The gate also opens in reset to load the clear.
  logic field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (track_init || reset),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (reset) begin
      active_track <= 4'd0;
      active_pass  <= 4'd0;
      kp_shift     <= 4'd0;
      ki_shift     <= 4'd0;
      err_limit    <= 8'd0;
      lms_step     <= 4'd0;
    end else if (track_init) begin
      active_track <= pending_track;
      active_pass  <= pending_pass;
      kp_shift     <= pending_gains[7:4];
      ki_shift     <= pending_gains[3:0];
      err_limit    <= pending_err_limit;
      lms_step     <= pending_lms_step;
    end
  end

endmodule
