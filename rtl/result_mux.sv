// ======================================================================
// result_mux.sv  Result link merge, pass and abort completion
// ======================================================================

module result_mux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        engine_out_valid  [4],
  input  logic [31:0] engine_out_data   [4],
  output logic        engine_out_credit [4],

  input  logic        status_valid,
  input  logic [31:0] status_word,
  output logic        status_pop,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        pass_start,
  input  logic        pass_open,
  input  logic [4:0]  pass_track_count,
  input  logic [3:0]  pass_number,
  input  logic [15:0] pass_mask,
  output logic        pass_done_request,
  output logic [23:0] pass_done_detail,
  input  logic        pass_done_grant,
  output logic        pass_done_accepted,

  input  logic        abort_begin,
  input  logic        capture_end_pending,
  output logic        abort_done_request,
  input  logic        abort_done_grant,
  output logic        abort_done_accepted
);

  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_STATUS  = 2'd3;
  localparam logic [5:0] CODE_PASS_DONE  = 6'h03;
  localparam logic [5:0] CODE_ABORT_DONE = 6'h04;

  logic        link_valid   [4];
  logic [31:0] link_data    [4];
  logic        consume      [4];
  logic        abort_trailer [4];
  logic        buffer_push  [4];
  logic        buffer_pop   [4];
  logic [31:0] buffer       [4][4];
  logic [1:0]  buffer_write [4];
  logic [1:0]  buffer_read  [4];
  logic [2:0]  buffer_count [4];
  logic [2:0]  credit_owed  [4];
  logic        credit_issue [4];

  logic [4:0]  source_ready;
  logic [4:0]  after_last;
  logic [4:0]  ready_after_last;
  logic [4:0]  priority_ready;
  logic [4:0]  grant;
  logic        stage_push;
  logic [31:0] stage_word;
  logic [31:0] stage [2];
  logic        stage_write;
  logic        stage_read;
  logic [1:0]  stage_count;
  logic        port_load;
  logic        stage_pop;
  logic        stage_ready;
  logic [31:0] stage_head;
  logic [31:0] word_if_taken;
  logic [31:0] word_if_held;

  logic        ready_sampled;
  logic        sent_valid;
  logic [1:0]  sent_kind;
  logic [5:0]  sent_code;
  logic        sent_accepted;
  logic [2:0]  engine_in_flight;
  logic [4:0]  trailer_count;
  logic        pass_done_sent;
  logic        abort_waiting;
  logic [3:0]  ack_seen;
  logic        drained;

  // ====================================================================
  // Engine result buffers
  // ====================================================================

  // A no-track abort acknowledgement is consumed here, but its credit
  // is still returned.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      abort_trailer[e] = link_valid[e] && link_data[e][31:30] == KIND_TRAILER && link_data[e][16];
      consume[e]       = abort_trailer[e] && link_data[e][17];
      buffer_push[e]   = link_valid[e] && !consume[e];
      buffer_pop[e]    = grant[e];
      credit_issue[e]  = credit_owed[e] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        link_valid[e]        <= 1'b0;
        buffer_write[e]      <= '0;
        buffer_read[e]       <= '0;
        buffer_count[e]      <= '0;
        credit_owed[e]       <= '0;
        engine_out_credit[e] <= 1'b0;
      end else begin
        link_valid[e]        <= engine_out_valid[e];
        buffer_write[e]      <= buffer_write[e] + {1'b0, buffer_push[e]};
        buffer_read[e]       <= buffer_read[e] + {1'b0, buffer_pop[e]};
        buffer_count[e]      <= buffer_count[e] + {2'b00, buffer_push[e]} - {2'b00, buffer_pop[e]};
        credit_owed[e]       <= credit_owed[e] + {2'b00, buffer_pop[e]} + {2'b00, consume[e]}
                                - {2'b00, credit_issue[e]};
        engine_out_credit[e] <= credit_issue[e];
      end
      link_data[e] <= engine_out_data[e];
    end
  end

  // Each buffer entry is clocked only when it is written.
  for (genvar e = 0; e < 4; e++) begin : g_buffer
    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_push[e] && buffer_write[e] == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= link_data[e];
      end

      assign buffer[e][i] = entry;
    end
  end

  // ====================================================================
  // Round-robin merge
  // ====================================================================

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      source_ready[e] = buffer_count[e] != 3'd0;
    end
    source_ready[4] = status_valid;
  end

  // Round robin as a mask of the sources after the last grant, so the
  // grant is the lowest ready source of a fixed vector and needs no
  // rotation. The status queue's pop and cmd_ready hang on grant[4].
  always_comb begin
    ready_after_last = source_ready & after_last;
    priority_ready   = (ready_after_last != 5'd0) ? ready_after_last : source_ready;
    grant            = '0;
    if (stage_count != 2'd2) begin
      grant = priority_ready & ~(priority_ready - 5'd1);
    end
  end

  always_comb begin
    stage_word = status_word;
    for (int e = 0; e < 4; e++) begin
      if (grant[e]) begin
        stage_word = buffer[e][buffer_read[e]];
      end
    end
  end

  assign stage_push = (grant != 5'd0);
  assign status_pop = grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != 5'd0) begin
      after_last <= ~(grant | (grant - 5'd1));
    end
  end

  // ====================================================================
  // Port register
  // ====================================================================

  // Only the port register and the read side of the two-word stage
  // follow res_ready in the same cycle. Everything else works from
  // the sampled copy, one cycle later.
  assign stage_ready = stage_count != 2'd0;
  assign port_load   = !res_valid || res_ready;
  assign stage_pop   = port_load && stage_ready;

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage[stage_write] <= stage_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_read  <= 1'b0;
      stage_count <= '0;
    end else begin
      stage_write <= stage_write ^ stage_push;
      stage_read  <= stage_read ^ stage_pop;
      stage_count <= stage_count + {1'b0, stage_push} - {1'b0, stage_pop};
    end
  end

  // The port flops sit on an early clock tap, so res_ready only chooses
  // between two words made from registers before it arrives.
  assign stage_head    = stage[stage_read];
  assign word_if_taken = stage_ready ? stage_head : res_data;
  assign word_if_held  = (stage_ready && !res_valid) ? stage_head : res_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (res_ready) begin
      res_valid <= stage_ready;
    end else begin
      res_valid <= res_valid || stage_ready;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= res_ready ? word_if_taken : word_if_held;
  end

  // Accepted words, seen one cycle late
  always_ff @(posedge clk) begin
    ready_sampled <= res_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= res_valid;
    end
    sent_kind <= res_data[31:30];
    sent_code <= res_data[29:24];
  end

  assign sent_accepted       = sent_valid && ready_sampled;
  assign pass_done_accepted  = sent_accepted && sent_kind == KIND_STATUS && sent_code == CODE_PASS_DONE;
  assign abort_done_accepted = sent_accepted && sent_kind == KIND_STATUS && sent_code == CODE_ABORT_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_in_flight <= '0;
    end else begin
      engine_in_flight <= engine_in_flight + {2'b00, stage_push && !grant[4]}
                          - {2'b00, sent_accepted && sent_kind != KIND_STATUS};
    end
  end

  // ====================================================================
  // Pass completion
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      trailer_count  <= '0;
      pass_done_sent <= 1'b0;
    end else begin
      if (pass_open && sent_accepted && sent_kind == KIND_TRAILER) begin
        trailer_count <= trailer_count + 5'd1;
      end
      if (pass_done_grant) begin
        pass_done_sent <= 1'b1;
      end
    end
  end

  assign pass_done_request = pass_open && !pass_done_sent && trailer_count == pass_track_count;
  assign pass_done_detail  = {4'd0, pass_number, pass_mask};

  // ====================================================================
  // Abort completion
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_waiting <= 1'b0;
      ack_seen      <= '0;
    end else if (abort_begin) begin
      abort_waiting <= 1'b1;
      ack_seen      <= '0;
    end else if (abort_done_grant) begin
      abort_waiting <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (abort_trailer[e]) begin
          ack_seen[e] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    drained = (engine_in_flight == 3'd0);
    for (int e = 0; e < 4; e++) begin
      drained = drained && !link_valid[e] && buffer_count[e] == 3'd0;
    end
  end

  assign abort_done_request = abort_waiting && (&ack_seen) && drained && !capture_end_pending;

endmodule
