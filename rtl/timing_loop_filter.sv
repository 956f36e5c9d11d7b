// ======================================================================
// timing_loop_filter.sv  Proportional-integral timing loop filter
// ======================================================================

module timing_loop_filter (
  input  logic        clk,
  input  logic        clear,
  input  logic [7:0]  freq_init,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [11:0] error,
  input  logic        error_valid,
  input  logic [3:0]  error_tag,
  output logic [15:0] correction,
  output logic [3:0]  correction_tag,
  output logic [15:0] integrator
);

  localparam int PROPORTIONAL_SHIFT = 10;
  localparam int INTEGRAL_SHIFT = 6;

  logic signed [21:0] proportional;
  logic signed [17:0] integral;
  logic signed [22:0] correction_sum;
  logic signed [18:0] integrator_sum;
  logic signed [15:0] integrator_init;

  assign proportional    = (22'(signed'(error)) <<< PROPORTIONAL_SHIFT) >>> kp_shift;
  assign integral        = (18'(signed'(error)) <<< INTEGRAL_SHIFT) >>> ki_shift;
  assign correction_sum  = 23'(proportional) + 23'(signed'(integrator));
  assign integrator_sum  = 19'(signed'(integrator)) + 19'(integral);
  assign integrator_init = 16'(signed'(freq_init)) <<< 4;

  function automatic logic [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7FFF;
    end else if (value < -23'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      integrator     <= integrator_init;
      correction     <= integrator_init;
      correction_tag <= 4'd0;
    end else if (error_valid) begin
      integrator     <= saturate(23'(integrator_sum));
      correction     <= saturate(correction_sum);
      correction_tag <= error_tag;
    end
  end

endmodule
