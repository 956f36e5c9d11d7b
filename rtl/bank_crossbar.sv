// ======================================================================
// bank_crossbar.sv  Fixed-latency read fabric, 16 banks to 4 engines
// ======================================================================

module bank_crossbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        engine_request [4],
  input  logic [3:0]  engine_bank    [4],
  input  logic [8:0]  engine_address [4],
  output logic        engine_valid   [4],
  output logic [63:0] engine_word    [4],

  output logic        bank_read_enable  [16],
  output logic [8:0]  bank_read_address [16],
  input  logic [63:0] bank_read_data    [16]
);

  logic        request_s1 [4];
  logic [3:0]  bank_s1    [4];
  logic [8:0]  address_s1 [4];
  logic        hit        [16][4];
  logic        select_enable  [16];
  logic [8:0]  select_address [16];

  logic        request_s2 [4];
  logic        request_s3 [4];
  logic        request_s4 [4];
  logic        request_s5 [4];
  logic        request_s6 [4];
  logic        request_s7 [4];
  logic [3:0]  bank_s2    [4];
  logic [3:0]  bank_s3    [4];
  logic [3:0]  bank_s4    [4];
  logic [3:0]  bank_s5    [4];
  logic [15:0] source_s6  [4];

  // ====================================================================
  // Request side
  // ====================================================================

  // Link end flops
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        request_s1[e] <= 1'b0;
      end else begin
        request_s1[e] <= engine_request[e];
      end
      bank_s1[e]    <= engine_bank[e];
      address_s1[e] <= engine_address[e];
    end
  end

  // Bank select, lower engine first on a collision
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int e = 0; e < 4; e++) begin
        hit[b][e] = request_s1[e] && bank_s1[e] == 4'(b);
      end
      select_enable[b] = hit[b][0] || hit[b][1] || hit[b][2] || hit[b][3];
      if (hit[b][0]) begin
        select_address[b] = address_s1[0];
      end else if (hit[b][1]) begin
        select_address[b] = address_s1[1];
      end else if (hit[b][2]) begin
        select_address[b] = address_s1[2];
      end else begin
        select_address[b] = address_s1[3];
      end
    end
  end

  // The select is registered per bank, beside the bank, because the
  // engines' link flops are up to the die width away from it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n) begin
        bank_read_enable[b] <= 1'b0;
      end else begin
        bank_read_enable[b] <= select_enable[b];
      end
      bank_read_address[b] <= select_address[b];
    end
  end

  // The bank read takes two cycles and leaves the macro idle in the
  // second, which the multicycle path from the macro clock to its DOUT
  // register relies on.
  for (genvar b = 0; b < 16; b++) begin : g_spacing
    no_back_to_back_read: assert property (@(posedge clk) disable iff (!rst_n)
      bank_read_enable[b] |=> !bank_read_enable[b]);
  end

  // ====================================================================
  // Return side
  // ====================================================================

  // Request tags follow the bank access: bank select, macro registers,
  // access cycle, idle cycle, DOUT register, return stage
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        request_s2[e]   <= 1'b0;
        request_s3[e]   <= 1'b0;
        request_s4[e]   <= 1'b0;
        request_s5[e]   <= 1'b0;
        request_s6[e]   <= 1'b0;
        request_s7[e]   <= 1'b0;
        engine_valid[e] <= 1'b0;
      end else begin
        request_s2[e]   <= request_s1[e];
        request_s3[e]   <= request_s2[e];
        request_s4[e]   <= request_s3[e];
        request_s5[e]   <= request_s4[e];
        request_s6[e]   <= request_s5[e];
        request_s7[e]   <= request_s6[e];
        engine_valid[e] <= request_s7[e];
      end
      bank_s2[e] <= bank_s1[e];
      bank_s3[e] <= bank_s2[e];
      bank_s4[e] <= bank_s3[e];
      bank_s5[e] <= bank_s4[e];
    end
  end

  // The bank is decoded a cycle early so that the 64-bit select is an
  // AND-OR tree driven by one flop per bank.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < 16; b++) begin
        source_s6[e][b] <= bank_s5[e] == 4'(b);
      end
    end
  end

  // Returned words, clocked only when a word is due. The return stage
  // splits the route from the bank row to the engine's link end.
  for (genvar e = 0; e < 4; e++) begin : g_return
    logic        stage_clk;
    logic        word_clk;
    logic [63:0] selected;
    logic [63:0] stage_q;
    logic [63:0] word_q;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 16; b++) begin
        selected = selected | (bank_read_data[b] & {64{source_s6[e][b]}});
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (request_s6[e]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= selected;
    end

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (request_s7[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= stage_q;
    end

    assign engine_word[e] = word_q;
  end

endmodule
