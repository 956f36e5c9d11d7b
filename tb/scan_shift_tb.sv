// ======================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // The chain table and the netlist instance are written per level by
  // scripts/scan_chains.py: CHAINS, MAX_LENGTH, LENGTH[], and a peek
  // net for the Q pin of every flop in chain order.
  `include "scan_setup.svh"

  localparam int LOAD_EDGES  = MAX_LENGTH + 3;
  localparam int TOTAL_EDGES = 2 * MAX_LENGTH + 8;

  logic              core_clk  = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               peek [CHAINS][MAX_LENGTH];

  `include "scan_dut.svh"

  // Every chain gets its own pseudo-random stream, so a chain that ends
  // on another chain's output shows as a mismatch on both.
  function automatic logic stream_bit(input int chain, input int edge_index);
    logic [31:0] mixed;
    mixed = (32'(chain) * 32'h9E37_79B9) ^ (32'(edge_index) * 32'h85EB_CA6B) ^ 32'h5BD1_E995;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    mixed = mixed * 32'h297A_2D39;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7];
  endfunction

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int peek_bad   [CHAINS];
  int first_peek [CHAINS];

  // Shift
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      peek_bad[chain]   = 0;
      first_peek[chain] = -1;
    end

    for (int edge_index = 1; edge_index <= TOTAL_EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, edge_index - 1);
      end
      #20 core_clk = 1'b1;
      #20 core_clk = 1'b0;

      // Output after edge n is the bit shifted in at edge n - LENGTH.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stream_bit(chain, edge_index - LENGTH[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = edge_index;
            end
          end
        end
      end

      // Content of every flop once all chains are full
      if (edge_index == LOAD_EDGES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            if (peek[chain][position] !== stream_bit(chain, edge_index - 1 - position)) begin
              peek_bad[chain]++;
              if (first_peek[chain] < 0) begin
                first_peek[chain] = position;
              end
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d first_mismatch_edge %0d flops_wrong %0d first_wrong_position %0d",
               chain, LENGTH[chain], compared[chain], mismatches[chain], first_bad[chain],
               peek_bad[chain], first_peek[chain]);
    end
    $display("SCAN DONE edges %0d", TOTAL_EDGES);
    $finish;
  end

endmodule
