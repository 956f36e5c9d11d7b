// ======================================================================
// lane_capture.sv  Lane capture flops and Gray-pointer FIFO
// ======================================================================

module lane_capture (
  input  logic        lane_clk,
  input  logic [23:0] lane_data,
  input  logic        lane_frame,
  input  logic        reset_request,
  output logic        reset_status,

  input  logic        core_clk,
  input  logic        read_reset,
  input  logic        pointer_clear,
  output logic        raw_strobe,
  output logic        stream_valid,
  output logic        stream_frame,
  output logic [23:0] stream_data
);

  localparam int DEPTH = 8;
  localparam int DELAY = 5;

  logic [23:0] capture_data;
  logic        capture_frame;
  logic        request_synced;
  logic        lane_reset;
  logic        capture_live;
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        fifo_full;
  logic        fifo_write;
  logic [24:0] storage [DEPTH];
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_count;
  logic [3:0]  read_gray;
  logic        fifo_empty;
  logic        fifo_read;
  logic        raw_valid;
  logic [24:0] raw_word;
  logic [DELAY-1:0] delay_valid;
  logic [24:0]      delay_word [DELAY];

  // ====================================================================
  // Lane clock domain
  // ====================================================================

  // Pin flops
  always_ff @(posedge lane_clk) begin
    capture_data  <= lane_data;
    capture_frame <= lane_frame;
  end

  // Lane side of the reset handshake
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (lane_clk),
    .d   (reset_request),
    .q   (request_synced)
  );

  always_ff @(posedge lane_clk) begin
    lane_reset <= request_synced;
  end

  assign reset_status = lane_reset;

  // The sample in the pin flops when the reset ends was taken while the
  // lane was still in reset, so writing starts one cycle later.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      capture_live <= 1'b0;
    end else begin
      capture_live <= 1'b1;
    end
  end

  // Write pointer
  sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign fifo_full  = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign fifo_write = capture_live && !lane_reset && !fifo_full;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (fifo_write) begin
      write_count <= write_count + 4'd1;
      write_gray  <= (write_count + 4'd1) ^ ((write_count + 4'd1) >> 1);
    end
  end

  // Storage
  always_ff @(posedge lane_clk) begin
    if (fifo_write) begin
      storage[write_count[2:0]] <= {capture_frame, capture_data};
    end
  end

  // ====================================================================
  // Core clock domain
  // ====================================================================

  sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign fifo_empty = (read_gray == write_gray_synced);
  assign fifo_read  = !read_reset && !fifo_empty;

  // The read pointer returns to zero only while the lane side is known
  // to be in reset, so the lane side never acts on the jump.
  always_ff @(posedge core_clk) begin
    if (pointer_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (fifo_read) begin
      read_count <= read_count + 4'd1;
      read_gray  <= (read_count + 4'd1) ^ ((read_count + 4'd1) >> 1);
    end
  end

  // Read register
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= fifo_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      raw_word <= storage[read_count[2:0]];
    end
  end

  assign raw_strobe = raw_valid && raw_word[24];

  // The stream is held back so that a strobe up to 4 cycles ahead of
  // lane 0's is still in the line when the frame is chosen. The fifth
  // stage pays for the registered start decision.
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], raw_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_word[0] <= raw_word;
    for (int i = 1; i < DELAY; i++) begin
      delay_word[i] <= delay_word[i-1];
    end
  end

  assign stream_valid = delay_valid[DELAY-1];
  assign stream_frame = delay_word[DELAY-1][24];
  assign stream_data  = delay_word[DELAY-1][23:0];

  // ====================================================================
  // Crossing protocol assertions
  // ====================================================================

  // Protocol checks after "Research on verification method of signal
  // clock domain crossing transmission based on SoC", section 1.2.
`ifndef SYNTHESIS
  // Each pointer holds its power-up value until its side is first
  // cleared, and a lane whose clock starts late writes before the core's
  // reset request reaches it. A check that reads a pointer waits for that
  // pointer's first clear, which these simulation flags record.
  bit write_cleared = 1'b0;
  bit read_cleared  = 1'b0;

  always @(posedge lane_clk) begin
    if (lane_reset) begin
      write_cleared <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (pointer_clear) begin
      read_cleared <= 1'b1;
    end
  end

  write_gray_step: assert property (@(posedge lane_clk)
    (write_cleared && !$isunknown({write_gray, $past(write_gray)}) && !$past(lane_reset) && !lane_reset)
      |-> $countones(write_gray ^ $past(write_gray)) <= 1);

  read_gray_step: assert property (@(posedge core_clk)
    (read_cleared && !$isunknown({read_gray, $past(read_gray)}) && !$past(pointer_clear) && !pointer_clear)
      |-> $countones(read_gray ^ $past(read_gray)) <= 1);

  // Full and empty are checked against the other side's own pointer,
  // not its synchronized copy.
  no_write_when_full: assert property (@(posedge lane_clk)
    (write_cleared && read_cleared && !$isunknown({write_gray, read_gray}) && fifo_write)
      |-> write_gray != {~read_gray[3:2], read_gray[1:0]});

  no_read_when_empty: assert property (@(posedge core_clk)
    (write_cleared && read_cleared && !$isunknown({write_gray, read_gray}) && fifo_read)
      |-> read_gray != write_gray);
`endif

endmodule
