// ======================================================================
// engine_job_receiver.sv  Job word buffer, job assembly and credits
// ======================================================================

module engine_job_receiver (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             job_valid,
  input  logic [31:0]      job_data,
  input  logic             abort,
  input  logic             release_job,
  output logic             job_credit,
  output logic             job_ready,
  output logic [3:0]       track,
  output logic [3:0]       pass_number,
  output logic [23:0]      seed,
  output logic [7:0]       err_limit,
  output logic [3:0]       lms_step,
  output logic [14*12-1:0] taps
);

  localparam int DEPTH = 4;
  localparam int JOB_WORDS = 10;

  // ====================================================================
  // Word buffer
  // ====================================================================

  logic [DEPTH-1:0][31:0] buffer;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        take;
  logic [31:0] word;

  assign take = (count != 3'd0) && !job_ready && !abort;
  assign word = buffer[read_pointer];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (job_valid && !abort && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buffer[e] <= job_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (job_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, job_valid} - {2'd0, take};
    end
  end

  // ====================================================================
  // Job assembly
  // ====================================================================

  logic [3:0] index;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      index     <= 4'd0;
      job_ready <= 1'b0;
    end else if (take) begin
      if (index == 4'(JOB_WORDS - 1)) begin
        index     <= 4'd0;
        job_ready <= 1'b1;
      end else begin
        index <= index + 4'd1;
      end
    end else if (release_job) begin
      job_ready <= 1'b0;
    end
  end

  // Job fields load only on take, and their gate also opens in reset to
  // load the clear.
  logic field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (reset) begin
      track       <= 4'd0;
      pass_number <= 4'd0;
      seed        <= 24'd0;
      err_limit   <= 8'd0;
      lms_step    <= 4'd0;
      taps        <= '0;
    end else if (take) begin
      case (index)
        4'd0: begin
          track       <= word[27:24];
          pass_number <= word[23:20];
        end
        4'd1: begin
          seed <= word[23:0];
        end
        4'd2: begin
          err_limit <= word[15:8];
          lms_step  <= word[3:0];
        end
        4'd3: begin
          taps[23:0] <= word[23:0];
        end
        4'd4: begin
          taps[47:24] <= word[23:0];
        end
        4'd5: begin
          taps[71:48] <= word[23:0];
        end
        4'd6: begin
          taps[95:72] <= word[23:0];
        end
        4'd7: begin
          taps[119:96] <= word[23:0];
        end
        4'd8: begin
          taps[143:120] <= word[23:0];
        end
        4'd9: begin
          taps[167:144] <= word[23:0];
        end
      endcase
    end
  end

  // ====================================================================
  // Credits
  // ====================================================================

  // Words dropped by an abort are owed back as credits, one per cycle.
  logic [2:0] owed;
  logic [2:0] dropped;

  assign dropped = abort ? count + {2'd0, job_valid} : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed       <= 3'd0;
      job_credit <= 1'b0;
    end else begin
      owed       <= owed + dropped + {2'd0, take} - {2'd0, owed != 3'd0};
      job_credit <= owed != 3'd0;
    end
  end

endmodule
