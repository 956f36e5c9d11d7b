// ======================================================================
// reset_x_tb.sv  Known outputs after reset from an all-X start
// ======================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 6.667;
  localparam real LANE_PERIOD  = 12.5;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  WORDS_NEEDED = 5;

  logic              core_clk   = 1'b0;
  logic              rst_n      = 1'b0;
  logic [3:0]        rx_clk     = '0;
  logic [3:0][23:0]  lane_data  = '0;
  logic [3:0]        lane_frame = '0;
  logic              cmd_valid  = 1'b0;
  logic [31:0]       cmd_data   = '0;
  logic              cmd_ready;
  logic              res_valid;
  logic [31:0]       res_data;
  logic              res_ready  = 1'b1;
  logic              scan_mode  = 1'b0;
  logic              scan_en    = 1'b0;
  logic [11:0]       scan_in    = '0;
  logic [11:0]       scan_out;

  pielinen_sre dut (
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .lane0_frame (lane_frame[0]),
    .lane1_frame (lane_frame[1]),
    .lane2_frame (lane_frame[2]),
    .lane3_frame (lane_frame[3]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The lanes run on their own phases, as the front end delivers them.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(1.3 * lane);
      forever #(LANE_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // --------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------

  bit watching     = 1'b0;
  int cycles       = 0;
  int unknown      = 0;
  int words        = 0;
  int status_words = 0;

  // Outputs are sampled at the falling edge, half a cycle after they
  // change. res_data counts only while res_valid is high.
  always @(negedge core_clk) begin
    if (watching) begin
      cycles++;
      if ($isunknown({cmd_ready, res_valid, scan_out}) || (res_valid === 1'b1 && $isunknown(res_data))) begin
        if (unknown < 5) begin
          $display("UNKNOWN at %0t ns cycle %0d: cmd_ready %b res_valid %b res_data %h scan_out %b",
                   $time, cycles, cmd_ready, res_valid, res_data, scan_out);
        end
        unknown++;
      end
      if (res_valid === 1'b1 && res_ready) begin
        words++;
        if (res_data[31:30] == 2'b11) begin
          status_words++;
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------

  task automatic send(input logic [31:0] word);
    int waited;
    waited = 0;
    @(posedge core_clk);
    cmd_valid <= 1'b1;
    cmd_data  <= word;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < 200);
    cmd_valid <= 1'b0;
    cmd_data  <= '0;
    repeat (40) @(posedge core_clk);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;
    watching = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    send(32'h7000_0000);
    send(32'h1012_0001);
    send(32'h2300_1234);
    send(32'h3000_0000);
    repeat (60) @(posedge core_clk);
    send(32'h4000_FFFF);
    send(32'h5000_0000);
    send(32'h6000_000F);
    send(32'hF000_0000);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("XRESET cycles %0d unknown %0d words %0d status_words %0d needed %0d",
             cycles, unknown, words, status_words, WORDS_NEEDED);
    $display("XRESET DONE");
    $finish;
  end

endmodule
