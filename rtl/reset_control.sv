// ======================================================================
// reset_control.sv  Core reset stretch and release order
// ======================================================================

module reset_control (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] engine_rst_n,
  output logic       core_rst_n,
  output logic       reset_sample
);

  localparam logic [4:0] ENGINE_RELEASE = 5'd16;
  localparam logic [4:0] CORE_RELEASE   = 5'd20;

  logic [4:0] stretch_count;

  // Port flop
  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  // Stretch counter
  always_ff @(posedge clk) begin
    if (!reset_sample) begin
      stretch_count <= '0;
    end else if (stretch_count != CORE_RELEASE) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  // Engines leave reset 4 cycles ahead of the top's own logic, so that
  // the top's link ends open onto empty links.
  always_ff @(posedge clk) begin
    if (!reset_sample) begin
      engine_rst_n <= '0;
      core_rst_n   <= 1'b0;
    end else begin
      engine_rst_n <= {4{stretch_count >= ENGINE_RELEASE}};
      core_rst_n   <= (stretch_count == CORE_RELEASE);
    end
  end

endmodule
