// ======================================================================
// engine_word_reader.sv  Bank requests, word FIFO and flag counts
// ======================================================================

module engine_word_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        request_start,
  input  logic [3:0]  request_track,
  output logic        rd_req,
  output logic [3:0]  rd_bank,
  output logic [8:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_word,
  input  logic        track_init,
  input  logic        front_pop,
  input  logic        datapath_enable,
  input  logic        steps_done,
  output logic [63:0] head_word,
  output logic [2:0]  word_count,
  output logic        words_left,
  output logic        idle,
  output logic        drained,
  output logic [15:0] overrange_count,
  output logic [15:0] dropout_count
);

  localparam int DEPTH = 4;
  localparam int TRACK_WORDS = 512;

  // ====================================================================
  // Requests
  // ====================================================================

  logic       requesting;
  logic       flushing;
  logic [9:0] request_count;
  logic [2:0] reserved;
  logic [2:0] outstanding;
  logic       issue;
  logic       pop;
  logic       arrive;

  // A bank takes at most one read every second cycle, so no request is
  // issued in the cycle after a request. Word 0 is requested in the start
  // cycle, so the first two words still arrive by the cycle they did with
  // back-to-back requests and the track starts on time.
  assign issue  = (requesting || request_start) && (reserved < 3'(DEPTH)) && !rd_req && !abort;
  assign arrive = rd_valid;
  assign idle   = !requesting && !flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      requesting    <= 1'b0;
      request_count <= 10'd0;
      rd_req        <= 1'b0;
      rd_bank       <= 4'd0;
      rd_addr       <= 9'd0;
    end else begin
      rd_req <= issue;
      if (abort) begin
        requesting <= 1'b0;
      end else if (request_start) begin
        requesting    <= 1'b1;
        request_count <= issue ? 10'd1 : 10'd0;
        rd_bank       <= request_track;
        rd_addr       <= 9'd0;
      end else if (issue) begin
        rd_addr       <= request_count[8:0];
        request_count <= request_count + 10'd1;
        if (request_count == 10'(TRACK_WORDS - 1)) begin
          requesting <= 1'b0;
        end
      end
    end
  end

  request_spacing: assert property (@(posedge clk) disable iff (reset)
    rd_req |=> !rd_req);

  // Words still in flight after an abort are dropped as they arrive.
  always_ff @(posedge clk) begin
    if (reset) begin
      flushing    <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, rd_req} - {2'd0, arrive};
      if (abort) begin
        flushing <= 1'b1;
      end else if (outstanding + {2'd0, rd_req} - {2'd0, arrive} == 3'd0) begin
        flushing <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Word FIFO
  // ====================================================================

  logic [DEPTH-1:0][63:0] fifo;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        write;
  logic        drain_pop;
  logic [9:0]  popped;

  assign write     = arrive && !flushing && !abort;
  assign head_word = fifo[read_pointer];
  assign drain_pop = steps_done && (popped != 10'(TRACK_WORDS)) && (word_count != 3'd0) && !flushing;
  assign pop       = (datapath_enable && (track_init || front_pop)) || drain_pop;
  assign words_left = popped != 10'(TRACK_WORDS);
  assign drained    = !words_left;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo[e] <= rd_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || flushing) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      word_count    <= 3'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      word_count <= word_count + {2'd0, write} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || flushing) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, issue} - {2'd0, pop};
    end
  end

  // ====================================================================
  // Flag counts
  // ====================================================================

  logic [1:0] head_overrange;
  logic [1:0] head_dropout;

  assign head_overrange = {1'b0, head_word[60]} + {1'b0, head_word[61]};
  assign head_dropout   = {1'b0, head_word[62]} + {1'b0, head_word[63]};

  always_ff @(posedge clk) begin
    if (reset) begin
      popped          <= 10'(TRACK_WORDS);
      overrange_count <= 16'd0;
      dropout_count   <= 16'd0;
    end else if (datapath_enable && track_init) begin
      popped          <= 10'd1;
      overrange_count <= {14'd0, head_overrange};
      dropout_count   <= {14'd0, head_dropout};
    end else if (abort) begin
      popped <= 10'(TRACK_WORDS);
    end else if (pop && words_left) begin
      popped          <= popped + 10'd1;
      overrange_count <= overrange_count + {14'd0, head_overrange};
      dropout_count   <= dropout_count + {14'd0, head_dropout};
    end
  end

endmodule
