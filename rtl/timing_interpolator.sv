// ======================================================================
// timing_interpolator.sv  Cubic Lagrange interpolator in Farrow form
// ======================================================================

module timing_interpolator (
  input  logic        clk,
  input  logic        clear,
  input  logic [23:0] window,
  input  logic [7:0]  mu,
  input  logic [7:0]  mu_square,
  input  logic        window_valid,
  input  logic [3:0]  window_tag,
  output logic [8:0]  sample,
  output logic        sample_valid,
  output logic [3:0]  sample_tag
);

  localparam logic signed [10:0] SCALE = 11'sd683;

  // ====================================================================
  // Farrow coefficients and third power
  // ====================================================================

  logic signed [9:0] s_m1;
  logic signed [9:0] s_0;
  logic signed [9:0] s_1;
  logic signed [9:0] s_2;
  logic [15:0]       mu_cube_product;

  assign s_m1 = 10'(signed'(window[5:0]));
  assign s_0  = 10'(signed'(window[11:6]));
  assign s_1  = 10'(signed'(window[17:12]));
  assign s_2  = 10'(signed'(window[23:18]));
  assign mu_cube_product = mu_square * mu;

  logic signed [9:0] coeff_1;
  logic signed [9:0] coeff_2;
  logic signed [9:0] coeff_3;
  logic signed [5:0] centre_2;
  logic [7:0]        mu_2;
  logic [7:0]        mu_square_2;
  logic [7:0]        mu_cube_2;
  logic              valid_2;
  logic [3:0]        tag_2;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= window_valid;
    end
    coeff_1     <= -(s_m1 <<< 1) - 10'sd3 * s_0 + 10'sd6 * s_1 - s_2;
    coeff_2     <= 10'sd3 * s_m1 - 10'sd6 * s_0 + 10'sd3 * s_1;
    coeff_3     <= -s_m1 + 10'sd3 * s_0 - 10'sd3 * s_1 + s_2;
    centre_2    <= window[11:6];
    mu_2        <= mu;
    mu_square_2 <= mu_square;
    mu_cube_2   <= mu_cube_product[15:8];
    tag_2       <= window_tag;
  end

  // ====================================================================
  // Products
  // ====================================================================

  logic signed [18:0] product_1;
  logic signed [18:0] product_2;
  logic signed [18:0] product_3;
  logic signed [5:0]  centre_3;
  logic               valid_3;
  logic [3:0]         tag_3;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    product_1 <= coeff_1 * signed'({1'b0, mu_2});
    product_2 <= coeff_2 * signed'({1'b0, mu_square_2});
    product_3 <= coeff_3 * signed'({1'b0, mu_cube_2});
    centre_3  <= centre_2;
    tag_3     <= tag_2;
  end

  // ====================================================================
  // Sum
  // ====================================================================

  logic signed [20:0] sum_4;
  logic               valid_4;
  logic [3:0]         tag_4;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    sum_4 <= 21'sd1536 * 21'(centre_3) + 21'(product_1) + 21'(product_2) + 21'(product_3);
    tag_4 <= tag_3;
  end

  // ====================================================================
  // Scale by one sixth, round and saturate
  // ====================================================================

  logic signed [31:0] scaled;
  logic signed [13:0] rounded;

  assign scaled  = 32'(sum_4) * 32'(SCALE) + 32'sd131072;
  assign rounded = 14'(scaled >>> 18);

  always_ff @(posedge clk) begin
    if (clear) begin
      sample       <= 9'd0;
      sample_valid <= 1'b0;
      sample_tag   <= 4'd0;
    end else begin
      sample_valid <= valid_4;
      sample_tag   <= tag_4;
      if (!valid_4) begin
        sample <= 9'd0;
      end else if (rounded > 14'sd255) begin
        sample <= 9'h0FF;
      end else if (rounded < -14'sd256) begin
        sample <= 9'h100;
      end else begin
        sample <= rounded[8:0];
      end
    end
  end

endmodule
