// ======================================================================
// sync_2ff_random.sv  Two-flop synchronizer with random output delay
// ======================================================================

// Stands in for rtl/sync_2ff.sv in the crossing simulation. Each change
// of an output bit is delayed by one more clock cycle at random, which
// models a first stage that resolved late. The method follows "Research
// on verification method of signal clock domain crossing transmission
// based on SoC", section 1.3, and "SystemVerilog CDC verification in
// practice: MTBF calculation and assertion checks for three
// synchronizers", section 4.2.

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;
  logic [WIDTH-1:0] late = '0;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
    stage3 <= stage2;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (stage1[bit_index] != stage2[bit_index]) begin
        late[bit_index] <= 1'($urandom_range(0, 1));
      end
    end
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    assign q[bit_index] = late[bit_index] ? stage3[bit_index] : stage2[bit_index];
  end

endmodule
