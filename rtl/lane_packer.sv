// ======================================================================
// lane_packer.sv  Ten-sample bank words and write schedule
// ======================================================================

module lane_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stream_valid,
  input  logic        stream_frame,
  input  logic [23:0] stream_data,

  input  logic        capture_clear,
  input  logic        capture_stop,
  input  logic        capture_run,
  input  logic        strobe_window,
  input  logic        lane_fault,
  output logic        lane_started,
  output logic        lane_open,
  output logic        lane_written,

  output logic [3:0]  bank_write,
  output logic [8:0]  write_address,
  output logic [63:0] pair_data [2]
);

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    WAITING   = 3'd1,
    CAPTURING = 3'd2,
    FILLING   = 3'd3,
    DONE      = 3'd4
  } state_t;

  localparam logic [8:0]  LAST_WORD  = 9'd511;
  localparam logic [63:0] BLANK_WORD = {2'b11, 62'd0};

  state_t      state;
  logic [3:0]  slot;
  logic [8:0]  word_index;
  logic        odd_pending;
  logic        drop_low;
  logic        drop_high;
  logic        take;
  logic        take_sample;
  logic        complete;
  logic        blank;
  logic        word_load;
  logic        sample_clk;
  logic        word_clk;
  logic [5:0]  incoming   [4];
  logic        overrange  [4];
  logic [59:0] samples    [4];
  logic        over_low   [4];
  logic        over_high  [4];
  logic [63:0] word       [4];
  logic [63:0] odd_hold   [2];

  // ====================================================================
  // Sample intake
  // ====================================================================

  // A sample is taken from the stream while capturing, or as a zero
  // with the dropout flag while a faulted lane closes its last word.
  always_comb begin
    take_sample = 1'b0;
    if (state == WAITING) begin
      take_sample = stream_valid && stream_frame && strobe_window && !lane_fault;
    end else if (state == CAPTURING) begin
      take_sample = stream_valid && !lane_fault;
    end
  end

  assign take     = take_sample || (state == FILLING && slot != 4'd0);
  assign complete = take && slot == 4'd9;
  assign blank    = state == FILLING && slot == 4'd0 && !odd_pending;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      incoming[t]  = take_sample ? stream_data[6*t +: 6] : 6'd0;
      overrange[t] = take_sample && (incoming[t] == 6'h1f || incoming[t] == 6'h20);
    end
  end

  // ====================================================================
  // Lane state
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || capture_stop) begin
      state <= IDLE;
    end else if (capture_clear) begin
      state <= WAITING;
    end else begin
      case (state)
        WAITING: begin
          if (lane_fault && capture_run) begin
            state <= FILLING;
          end else if (take_sample) begin
            state <= CAPTURING;
          end
        end
        CAPTURING: begin
          if (complete && word_index == LAST_WORD) begin
            state <= DONE;
          end else if (lane_fault) begin
            state <= FILLING;
          end
        end
        FILLING: begin
          if ((complete || blank) && word_index == LAST_WORD) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || capture_clear) begin
      slot <= '0;
    end else if (take) begin
      slot <= (slot == 4'd9) ? 4'd0 : slot + 4'd1;
    end
  end

  // Dropout flags are lane-wide because the four tracks of a lane
  // arrive together.
  always_ff @(posedge clk) begin
    if (!rst_n || capture_clear) begin
      drop_low  <= 1'b0;
      drop_high <= 1'b0;
    end else if (take) begin
      drop_low  <= (slot != 4'd0 && drop_low)  || (!take_sample && slot < 4'd5);
      drop_high <= (slot != 4'd0 && drop_high) || (!take_sample && slot >= 4'd5);
    end
  end

  assign lane_started = (state == CAPTURING || state == FILLING || state == DONE);
  assign lane_open    = (state == WAITING || state == CAPTURING);
  assign lane_written = (state == DONE && !odd_pending);

  // ====================================================================
  // Write schedule
  // ====================================================================

  // Even tracks are written in the cycle after a word completes and odd
  // tracks one cycle later, on the same pair bus and address.
  always_ff @(posedge clk) begin
    if (!rst_n || capture_stop || capture_clear) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= complete || blank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || capture_clear) begin
      word_index <= '0;
    end else if (odd_pending) begin
      word_index <= word_index + 9'd1;
    end
  end

  assign bank_write    = {odd_pending, complete || blank, odd_pending, complete || blank};
  assign write_address = word_index;

  // ====================================================================
  // Word registers
  // ====================================================================

  // The accumulators are clocked only on a taken sample and the pair
  // buses only on a bank write, so neither group needs hold muxes and
  // both rest outside a capture.
  assign word_load = complete || blank || odd_pending;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Completed words, valid in the cycle that takes sample 9
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      word[t] = {drop_high || !take_sample, drop_low, over_high[t] || overrange[t], over_low[t],
                 incoming[t], samples[t][59:6]};
    end
  end

  always_ff @(posedge sample_clk) begin
    for (int t = 0; t < 4; t++) begin
      samples[t]   <= {incoming[t], samples[t][59:6]};
      over_low[t]  <= (slot == 4'd0) ? overrange[t] : (over_low[t] || (slot < 4'd5 && overrange[t]));
      over_high[t] <= (slot == 4'd0) ? 1'b0 : (over_high[t] || (slot >= 4'd5 && overrange[t]));
    end
  end

  always_ff @(posedge word_clk) begin
    if (blank) begin
      pair_data[0] <= BLANK_WORD;
      pair_data[1] <= BLANK_WORD;
      odd_hold[0]  <= BLANK_WORD;
      odd_hold[1]  <= BLANK_WORD;
    end else if (complete) begin
      pair_data[0] <= word[0];
      pair_data[1] <= word[2];
      odd_hold[0]  <= word[1];
      odd_hold[1]  <= word[3];
    end else begin
      pair_data[0] <= odd_hold[0];
      pair_data[1] <= odd_hold[1];
    end
  end

endmodule
