// ======================================================================
// lane_reset_control.sv  Core side of the lane reset handshake
// ======================================================================

module lane_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_command,
  input  logic lane_status,
  output logic reset_request,
  output logic read_reset,
  output logic pointer_clear,
  output logic in_reset,
  output logic stalled
);

  typedef enum logic [1:0] {
    WAIT_LOW  = 2'd0,
    REQUEST   = 2'd1,
    RELEASE   = 2'd2,
    RUNNING   = 2'd3
  } state_t;

  localparam logic [6:0] STALL_LIMIT = 7'd64;

  state_t     state;
  logic       status_synced;
  logic [1:0] low_count;
  logic [6:0] wait_count;

  sync_2ff #(.WIDTH(1)) u_status_sync (
    .clk (clk),
    .d   (lane_status),
    .q   (status_synced)
  );

  // Handshake states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WAIT_LOW;
      low_count     <= '0;
      reset_request <= 1'b0;
      read_reset    <= 1'b1;
      pointer_clear <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (status_synced) begin
            low_count <= '0;
          end else if (low_count == 2'd3) begin
            state         <= REQUEST;
            reset_request <= 1'b1;
          end else begin
            low_count <= low_count + 2'd1;
          end
        end
        REQUEST: begin
          if (status_synced) begin
            state         <= RELEASE;
            reset_request <= 1'b0;
            pointer_clear <= 1'b1;
          end
        end
        RELEASE: begin
          if (!status_synced) begin
            state         <= RUNNING;
            read_reset    <= 1'b0;
            pointer_clear <= 1'b0;
          end
        end
        default: begin
          if (reset_command) begin
            state      <= WAIT_LOW;
            low_count  <= '0;
            read_reset <= 1'b1;
          end
        end
      endcase
    end
  end

  // Stopped clock detection
  always_ff @(posedge clk) begin
    if (!rst_n || state == RUNNING) begin
      wait_count <= '0;
    end else if (wait_count != 7'h7f) begin
      wait_count <= wait_count + 7'd1;
    end
  end

  assign in_reset = (state != RUNNING);
  assign stalled  = in_reset && (wait_count > STALL_LIMIT);

  // Handshake order
  request_rise: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(reset_request) |-> $past(!status_synced, 1) && $past(!status_synced, 2)
                             && $past(!status_synced, 3) && $past(!status_synced, 4));

  request_fall: assert property (@(posedge clk) disable iff (!rst_n)
    $fell(reset_request) |-> $past(status_synced, 1));

endmodule
