// ======================================================================
// engine_bit_packer.sv  Detected bits to 16-bit data fields
// ======================================================================

module engine_bit_packer (
  input  logic        clk,
  input  logic        clear,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic        flush_valid,
  input  logic [15:0] flush_word,
  output logic        push,
  output logic [15:0] word
);

  logic [14:0] held;
  logic [3:0]  count;

  assign push = (bit_valid && (count == 4'd15)) || flush_valid;
  assign word = flush_valid ? flush_word : {bit_value, held};

  always_ff @(posedge clk) begin
    if (clear) begin
      held  <= 15'd0;
      count <= 4'd0;
    end else if (bit_valid) begin
      count <= count + 4'd1;
      if (count != 4'd15) begin
        held[count] <= bit_value;
      end
    end
  end

endmodule
