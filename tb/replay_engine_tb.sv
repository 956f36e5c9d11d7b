// ======================================================================
// replay_engine_tb.sv  Replay engine unit testbench
// ======================================================================

`timescale 1ns/1ps

module replay_engine_tb;

  localparam int IMAGE_SIZE = 8192;
  localparam int HEADER = 8;
  localparam int JOB_WORDS = 10;
  localparam int TRACK_WORDS = 512;
  localparam int READ_LATENCY = 5;
  localparam int CREDITS = 4;
  localparam int TIMEOUT = 40000;

  // ====================================================================
  // Clock, reset and engine
  // ====================================================================

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        job_valid = 1'b0;
  logic [31:0] job_data = 32'd0;
  logic        job_credit;
  logic        job_abort = 1'b0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_credit = 1'b0;
  logic        rd_req;
  logic [3:0]  rd_bank;
  logic [8:0]  rd_addr;
  logic        rd_valid = 1'b0;
  logic [63:0] rd_word = 64'd0;
  logic [1:0]  scan_out;

  always #4.1665 core_clk = !core_clk;

  replay_engine dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .job_valid  (job_valid),
    .job_data   (job_data),
    .job_credit (job_credit),
    .job_abort  (job_abort),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .rd_req     (rd_req),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word)
  );

  // ====================================================================
  // Case image
  // ====================================================================

  logic [63:0] image [IMAGE_SIZE];
  logic [63:0] bank [16][TRACK_WORDS];
  int          job_count;
  int          abort_mode;
  int          abort_at;
  int          pressure;
  int          expected_count;
  int          expected_base;

  function automatic void load_case(input string path);
    for (int i = 0; i < IMAGE_SIZE; i++) begin
      image[i] = 64'd0;
    end
    $readmemh(path, image);
    job_count      = int'(image[0]);
    abort_mode     = int'(image[1]);
    abort_at       = int'(image[2]);
    pressure       = int'(image[3]);
    expected_count = int'(image[4]);
    expected_base  = HEADER + job_count * (JOB_WORDS + TRACK_WORDS);
    for (int j = 0; j < job_count; j++) begin
      int track;
      track = int'(image[HEADER + j * JOB_WORDS][27:24]);
      for (int w = 0; w < TRACK_WORDS; w++) begin
        bank[track][w] = image[HEADER + job_count * JOB_WORDS + j * TRACK_WORDS + w];
      end
    end
  endfunction

  // ====================================================================
  // Bank read link, fixed latency
  // ====================================================================

  logic       read_pipe_valid [READ_LATENCY];
  logic [3:0] read_pipe_bank  [READ_LATENCY];
  logic [8:0] read_pipe_addr  [READ_LATENCY];

  always @(posedge core_clk) begin
    read_pipe_valid[0] <= rd_req;
    read_pipe_bank[0]  <= rd_bank;
    read_pipe_addr[0]  <= rd_addr;
    for (int i = 1; i < READ_LATENCY - 1; i++) begin
      read_pipe_valid[i] <= read_pipe_valid[i-1];
      read_pipe_bank[i]  <= read_pipe_bank[i-1];
      read_pipe_addr[i]  <= read_pipe_addr[i-1];
    end
    rd_valid <= read_pipe_valid[READ_LATENCY-2];
    rd_word  <= read_pipe_valid[READ_LATENCY-2] ? bank[read_pipe_bank[READ_LATENCY-2]][read_pipe_addr[READ_LATENCY-2]]
                                                : 64'd0;
  end

  // ====================================================================
  // Job link
  // ====================================================================

  int job_credits = CREDITS;
  int job_sent;
  int job_limit;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      job_credits = CREDITS;
      job_valid  <= 1'b0;
    end else begin
      if (job_credit) begin
        job_credits = job_credits + 1;
      end
      if (job_sent < job_limit && job_credits > 0) begin
        job_valid   <= 1'b1;
        job_data    <= image[HEADER + job_sent][31:0];
        job_credits = job_credits - 1;
        job_sent    = job_sent + 1;
      end else begin
        job_valid <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Result link with back-pressure
  // ====================================================================

  int unsigned held;
  int          received;
  int          errors;
  int          cycle;
  int          first_job_cycle;
  int          last_word_cycle;
  int          error_limit_hits;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    out_credit <= 1'b0;
    if (out_valid) begin
      if (received >= expected_count) begin
        errors = errors + 1;
        $display("  extra word %08h", out_data);
      end else if (out_data !== image[expected_base + received][31:0]) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("  word %0d: got %08h, expected %08h", received, out_data,
                   image[expected_base + received][31:0]);
        end
      end
      received        = received + 1;
      last_word_cycle = cycle;
      held            = held + 1;
    end
    if (held > 0 && (pressure == 0 || $urandom_range(0, 3) == 0)) begin
      out_credit <= 1'b1;
      held       = held - 1;
    end
  end

  // ====================================================================
  // Engine-side probes for the abort point
  // ====================================================================

  wire [12:0] step_count      = dut.u_front_end.step_count;
  wire        datapath_enable = dut.datapath_enable;

  task automatic abort_pulse();
    @(negedge core_clk);
    job_abort = 1'b1;
    @(negedge core_clk);
    job_abort = 1'b0;
  endtask

  task automatic wait_words(input int count);
    int start;
    start = cycle;
    while (received < count && cycle - start < TIMEOUT) begin
      @(posedge core_clk);
    end
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  task automatic run_case(input string folder, input string name);
    int first_words;
    load_case({folder, "/", name, ".hex"});
    received  = 0;
    errors    = 0;
    job_sent  = 0;
    job_limit = 0;
    @(posedge core_clk);
    first_job_cycle = cycle;

    if (abort_mode == 2) begin
      abort_pulse();
      wait_words(1);
    end

    if (abort_mode == 1) begin
      job_limit = JOB_WORDS;
      while (!(step_count == 13'(abort_at - 1) && datapath_enable)) begin
        @(negedge core_clk);
      end
      job_abort = 1'b1;
      @(negedge core_clk);
      job_abort = 1'b0;
      first_words = 0;
      while (first_words < expected_count && image[expected_base + first_words][31:30] != 2'd2) begin
        first_words++;
      end
      wait_words(first_words + 1);
      repeat (20) @(posedge core_clk);
      job_limit = job_count * JOB_WORDS;
    end else begin
      job_limit = job_count * JOB_WORDS;
    end

    wait_words(expected_count);
    repeat (40) @(posedge core_clk);

    if (received != expected_count) begin
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS %s, %0d words", name, received);
    end else begin
      $display("FAIL %s, %0d of %0d words, %0d mismatches", name, received, expected_count, errors);
    end
    if (abort_mode == 0 && pressure == 0) begin
      $display("FIGURE %s_cycles %0d", name, last_word_cycle - first_job_cycle);
    end
  endtask

  initial begin
    string folder;
    string name;
    int    index;
    int    failures;
    int    cases;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/engine";
    end
    failures = 0;
    cases    = 0;
    job_sent = 0;
    job_limit = 0;
    held     = 0;
    cycle    = 0;
    received = 0;
    expected_count = 0;
    pressure = 0;

    repeat (20) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    index = $fopen({folder, "/index.txt"}, "r");
    if (index == 0) begin
      $error("cannot open %s/index.txt", folder);
      $finish;
    end
    while ($fscanf(index, "%s", name) == 1) begin
      run_case(folder, name);
      cases++;
      if (errors != 0) begin
        failures++;
      end
    end
    $fclose(index);

    if (cases == 0 || failures != 0) begin
      $error("%0d of %0d cases failed", failures, cases);
    end else begin
      $display("ALL %0d CASES PASSED", cases);
    end
    $finish;
  end

endmodule
