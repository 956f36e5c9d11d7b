// ======================================================================
// equalizer_fir.sv  Equalizer FIR with pipelined adder tree
// ======================================================================

module equalizer_fir #(
  parameter int TAPS = 8
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [8:0]       sample,
  input  logic             sample_valid,
  input  logic [TAPS*12-1:0] taps,
  output logic [9:0]       equalized,
  output logic             equalized_valid,
  output logic [8:0]       oldest
);

  localparam int GROUPS = (TAPS + 3) / 4;

  // ====================================================================
  // Delay line
  // ====================================================================

  // The newest sample is the interpolator's own output register.
  logic [8:0] delayed [TAPS-1];
  logic [8:0] line [TAPS];

  always_comb begin
    line[0] = sample;
    for (int i = 1; i < TAPS; i++) begin
      line[i] = delayed[i-1];
    end
  end

  assign oldest = line[TAPS-1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS - 1; i++) begin
      if (clear) begin
        delayed[i] <= 9'd0;
      end else begin
        delayed[i] <= line[i];
      end
    end
  end

  // ====================================================================
  // Products
  // ====================================================================

  logic signed [20:0] product [TAPS];
  logic               valid_1;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
    end
    for (int i = 0; i < TAPS; i++) begin
      product[i] <= signed'(taps[i*12 +: 12]) * signed'(line[i]);
    end
  end

  // ====================================================================
  // Adder tree
  // ====================================================================

  logic signed [22:0] group_sum [GROUPS];
  logic               valid_2;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [22:0] partial;
      partial = 23'sd0;
      for (int j = 0; j < 4; j++) begin
        if (4 * g + j < TAPS) begin
          partial = partial + 23'(product[4*g+j]);
        end
      end
      group_sum[g] <= partial;
    end
  end

  logic signed [24:0] total;
  logic signed [16:0] shifted;

  always_comb begin
    total = 25'sd0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 25'(group_sum[g]);
    end
  end

  assign shifted = 17'(total >>> 8);

  always_ff @(posedge clk) begin
    if (clear) begin
      equalized_valid <= 1'b0;
    end else begin
      equalized_valid <= valid_2;
    end
    if (shifted > 17'sd511) begin
      equalized <= 10'h1FF;
    end else if (shifted < -17'sd512) begin
      equalized <= 10'h200;
    end else begin
      equalized <= shifted[9:0];
    end
  end

endmodule
