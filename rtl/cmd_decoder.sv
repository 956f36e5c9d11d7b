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

  localparam int GROUP_TAP       = 0;
  localparam int GROUP_REGISTER  = 1;
  localparam int GROUP_SEED      = 2;
  localparam int GROUP_PASS_TAP  = 3;
  localparam int GROUP_PASS_REG  = 4;
  localparam int GROUP_PASS_SEED = 5;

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
  logic [3:0]  queue_fill;
  logic [3:0]  queue_fill_next;
  logic        queue_pop;
  logic        pending;
  logic [1:0]  pending_slot;
  logic [31:0] pending_word;
  logic [31:0] entry_word;
  logic [16:0] register_write;
  logic [16:0] register_clk;
  logic        ready_copy;
  logic [7:0]  read_address;
  logic        read_hit;
  logic [5:0]  read_decode;
  logic [5:0]  read_group;
  logic [15:0] read_line;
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
  // cycle it was sampled. A word sampled in the first cycle of a reset is
  // decoded while the block is already in reset, so it is dropped there:
  // decoded, it would load registers that the reset keeps.
  assign accepted     = command_valid && ready_delayed && rst_n;
  assign opcode       = command_word[31:28];
  assign read_address = command_word[23:16];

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
            answer_word = {2'b11, CODE_READ_DATA, read_address, 16'd0};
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
    if (!answer_push && !(ready_copy ? queue_fill[2] : queue_fill[3])) begin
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
  assign queue_pop  = status_pop && queue_fill[0];

  // Count, pointers and cmd_ready follow the push in its own cycle. The
  // word itself waits one cycle in pending_word and is written from
  // there, so the entry gates are enabled from registers alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= queue_push;
    end
    pending_slot <= write_pointer;
    pending_word <= queue_word;
  end

  // A READ_DATA word waits with a zero value, which the read is merged
  // into. read_value is zero for every other word.
  assign entry_word = pending_word | {16'd0, read_value};

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pending && pending_slot == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[e] <= entry_word;
    end
  end

  // The fill level is kept as a thermometer code (bit i set while more
  // than i entries are taken), so cmd_ready needs no adder behind the
  // late push and pop.
  always_comb begin
    case ({queue_push, queue_pop})
      2'b10:   queue_fill_next = {queue_fill[2:0], 1'b1};
      2'b01:   queue_fill_next = {1'b0, queue_fill[3:1]};
      default: queue_fill_next = queue_fill;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_fill    <= '0;
      cmd_ready     <= 1'b0;
      ready_copy    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, queue_push};
      read_pointer  <= read_pointer + {1'b0, queue_pop};
      queue_fill    <= queue_fill_next;
      cmd_ready     <= reset_sample && !queue_fill_next[2];
      ready_copy    <= reset_sample && !queue_fill_next[2];
    end
  end

  // The result link can take an entry in the cycle after its push,
  // before the entry is written, so the pending word is passed on.
  assign status_valid = queue_fill[0];
  assign status_word  = (pending && pending_slot == read_pointer) ? entry_word : queue[read_pointer];

  // ====================================================================
  // Read-back
  // ====================================================================

  // The address of a READ is decoded in its decode cycle into a register
  // group and a one-hot line, and the registers are read in the next
  // cycle, when the entry is written. Bit 6 of the address selects the
  // copy that the last START took.
  always_comb begin
    read_hit    = 1'b1;
    read_decode = '0;
    casez (read_address)
      8'b0000_????: begin
        read_hit               = read_address[3:0] < 4'd14;
        read_decode[GROUP_TAP] = 1'b1;
      end
      8'h10, 8'h11, 8'h12: begin
        read_decode[GROUP_REGISTER] = 1'b1;
      end
      8'b0010_????: begin
        read_decode[GROUP_SEED] = 1'b1;
      end
      8'b0100_????: begin
        read_hit                    = read_address[3:0] < 4'd14;
        read_decode[GROUP_PASS_TAP] = 1'b1;
      end
      8'h50, 8'h51: begin
        read_decode[GROUP_PASS_REG] = 1'b1;
      end
      8'h60, 8'h68: begin
        read_decode[GROUP_PASS_SEED] = 1'b1;
      end
      default: begin
        read_hit = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= '0;
    end else if (accepted && opcode == OP_READ && read_hit) begin
      read_group <= read_decode;
    end else begin
      read_group <= '0;
    end
    read_line <= 16'd1 << read_address[3:0];
  end

  // Seed entry n is line n for the low half and line 8+n for the high
  // half, as in the address.
  always_comb begin
    read_value = 16'd0;
    for (int n = 0; n < 14; n++) begin
      if (read_line[n] && read_group[GROUP_TAP]) begin
        read_value = read_value | {4'd0, tap_init[n]};
      end
      if (read_line[n] && read_group[GROUP_PASS_TAP]) begin
        read_value = read_value | {4'd0, pass_tap[n]};
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (read_line[n] && read_group[GROUP_SEED]) begin
        read_value = read_value | seed_entries[n][15:0];
      end
      if (read_line[8 + n] && read_group[GROUP_SEED]) begin
        read_value = read_value | {8'd0, seed_entries[n][23:16]};
      end
    end
    if (read_group[GROUP_REGISTER]) begin
      read_value = read_value | ({16{read_line[0]}} & {12'd0, lms_step})
                              | ({16{read_line[1]}} & {8'd0, error_limit})
                              | ({16{read_line[2]}} & frame_wait);
    end
    if (read_group[GROUP_PASS_REG]) begin
      read_value = read_value | ({16{read_line[0]}} & {12'd0, pass_lms_step})
                              | ({16{read_line[1]}} & {8'd0, pass_error_limit});
    end
    if (read_group[GROUP_PASS_SEED]) begin
      read_value = read_value | ({16{read_line[0]}} & pass_seed[15:0])
                              | ({16{read_line[8]}} & {8'd0, pass_seed[23:16]});
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // The value of a READ is taken one cycle after its decode. That is
  // the value of the decode cycle only while no readable register is
  // loaded at the end of that cycle.
  for (genvar r = 0; r < 14; r++) begin : g_tap_check
    tap_held: assert property (@(posedge clk) disable iff (!rst_n)
      (read_group != '0) |-> (tap_init[r] === $past(tap_init[r]) && pass_tap[r] === $past(pass_tap[r])));
  end

  for (genvar n = 0; n < 8; n++) begin : g_seed_check
    seed_held: assert property (@(posedge clk) disable iff (!rst_n)
      (read_group != '0) |-> seed_entries[n] === $past(seed_entries[n]));
  end

  registers_held: assert property (@(posedge clk) disable iff (!rst_n)
    (read_group != '0) |-> ({lms_step, error_limit, frame_wait, pass_lms_step, pass_error_limit, pass_seed}
                            === $past({lms_step, error_limit, frame_wait, pass_lms_step, pass_error_limit, pass_seed})));

endmodule
