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
  logic        request_s2 [4];
  logic        request_s3 [4];
  logic        request_s4 [4];
  logic [3:0]  bank_s2    [4];
  logic [3:0]  bank_s3    [4];
  logic [3:0]  bank_s4    [4];
  logic        word_clk   [4];
  logic        hit        [16][4];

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
      bank_read_enable[b] = hit[b][0] || hit[b][1] || hit[b][2] || hit[b][3];
      if (hit[b][0]) begin
        bank_read_address[b] = address_s1[0];
      end else if (hit[b][1]) begin
        bank_read_address[b] = address_s1[1];
      end else if (hit[b][2]) begin
        bank_read_address[b] = address_s1[2];
      end else begin
        bank_read_address[b] = address_s1[3];
      end
    end
  end

  // ====================================================================
  // Return side
  // ====================================================================

  // Request tags follow the bank access: macro registers, macro clock,
  // DOUT register
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        request_s2[e] <= 1'b0;
        request_s3[e] <= 1'b0;
        request_s4[e] <= 1'b0;
        engine_valid[e] <= 1'b0;
      end else begin
        request_s2[e] <= request_s1[e];
        request_s3[e] <= request_s2[e];
        request_s4[e] <= request_s3[e];
        engine_valid[e] <= request_s4[e];
      end
      bank_s2[e] <= bank_s1[e];
      bank_s3[e] <= bank_s2[e];
      bank_s4[e] <= bank_s3[e];
    end
  end

  // Returned words, clocked only when a word is due
  for (genvar e = 0; e < 4; e++) begin : g_return
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (request_s4[e]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[e])
    );

    logic [63:0] word_q;

    always_ff @(posedge word_clk[e]) begin
      word_q <= bank_read_data[bank_s4[e]];
    end

    assign engine_word[e] = word_q;
  end

endmodule
