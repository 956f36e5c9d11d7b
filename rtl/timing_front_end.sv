// ======================================================================
// timing_front_end.sv  Phase accumulator, word pair and sample window
// ======================================================================

module timing_front_end (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        init,
  input  logic [7:0]  phase_init,
  input  logic [15:0] correction,
  input  logic [3:0]  correction_tag,
  input  logic [59:0] head_word,
  input  logic        words_left,
  output logic        pop,
  output logic [23:0] window,
  output logic [7:0]  mu,
  output logic [7:0]  mu_square,
  output logic        window_valid,
  output logic [3:0]  window_tag,
  output logic [3:0]  phase_tag,
  output logic        steps_done,
  output logic [15:0] slip_count
);

  localparam int TRACK_SAMPLES = 5120;

  logic [15:0] phase;
  logic [3:0]  position;
  logic [59:0] current_word;
  logic [59:0] next_word;
  logic [12:0] step_count;
  logic        stepping;

  assign stepping   = step_count != 13'(TRACK_SAMPLES);
  assign steps_done = !stepping;

  // ====================================================================
  // Phase update and slips
  // ====================================================================

  logic [17:0] phase_sum;
  logic        skip;
  logic        repeat_sample;
  logic [4:0]  advanced;
  logic        shift_pair;

  assign phase_sum     = {2'b00, phase} + {{2{correction[15]}}, correction};
  assign repeat_sample = phase_sum[17];
  assign skip          = !phase_sum[17] && phase_sum[16];
  assign advanced      = {1'b0, position} + 5'd1 + {4'd0, skip} - {4'd0, repeat_sample};
  assign shift_pair    = advanced >= 5'd10;
  assign pop           = stepping && shift_pair && words_left;

  // Word pair
  // The pair moves about once in ten steps, so it has a gate of its own
  // behind the datapath gate.
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (init || (stepping && shift_pair)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (init) begin
      current_word <= 60'd0;
      next_word    <= head_word;
    end else if (stepping && shift_pair) begin
      current_word <= next_word;
      next_word    <= words_left ? head_word : 60'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      phase        <= {phase_init, 8'd0};
      position     <= 4'd9;
      step_count   <= 13'd0;
      slip_count   <= 16'd0;
      phase_tag    <= 4'd0;
    end else if (stepping) begin
      phase      <= phase_sum[15:0];
      step_count <= step_count + 13'd1;
      phase_tag  <= correction_tag;
      if (skip || repeat_sample) begin
        slip_count <= slip_count + 16'd1;
      end
      if (shift_pair) begin
        position <= 4'(advanced - 5'd10);
      end else begin
        position <= advanced[3:0];
      end
    end
  end

  // ====================================================================
  // Window and phase powers
  // ====================================================================

  logic [119:0] pair;
  logic [23:0]  selected;
  logic [15:0]  mu_product;

  assign pair       = {next_word, current_word};
  assign selected   = pair[position * 6 +: 24];
  assign mu_product = phase[15:8] * phase[15:8];

  always_ff @(posedge clk) begin
    if (init) begin
      window       <= 24'd0;
      mu           <= 8'd0;
      mu_square    <= 8'd0;
      window_valid <= 1'b0;
      window_tag   <= 4'd0;
    end else begin
      window       <= selected;
      mu           <= phase[15:8];
      mu_square    <= mu_product[15:8];
      window_valid <= stepping;
      window_tag   <= step_count[3:0];
    end
  end

endmodule
