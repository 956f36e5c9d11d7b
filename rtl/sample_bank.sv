// ======================================================================
// sample_bank.sv  One 512x64 sample bank with its port registers
// ======================================================================

module sample_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  logic        memory_enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic        read_access;
  logic        dout_load;
  logic        dout_clk;
  logic [63:0] macro_dout;

  // ====================================================================
  // Macro input registers
  // ====================================================================

  // The address is selected by the read enable, a register beside the
  // bank, rather than by the write enable, which the packer decodes from
  // its state about a millimetre away. Capture and replay never overlap,
  // so the two enables never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      write_q         <= 1'b0;
      read_q          <= 1'b0;
    end else begin
      memory_enable_q <= write_enable || read_enable;
      write_q         <= write_enable && !read_enable;
      read_q          <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= read_enable ? read_address : write_address;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ====================================================================
  // Two-cycle read
  // ====================================================================

  // The read access is longer than the period, so a read takes two
  // cycles: the macro is clocked at the start of the access cycle, left
  // idle in the next one so that DOUT holds, and DOUT is registered at
  // the end of that second cycle. The SDC carries the matching
  // multicycle path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      dout_load   <= 1'b0;
    end else begin
      read_access <= read_q;
      dout_load   <= read_access;
    end
  end

  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (dout_load),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    read_data <= macro_dout;
  end

  // ====================================================================
  // Read timing assertions
  // ====================================================================

  no_access_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_q |=> !memory_enable_q);

  dout_load_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    dout_load == $past(read_q, 2));

  no_write_during_read: assert property (@(posedge clk) disable iff (!rst_n)
    write_enable |-> !(read_enable || read_q || read_access));

endmodule
