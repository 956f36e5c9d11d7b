// ======================================================================
// viterbi_detector.sv  Eight-state EPR4 Viterbi with register exchange
// ======================================================================

module viterbi_detector (
  input  logic        clk,
  input  logic        clear,
  input  logic [9:0]  equalized,
  input  logic        equalized_valid,
  output logic [3:0]  decisions,
  output logic        decisions_valid,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        flush_valid,
  output logic [15:0] flush_word,
  output logic        flush_done
);

  localparam int TRACK_SAMPLES = 5120;
  localparam int SURVIVOR = 32;
  localparam int DECISION_DEPTH = 16;
  localparam int METRIC_BITS = 12;

  // ====================================================================
  // Branch metrics
  // ====================================================================

  logic [7:0] branch [5];
  logic       branch_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= equalized_valid;
    end
    for (int l = 0; l < 5; l++) begin
      logic signed [11:0] distance;
      logic [11:0]        magnitude;
      distance  = 12'(signed'(equalized)) - 12'(48 * (l - 2));
      magnitude = distance[11] ? 12'(-distance) : 12'(distance);
      branch[l] <= (magnitude > 12'd255) ? 8'd255 : magnitude[7:0];
    end
  end

  // ====================================================================
  // Add-compare-select
  // ====================================================================

  // Level index of the branch into state s from the predecessor whose
  // oldest bit is x, for the target 1 + D - D^2 - D^3.
  function automatic int level_index(input int s, input int x);
    return ((s >> 2) & 1) + ((s >> 1) & 1) - (s & 1) - x + 2;
  endfunction

  logic [METRIC_BITS-1:0] metric [8];
  logic [SURVIVOR-1:0]    survivor [8];
  logic [12:0]            acs_count;
  logic                   acs_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      acs_count <= 13'd0;
      acs_valid <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        metric[s]   <= '0;
        survivor[s] <= '0;
      end
    end else begin
      acs_valid <= branch_valid;
      if (branch_valid) begin
        acs_count <= acs_count + 13'd1;
        for (int s = 0; s < 8; s++) begin
          logic [METRIC_BITS-1:0] candidate_0;
          logic [METRIC_BITS-1:0] candidate_1;
          logic [METRIC_BITS-1:0] difference;
          candidate_0 = metric[2*(s%4)] + METRIC_BITS'(branch[level_index(s, 0)]);
          candidate_1 = metric[2*(s%4)+1] + METRIC_BITS'(branch[level_index(s, 1)]);
          difference  = candidate_1 - candidate_0;
          if (difference[METRIC_BITS-1]) begin
            metric[s]   <= candidate_1;
            survivor[s] <= {survivor[2*(s%4)+1][SURVIVOR-2:0], 1'(s >> 2)};
          end else begin
            metric[s]   <= candidate_0;
            survivor[s] <= {survivor[2*(s%4)][SURVIVOR-2:0], 1'(s >> 2)};
          end
        end
      end
    end
  end

  // Every branch metric is consumed by an ACS step in the next cycle.
  acs_every_cycle : assert property (@(posedge clk)
    (branch_valid && !clear) |=> (acs_valid && (acs_count == $past(acs_count) + 13'd1)));

  // ====================================================================
  // Bit stream and tentative decisions
  // ====================================================================

  assign bit_valid       = acs_valid && (acs_count >= 13'(SURVIVOR)) && (acs_count < 13'(TRACK_SAMPLES));
  assign bit_value       = survivor[0][SURVIVOR-1];
  assign decisions       = survivor[0][DECISION_DEPTH +: 4];
  assign decisions_valid = acs_valid && (acs_count > 13'(DECISION_DEPTH));

  // ====================================================================
  // Flush from the best state
  // ====================================================================

  function automatic logic less(input logic [METRIC_BITS-1:0] a, input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] d;
    d = a - b;
    return d[METRIC_BITS-1];
  endfunction

  logic [2:0]             flush_step;
  logic [2:0]             pair_state [4];
  logic [METRIC_BITS-1:0] pair_metric [4];
  logic [2:0]             best_state;
  logic [SURVIVOR-1:0]    best_path;
  logic                   finished;

  assign finished = acs_count == 13'(TRACK_SAMPLES);

  always_ff @(posedge clk) begin
    if (clear) begin
      flush_step <= 3'd0;
      flush_done <= 1'b0;
    end else if (finished && !flush_done) begin
      flush_step <= flush_step + 3'd1;
      if (flush_step == 3'd3) begin
        flush_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (less(metric[2*p+1], metric[2*p])) begin
        pair_state[p]  <= 3'(2*p+1);
        pair_metric[p] <= metric[2*p+1];
      end else begin
        pair_state[p]  <= 3'(2*p);
        pair_metric[p] <= metric[2*p];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0]             low_state;
    logic [METRIC_BITS-1:0] low_metric;
    logic [2:0]             high_state;
    logic [METRIC_BITS-1:0] high_metric;
    low_state   = less(pair_metric[1], pair_metric[0]) ? pair_state[1] : pair_state[0];
    low_metric  = less(pair_metric[1], pair_metric[0]) ? pair_metric[1] : pair_metric[0];
    high_state  = less(pair_metric[3], pair_metric[2]) ? pair_state[3] : pair_state[2];
    high_metric = less(pair_metric[3], pair_metric[2]) ? pair_metric[3] : pair_metric[2];
    best_state  <= less(high_metric, low_metric) ? high_state : low_state;
  end

  assign best_path   = survivor[best_state];
  assign flush_valid = finished && !flush_done && (flush_step >= 3'd2);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      flush_word[i] = (flush_step == 3'd2) ? best_path[SURVIVOR-1-i] : best_path[15-i];
    end
  end

endmodule
