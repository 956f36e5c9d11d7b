// ======================================================================
// timing_error_detector.sv  Mueller-Muller timing error on slicer levels
// ======================================================================

module timing_error_detector (
  input  logic        clk,
  input  logic        clear,
  input  logic [8:0]  sample,
  input  logic        sample_valid,
  input  logic [3:0]  sample_tag,
  output logic [11:0] error,
  output logic        error_valid,
  output logic [3:0]  error_tag
);

  // ====================================================================
  // Slicer
  // ====================================================================

  logic signed [8:0] value;
  logic signed [2:0] level;

  assign value = signed'(sample);

  always_comb begin
    if (value >= 9'sd72) begin
      level = 3'sd2;
    end else if (value >= 9'sd24) begin
      level = 3'sd1;
    end else if (value >= -9'sd24) begin
      level = 3'sd0;
    end else if (value >= -9'sd72) begin
      level = -3'sd1;
    end else begin
      level = -3'sd2;
    end
  end

  logic signed [8:0] current_sample;
  logic signed [2:0] current_level;
  logic signed [8:0] previous_sample;
  logic signed [2:0] previous_level;
  logic              current_valid;
  logic [3:0]        current_tag;

  always_ff @(posedge clk) begin
    if (clear) begin
      current_sample  <= 9'sd0;
      current_level   <= 3'sd0;
      previous_sample <= 9'sd0;
      previous_level  <= 3'sd0;
      current_valid   <= 1'b0;
      current_tag     <= 4'd0;
    end else begin
      current_sample  <= value;
      current_level   <= level;
      previous_sample <= current_sample;
      previous_level  <= current_level;
      current_valid   <= sample_valid;
      current_tag     <= sample_tag;
    end
  end

  // ====================================================================
  // Error
  // ====================================================================

  logic signed [11:0] late_term;
  logic signed [11:0] early_term;

  assign late_term  = 12'(current_sample) * 12'(previous_level);
  assign early_term = 12'(previous_sample) * 12'(current_level);

  always_ff @(posedge clk) begin
    if (clear) begin
      error       <= 12'd0;
      error_valid <= 1'b0;
      error_tag   <= 4'd0;
    end else begin
      error       <= late_term - early_term;
      error_valid <= current_valid;
      error_tag   <= current_tag;
    end
  end

endmodule
