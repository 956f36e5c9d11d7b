// ======================================================================
// engine_result_sender.sv  Result FIFO and credit-based sender
// ======================================================================

module engine_result_sender (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic        full,
  input  logic        out_credit,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int DEPTH = 4;
  localparam int CREDITS = 4;

  logic [DEPTH-1:0][31:0] fifo;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  credits;
  logic        send;

  assign full = count == 3'(DEPTH);
  assign send = (count != 3'd0) && (credits != 3'd0);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo[e] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      credits       <= 3'(CREDITS);
      out_valid     <= 1'b0;
      out_data      <= 32'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count     <= count + {2'd0, push} - {2'd0, send};
      credits   <= credits + {2'd0, out_credit} - {2'd0, send};
      out_valid <= send;
      if (send) begin
        out_data <= fifo[read_pointer];
      end
    end
  end

endmodule
