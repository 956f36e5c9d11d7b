// ======================================================================
// equalizer_lms.sv  Equalizer error, error count and delayed LMS
// ======================================================================

module equalizer_lms #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               clear,
  input  logic [TAPS*12-1:0] taps_init,
  input  logic [3:0]         lms_step,
  input  logic [7:0]         err_limit,
  input  logic [9:0]         equalized,
  input  logic [8:0]         oldest,
  input  logic [3:0]         decisions,
  input  logic               decisions_valid,
  output logic [TAPS*12-1:0] taps,
  output logic [15:0]        error_count
);

  // Decisions for sample n arrive 18 cycles after its equalizer output.
  localparam int OUTPUT_DELAY = 18;
  // The LMS product pairs an error with samples that left the FIR line
  // this many cycles earlier.
  localparam int LINE_LENGTH = 22;

  // ====================================================================
  // Equalizer output delay
  // ====================================================================

  logic [9:0] output_line [OUTPUT_DELAY];

  always_ff @(posedge clk) begin
    output_line[0] <= equalized;
    for (int i = 1; i < OUTPUT_DELAY; i++) begin
      output_line[i] <= output_line[i-1];
    end
  end

  // ====================================================================
  // Error from tentative decisions
  // ====================================================================

  logic signed [3:0]  level;
  logic signed [7:0]  target;
  logic signed [11:0] difference;
  logic signed [10:0] error;
  logic               error_valid;

  assign level      = 4'(decisions[0]) + 4'(decisions[1]) - 4'(decisions[2]) - 4'(decisions[3]);
  assign target     = 8'(level) * 8'sd48;
  assign difference = 12'(target) - 12'(signed'(output_line[OUTPUT_DELAY-1]));

  always_ff @(posedge clk) begin
    if (clear) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= decisions_valid;
    end
    if (difference > 12'sd1023) begin
      error <= 11'sd1023;
    end else if (difference < -12'sd1024) begin
      error <= -11'sd1024;
    end else begin
      error <= difference[10:0];
    end
  end

  // ====================================================================
  // Error count
  // ====================================================================

  logic [10:0] magnitude;

  assign magnitude = error[10] ? 11'(-error) : 11'(error);

  always_ff @(posedge clk) begin
    if (clear) begin
      error_count <= 16'd0;
    end else if (error_valid && (magnitude > {3'd0, err_limit}) && (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

  // ====================================================================
  // Sample line for the update
  // ====================================================================

  logic [8:0] line [LINE_LENGTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINE_LENGTH; i++) begin
      if (clear) begin
        line[i] <= 9'd0;
      end else if (i == 0) begin
        line[i] <= oldest;
      end else begin
        line[i] <= line[i-1];
      end
    end
  end

  // ====================================================================
  // Update products
  // ====================================================================

  logic signed [19:0] product [TAPS];
  logic               product_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid;
    end
    for (int i = 0; i < TAPS; i++) begin
      product[i] <= error * signed'(line[LINE_LENGTH - TAPS + i]);
    end
  end

  // ====================================================================
  // Step with rounding
  // ====================================================================

  logic signed [19:0] delta [TAPS];
  logic               delta_valid;
  logic [3:0]         pre_shift;

  assign pre_shift = lms_step - 4'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= product_valid;
    end
    for (int i = 0; i < TAPS; i++) begin
      logic signed [19:0] halved;
      halved = product[i] >>> pre_shift;
      if (lms_step == 4'd0) begin
        delta[i] <= product[i];
      end else begin
        delta[i] <= 20'((21'(halved) + 21'sd1) >>> 1);
      end
    end
  end

  // ====================================================================
  // Tap accumulators
  // ====================================================================

  logic signed [15:0] accumulator [TAPS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      logic signed [20:0] next_value;
      next_value = 21'(accumulator[i]) + 21'(delta[i]);
      if (clear) begin
        accumulator[i] <= {taps_init[i*12 +: 12], 4'd0};
      end else if (delta_valid) begin
        if (next_value > 21'sd32767) begin
          accumulator[i] <= 16'sh7FFF;
        end else if (next_value < -21'sd32768) begin
          accumulator[i] <= -16'sh8000;
        end else begin
          accumulator[i] <= next_value[15:0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      taps[i*12 +: 12] = accumulator[i][15:4];
    end
  end

endmodule
