// ======================================================================
// cmd_decoder.sv  Command link, registers and status queue
// ======================================================================

module cmd_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_sample,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  input  logic        capture_open,
  input  logic        pass_open,
  input  logic        abort_open,
  input  logic        valid_capture,
  input  logic [3:0]  next_pass,
  input  logic [3:0]  lanes_in_reset,
  input  logic [3:0]  lanes_stalled,

  output logic        arm_command,
  output logic        start_command,
  output logic [2:0]  start_seed_index,
  output logic [15:0] start_mask,
  output logic        abort_command,
  output logic [3:0]  lane_reset_command,
  output logic        seed_write,
  output logic [2:0]  seed_index,
  output logic [23:0] seed_value,

  output logic [11:0] tap_init [14],
  output logic [3:0]  lms_step,
  output logic [7:0]  error_limit,
  output logic [15:0] frame_wait,

  input  logic [23:0] seed_entries [8],
  input  logic [11:0] pass_tap [14],
  input  logic [3:0]  pass_lms_step,
  input  logic [7:0]  pass_error_limit,
  input  logic [23:0] pass_seed,

  input  logic        capture_end_request,
  input  logic [23:0] capture_end_detail,
  output logic        capture_end_grant,
  input  logic        pass_done_request,
  input  logic [23:0] pass_done_detail,
  output logic        pass_done_grant,
  input  logic        abort_done_request,
  output logic        abort_done_grant,

  output logic        status_valid,
  output logic [31:0] status_word,
  input  logic        status_pop
);

  localparam logic [3:0] OP_CFG_WRITE  = 4'h1;
  localparam logic [3:0] OP_SEED_WRITE = 4'h2;
  localparam logic [3:0] OP_ARM        = 4'h3;
  localparam logic [3:0] OP_START      = 4'h4;
  localparam logic [3:0] OP_ABORT      = 4'h5;
  localparam logic [3:0] OP_LANE_RESET = 4'h6;
  localparam logic [3:0] OP_STATUS     = 4'h7;
  localparam logic [3:0] OP_READ       = 4'h8;

  localparam logic [5:0] CODE_CMD_REFUSED = 6'h01;
  localparam logic [5:0] CODE_CAPTURE_END = 6'h02;
  localparam logic [5:0] CODE_PASS_DONE   = 6'h03;
  localparam logic [5:0] CODE_ABORT_DONE  = 6'h04;
  localparam logic [5:0] CODE_STATUS      = 6'h05;
  localparam logic [5:0] CODE_READ_DATA   = 6'h06;

  localparam logic [7:0] ADDR_LMS_STEP   = 8'h10;
  localparam logic [7:0] ADDR_ERR_LIMIT  = 8'h11;
  localparam logic [7:0] ADDR_FRAME_WAIT = 8'h12;

  logic        command_valid;
  logic [31:0] command_word;
  logic        ready_delayed;
  logic        accepted;
  logic [3:0]  opcode;
  logic        busy;
  logic [3:0]  busy_reason;
  logic        answer_push;
  logic [31:0] answer_word;
  logic        event_push;
  logic [31:0] event_word;
  logic        queue_push;
  logic [31:0] queue_word;
  logic [3:0][31:0] queue;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic [16:0] register_write;
  logic [16:0] register_clk;
  logic        ready_copy;
  logic [7:0]  read_address;
  logic        read_hit;
  logic [15:0] read_value;
  logic        abort_refused;

  // ====================================================================
  // Port flops
  // ====================================================================

  always_ff @(posedge clk) begin
    command_valid <= cmd_valid;
    command_word  <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= ready_copy;
    end
  end

  // A word sat in the port flops is accepted when ready was high in the
  // cycle it was sampled.
  assign accepted = command_valid && ready_delayed;
  assign opcode   = command_word[31:28];

  // ====================================================================
  // Read-back
  // ====================================================================

  // Bit 6 of the address selects the copy that the last START took.
  assign read_address = command_word[23:16];

  always_comb begin
    read_hit   = 1'b1;
    read_value = 16'd0;
    casez (read_address)
      8'b0000_????: begin
        read_hit = read_address[3:0] < 4'd14;
        if (read_hit) begin
          read_value = {4'd0, tap_init[read_address[3:0]]};
        end
      end
      8'h10:        read_value = {12'd0, lms_step};
      8'h11:        read_value = {8'd0, error_limit};
      8'h12:        read_value = frame_wait;
      8'b0010_0???: read_value = seed_entries[read_address[2:0]][15:0];
      8'b0010_1???: read_value = {8'd0, seed_entries[read_address[2:0]][23:16]};
      8'b0100_????: begin
        read_hit = read_address[3:0] < 4'd14;
        if (read_hit) begin
          read_value = {4'd0, pass_tap[read_address[3:0]]};
        end
      end
      8'h50:        read_value = {12'd0, pass_lms_step};
      8'h51:        read_value = {8'd0, pass_error_limit};
      8'h60:        read_value = pass_seed[15:0];
      8'h68:        read_value = {8'd0, pass_seed[23:16]};
      default:      read_hit = 1'b0;
    endcase
  end

  // ====================================================================
  // Decode
  // ====================================================================

  always_comb begin
    busy        = 1'b1;
    busy_reason = 4'd0;
    if (capture_open) begin
      busy_reason = 4'd2;
    end else if (pass_open) begin
      busy_reason = 4'd3;
    end else if (abort_open) begin
      busy_reason = 4'd7;
    end else begin
      busy = 1'b0;
    end
  end

  always_comb begin
    arm_command        = 1'b0;
    start_command      = 1'b0;
    abort_command      = 1'b0;
    lane_reset_command = 4'd0;
    seed_write         = 1'b0;
    answer_push        = 1'b0;
    answer_word        = {2'b11, CODE_CMD_REFUSED, opcode, 4'd1, 16'd0};
    if (accepted) begin
      case (opcode)
        OP_CFG_WRITE: begin
        end
        OP_SEED_WRITE: begin
          seed_write = 1'b1;
        end
        OP_ARM: begin
          arm_command = !busy;
          answer_push = busy;
          answer_word = {2'b11, CODE_CMD_REFUSED, opcode, busy_reason, 16'd0};
        end
        OP_START: begin
          if (busy) begin
            answer_push = 1'b1;
            answer_word = {2'b11, CODE_CMD_REFUSED, opcode, busy_reason, 16'd0};
          end else if (!valid_capture) begin
            answer_push = 1'b1;
            answer_word = {2'b11, CODE_CMD_REFUSED, opcode, 4'd4, 16'd0};
          end else if (command_word[15:0] == 16'd0) begin
            answer_push = 1'b1;
            answer_word = {2'b11, CODE_CMD_REFUSED, opcode, 4'd5, 16'd0};
          end else begin
            start_command = 1'b1;
          end
        end
        OP_ABORT: begin
          abort_command = !abort_open;
          answer_word   = {2'b11, CODE_CMD_REFUSED, opcode, busy_reason, 16'd0};
        end
        OP_LANE_RESET: begin
          lane_reset_command = command_word[3:0];
        end
        OP_STATUS: begin
          answer_push = 1'b1;
          answer_word = {2'b11, CODE_STATUS, 8'd0, next_pass, valid_capture, abort_open,
                         pass_open, capture_open, lanes_stalled, lanes_in_reset};
        end
        OP_READ: begin
          answer_push = 1'b1;
          if (read_hit) begin
            answer_word = {2'b11, CODE_READ_DATA, read_address, read_value};
          end else begin
            answer_word = {2'b11, CODE_CMD_REFUSED, opcode, 4'd8, 16'd0};
          end
        end
        default: begin
          answer_push = 1'b1;
        end
      endcase
    end
  end

  assign start_seed_index = command_word[18:16];
  assign start_mask       = command_word[15:0];
  assign seed_index       = command_word[26:24];
  assign seed_value       = command_word[23:0];

  // ====================================================================
  // Configuration registers
  // ====================================================================

  // One gate per register, so the register bank needs no hold muxes.
  // The gates also open in reset to load the reset values.
  always_comb begin
    for (int r = 0; r < 14; r++) begin
      register_write[r] = accepted && opcode == OP_CFG_WRITE && command_word[23:16] == 8'(r);
    end
    register_write[14] = accepted && opcode == OP_CFG_WRITE && command_word[23:16] == ADDR_LMS_STEP;
    register_write[15] = accepted && opcode == OP_CFG_WRITE && command_word[23:16] == ADDR_ERR_LIMIT;
    register_write[16] = accepted && opcode == OP_CFG_WRITE && command_word[23:16] == ADDR_FRAME_WAIT;
  end

  for (genvar r = 0; r < 17; r++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (register_write[r] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  for (genvar r = 0; r < 14; r++) begin : g_tap
    logic [11:0] tap_value;

    always_ff @(posedge register_clk[r]) begin
      if (!rst_n) begin
        tap_value <= (r == 4) ? 12'h100 : 12'h000;
      end else begin
        tap_value <= command_word[11:0];
      end
    end

    assign tap_init[r] = tap_value;
  end

  always_ff @(posedge register_clk[14]) begin
    if (!rst_n) begin
      lms_step <= 4'h8;
    end else begin
      lms_step <= command_word[3:0];
    end
  end

  always_ff @(posedge register_clk[15]) begin
    if (!rst_n) begin
      error_limit <= 8'h10;
    end else begin
      error_limit <= command_word[7:0];
    end
  end

  always_ff @(posedge register_clk[16]) begin
    if (!rst_n) begin
      frame_wait <= 16'h0400;
    end else begin
      frame_wait <= command_word[15:0];
    end
  end

  // An ABORT decoded while the abort is open is refused. Its word takes
  // the event slot ahead of every event, so the answer push of the other
  // commands gains no gate.
  assign abort_refused = accepted && opcode == OP_ABORT && abort_open;

  // ====================================================================
  // Status queue
  // ====================================================================

  // ready_copy is loaded like cmd_ready and carries that flag to the
  // decoder's own logic, so the port flop drives the output alone.
  // cmd_ready falls on the first low sample of rst_n, two cycles before
  // the stretched reset reaches the rest of the block.
  // An event word may take a slot only when the slots for the command
  // being decoded and for one more accepted this cycle stay free, so a
  // command answer never waits.
  always_comb begin
    capture_end_grant = 1'b0;
    pass_done_grant   = 1'b0;
    abort_done_grant  = 1'b0;
    event_push        = 1'b0;
    event_word        = {2'b11, CODE_ABORT_DONE, 24'd0};
    if (!answer_push && (3'd4 - queue_count) > {2'b00, ready_copy}) begin
      if (abort_refused) begin
        event_push = 1'b1;
      end else if (capture_end_request) begin
        capture_end_grant = 1'b1;
        event_push        = 1'b1;
        event_word        = {2'b11, CODE_CAPTURE_END, capture_end_detail};
      end else if (pass_done_request) begin
        pass_done_grant = 1'b1;
        event_push      = 1'b1;
        event_word      = {2'b11, CODE_PASS_DONE, pass_done_detail};
      end else if (abort_done_request) begin
        abort_done_grant = 1'b1;
        event_push       = 1'b1;
      end
    end
  end

  assign queue_push = answer_push || event_push;
  assign queue_word = (answer_push || abort_refused) ? answer_word : event_word;
  assign queue_pop  = status_pop && queue_count != 3'd0;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[e] <= queue_word;
    end
  end

  assign queue_count_next = queue_count + {2'b00, queue_push} - {2'b00, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      cmd_ready     <= 1'b0;
      ready_copy    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, queue_push};
      read_pointer  <= read_pointer + {1'b0, queue_pop};
      queue_count   <= queue_count_next;
      cmd_ready     <= reset_sample && (queue_count_next <= 3'd2);
      ready_copy    <= reset_sample && (queue_count_next <= 3'd2);
    end
  end

  assign status_valid = (queue_count != 3'd0);
  assign status_word  = queue[read_pointer];

endmodule
