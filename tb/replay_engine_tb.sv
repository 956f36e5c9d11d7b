// ======================================================================
// replay_engine_tb.sv  Replay engine partition testbench
// ======================================================================

`timescale 1ns/1ps

module replay_engine_tb;

  localparam int IMAGE_SIZE = 8192;
  localparam int HEADER = 8;
  localparam int JOB_WORDS = 10;
  localparam int TRACK_WORDS = 512;
  localparam int TRACK_STEPS = 5120;
  localparam int READ_LATENCY = 5;
  localparam int CREDITS = 4;
  localparam int WORD_BUFFER = 4;
  localparam int TIMEOUT = 40000;
  localparam int WATCHDOG = 300000;
  localparam int RESET_CYCLES = 8;

  // Cycle budget of the engine datasheet, section 11
  localparam int FIRST_INIT = 25;
  localparam int TRACK_GAP = 20;
  localparam int LAST_TRAILER = 21;

  // Header modes
  localparam int MODE_NONE = 0;
  localparam int MODE_ABORT = 1;
  localparam int MODE_IDLE_ABORT = 2;
  localparam int MODE_RESET = 3;
  localparam int MODE_ABORT_QUEUED = 4;
  localparam int MODE_ABORT_REPORT = 5;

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
  real         period_ns = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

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
  // Errors
  // ====================================================================

  int errors;
  int total_errors;

  function automatic void fail(input string message);
    errors++;
    total_errors++;
    if (errors <= 8) begin
      $display("  %s", message);
    end
  endfunction

  // ====================================================================
  // Case image
  // ====================================================================

  logic [63:0] image [IMAGE_SIZE];
  logic [63:0] bank [16][TRACK_WORDS];
  logic [3:0]  job_track [8];
  int          job_count;
  int          mode;
  int          event_at;
  int          pressure;
  int          expected_count;
  int          mode_value;
  int          trigger;
  int          expected_base;

  function automatic void load_case(input string path);
    for (int i = 0; i < IMAGE_SIZE; i++) begin
      image[i] = 64'd0;
    end
    $readmemh(path, image);
    job_count      = int'(image[0]);
    mode           = int'(image[1]);
    event_at       = int'(image[2]);
    pressure       = int'(image[3]);
    expected_count = int'(image[4]);
    mode_value     = int'(image[5]);
    trigger        = int'(image[6]);
    expected_base  = HEADER + job_count * (JOB_WORDS + TRACK_WORDS);
    for (int j = 0; j < job_count; j++) begin
      job_track[j] = image[HEADER + j * JOB_WORDS][27:24];
      for (int w = 0; w < TRACK_WORDS; w++) begin
        bank[job_track[j]][w] = image[HEADER + job_count * JOB_WORDS + j * TRACK_WORDS + w];
      end
    end
  endfunction

  // ====================================================================
  // Cycle count and reset state
  // ====================================================================

  int cycle;
  int low_cycles;
  bit reset_done;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      low_cycles <= low_cycles + 1;
    end else begin
      low_cycles <= 0;
      reset_done <= 1'b1;
    end
  end

  // The pin flop and the reset register take two edges, so outputs are
  // judged from the second low cycle on.
  always @(posedge core_clk) begin
    if (!rst_n && low_cycles >= 2) begin
      if (out_valid !== 1'b0 || job_credit !== 1'b0 || rd_req !== 1'b0) begin
        fail($sformatf("cycle %0d: out_valid %b, job_credit %b, rd_req %b in reset", cycle, out_valid,
                       job_credit, rd_req));
      end
    end else if (reset_done) begin
      if ($isunknown({out_valid, job_credit, rd_req})) begin
        fail($sformatf("cycle %0d: unknown out_valid %b, job_credit %b or rd_req %b", cycle, out_valid,
                       job_credit, rd_req));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail($sformatf("cycle %0d: unknown out_data", cycle));
      end
      if (rd_req === 1'b1 && $isunknown({rd_bank, rd_addr})) begin
        fail($sformatf("cycle %0d: unknown rd_bank or rd_addr", cycle));
      end
    end
  end

  // ====================================================================
  // Bank read link
  // ====================================================================

  // Fixed latency, cleared by a core reset as the top's bank pipeline is.
  // Between words the link carries noise, which the engine must not take.
  logic       read_pipe_valid [READ_LATENCY];
  logic [3:0] read_pipe_bank  [READ_LATENCY];
  logic [8:0] read_pipe_addr  [READ_LATENCY];
  int         in_flight;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        read_pipe_valid[i] <= 1'b0;
      end
      rd_valid <= 1'b0;
      rd_word  <= {$urandom, $urandom};
    end else begin
      read_pipe_valid[0] <= rd_req === 1'b1;
      read_pipe_bank[0]  <= rd_bank;
      read_pipe_addr[0]  <= rd_addr;
      for (int i = 1; i < READ_LATENCY - 1; i++) begin
        read_pipe_valid[i] <= read_pipe_valid[i-1];
        read_pipe_bank[i]  <= read_pipe_bank[i-1];
        read_pipe_addr[i]  <= read_pipe_addr[i-1];
      end
      rd_valid <= read_pipe_valid[READ_LATENCY-2];
      rd_word  <= read_pipe_valid[READ_LATENCY-2] ? bank[read_pipe_bank[READ_LATENCY-2]][read_pipe_addr[READ_LATENCY-2]]
                                                  : {$urandom, $urandom};
    end
  end

  // Requests follow the jobs in order, every bank from word 0 to 511.
  // After an abort the requests start again from word 0, either of the
  // bank whose prefetch it cut or of the next job's.
  int read_job;
  int read_address;
  bit read_cut;

  always @(posedge core_clk) begin
    in_flight = 0;
    for (int i = 0; i < READ_LATENCY - 1; i++) begin
      in_flight += int'(read_pipe_valid[i]);
    end
    in_flight += int'(rd_valid);
    if (rst_n && reset_done && rd_req === 1'b1) begin
      if (in_flight >= WORD_BUFFER) begin
        fail($sformatf("cycle %0d: request with %0d words in flight", cycle, in_flight));
      end
      if (read_cut && rd_addr == 9'd0 && read_job < job_count && rd_bank == job_track[read_job]) begin
        read_address = 0;
        read_cut     = 1'b0;
      end else if (read_cut && rd_addr == 9'd0 && read_job + 1 < job_count && rd_bank == job_track[read_job + 1]) begin
        read_job     = read_job + 1;
        read_address = 0;
        read_cut     = 1'b0;
      end
      if (read_job >= job_count) begin
        fail($sformatf("cycle %0d: request of bank %0d word %0d after the last job", cycle, rd_bank, rd_addr));
      end else if (rd_bank != job_track[read_job] || int'(rd_addr) != read_address) begin
        fail($sformatf("cycle %0d: request of bank %0d word %0d, expected bank %0d word %0d", cycle, rd_bank,
                       rd_addr, job_track[read_job], read_address));
      end
      read_address++;
      if (read_address == TRACK_WORDS) begin
        read_job++;
        read_address = 0;
        read_cut     = 1'b0;
      end
    end
  end

  // ====================================================================
  // Job link
  // ====================================================================

  // Between words the link carries noise, which the engine must not take.
  // In the back-pressure cases a word also waits a cycle at random while
  // a credit is held.
  int job_credits = CREDITS;
  int job_sent;
  int job_limit;
  int job_first;
  int first_word_cycle;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      job_credits = CREDITS;
      job_valid <= 1'b0;
      job_data  <= $urandom;
    end else begin
      if (job_credit === 1'b1) begin
        job_credits++;
        if (job_credits > CREDITS) begin
          fail($sformatf("cycle %0d: job credit beyond %0d", cycle, CREDITS));
        end
      end
      if (job_sent < job_limit && job_credits > 0 && (pressure == 0 || $urandom_range(0, 3) != 0)) begin
        if (job_sent == job_first && first_word_cycle < 0) begin
          first_word_cycle = cycle;
        end
        job_valid   <= 1'b1;
        job_data    <= image[HEADER + job_sent][31:0];
        job_credits--;
        job_sent++;
      end else begin
        job_valid <= 1'b0;
        job_data  <= $urandom;
      end
    end
  end

  // ====================================================================
  // Result link with back-pressure
  // ====================================================================

  int unsigned held;
  bit          credits_stopped;
  int          engine_credits;
  int          received;
  int          last_word_cycle;
  int          trailers;

  always @(posedge core_clk) begin
    out_credit <= 1'b0;
    if (!rst_n) begin
      held           = 0;
      engine_credits = CREDITS;
    end else if (reset_done) begin
      if (out_valid === 1'b1) begin
        if (engine_credits == 0) begin
          fail($sformatf("cycle %0d: result word without a credit", cycle));
        end else begin
          engine_credits--;
        end
        if (received >= expected_count) begin
          fail($sformatf("extra word %08h", out_data));
        end else if (out_data !== image[expected_base + received][31:0]) begin
          fail($sformatf("word %0d: got %08h, expected %08h", received, out_data,
                         image[expected_base + received][31:0]));
        end
        if (out_data[31:30] == 2'd2) begin
          trailers++;
        end
        received++;
        last_word_cycle = cycle;
        held++;
      end
      if (held > 0 && !credits_stopped && (pressure == 0 || $urandom_range(0, 3) == 0)) begin
        out_credit <= 1'b1;
        held--;
        engine_credits++;
      end
    end
  end

  // ====================================================================
  // Steps
  // ====================================================================

  task automatic wait_words(input int count);
    int start;
    start = cycle;
    while (received < count && cycle - start < TIMEOUT) begin
      @(posedge core_clk);
    end
    if (received < count) begin
      fail($sformatf("cycle %0d: %0d of %0d words after %0d cycles", cycle, received, count, TIMEOUT));
    end
  endtask

  task automatic wait_first_word();
    int start;
    start = cycle;
    while (first_word_cycle < 0 && cycle - start < TIMEOUT) begin
      @(posedge core_clk);
    end
  endtask

  // Every datapath step is one cycle without back-pressure, and the first
  // job word leads the init cycle by FIRST_INIT cycles, so step A - 1
  // runs in cycle FIRST_INIT + A of the job. The pulse is set up on the
  // falling edge before it.
  task automatic wait_step(input int step);
    wait_first_word();
    while (cycle < first_word_cycle + FIRST_INIT + step) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet;
    int start;
    quiet = 0;
    start = cycle;
    while (quiet < cycles && cycle - start < TIMEOUT) begin
      @(posedge core_clk);
      quiet = out_valid === 1'b1 ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_job_word(input int word);
    int start;
    start = cycle;
    while (job_sent <= word && cycle - start < TIMEOUT) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_request(input int address);
    int start;
    start = cycle;
    while (read_job == 0 && read_address <= address && cycle - start < TIMEOUT) begin
      @(negedge core_clk);
    end
  endtask

  // The top sends no job word after an abort, and sends the dropped jobs
  // again once the trailer is in.
  task automatic resend_after_abort(input int trailer_words);
    wait_words(trailer_words);
    repeat (20) @(posedge core_clk);
    job_sent         = JOB_WORDS;
    job_first        = JOB_WORDS;
    first_word_cycle = -1;
    job_limit        = job_count * JOB_WORDS;
  endtask

  task automatic abort_pulse();
    @(negedge core_clk);
    job_abort = 1'b1;
    @(negedge core_clk);
    job_abort = 1'b0;
  endtask

  // Called on a falling edge
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  function automatic int leading_words();
    int count;
    count = 0;
    while (count < expected_count && image[expected_base + count][31:30] != 2'd2) begin
      count++;
    end
    return count;
  endfunction

  // ====================================================================
  // Cases
  // ====================================================================

  task automatic run_case(input string folder, input string name);
    int budget;
    load_case({folder, "/", name, ".hex"});
    errors           = 0;
    received         = 0;
    trailers         = 0;
    job_sent         = 0;
    job_limit        = 0;
    job_first        = 0;
    read_job         = 0;
    read_address     = 0;
    read_cut         = 1'b0;
    credits_stopped  = 1'b0;
    first_word_cycle = -1;
    @(posedge core_clk);

    case (mode)
      MODE_IDLE_ABORT: begin
        abort_pulse();
        wait_words(1);
        job_limit = job_count * JOB_WORDS;
      end
      MODE_ABORT: begin
        job_limit = JOB_WORDS;
        wait_step(event_at);
        job_abort = 1'b1;
        read_cut  = 1'b1;
        @(negedge core_clk);
        job_abort = 1'b0;
        wait_words(leading_words() + 1);
        repeat (20) @(posedge core_clk);
        job_limit = job_count * JOB_WORDS;
      end
      MODE_RESET: begin
        // Both jobs are sent, so the second is pending at the reset and
        // is sent again after it. The reset follows the request of word
        // event_at of the first bank, or job word event_at.
        job_limit = job_count * JOB_WORDS;
        if (trigger == 0) begin
          wait_request(event_at);
        end else begin
          wait_job_word(event_at);
        end
        core_reset();
        $display("NOTE %s: %0d words before the reset", name, received);
        if (received > mode_value) begin
          fail($sformatf("%0d words before the reset, at most %0d expected", received, mode_value));
        end
        received         = mode_value;
        read_job         = 1;
        read_address     = 0;
        job_sent         = JOB_WORDS;
        job_first        = JOB_WORDS;
        first_word_cycle = -1;
      end
      MODE_ABORT_QUEUED: begin
        // The second job waits in the receiver and the third fills the
        // word buffer when the abort drops both.
        job_limit = job_count * JOB_WORDS;
        wait_step(event_at);
        job_abort = 1'b1;
        read_cut  = 1'b1;
        job_limit = job_sent;
        @(negedge core_clk);
        job_abort = 1'b0;
        resend_after_abort(leading_words() + 1);
      end
      MODE_ABORT_REPORT: begin
        // Credits stop after word mode_value, so the first track's last
        // report words wait for room when the abort comes.
        job_limit = job_count * JOB_WORDS;
        wait_words(mode_value);
        credits_stopped = 1'b1;
        wait_quiet(64);
        abort_pulse();
        read_cut = 1'b1;
        repeat (8) @(posedge core_clk);
        credits_stopped = 1'b0;
        resend_after_abort(leading_words() + 1);
      end
      default: begin
        job_limit = job_count * JOB_WORDS;
      end
    endcase

    wait_words(expected_count);
    repeat (40) @(posedge core_clk);

    if (received != expected_count) begin
      fail($sformatf("%0d words, expected %0d", received, expected_count));
    end
    if (job_credits != CREDITS) begin
      fail($sformatf("%0d job credits at the end, expected %0d", job_credits, CREDITS));
    end
    if (read_job != job_count) begin
      fail($sformatf("banks of %0d jobs read, expected %0d", read_job, job_count));
    end

    if (pressure == 0 && mode != MODE_ABORT && mode != MODE_IDLE_ABORT) begin
      budget = FIRST_INIT + (job_count - int'(mode != MODE_NONE)) * (TRACK_STEPS + TRACK_GAP) - TRACK_GAP
               + LAST_TRAILER;
      $display("NOTE %s: %0d cycles from the first job word to the last trailer", name,
               last_word_cycle - first_word_cycle);
      if (last_word_cycle - first_word_cycle != budget) begin
        fail($sformatf("%0d cycles from the first job word to the last trailer, budget %0d",
                       last_word_cycle - first_word_cycle, budget));
      end
    end

    if (errors == 0) begin
      $display("PASS %s, %0d words", name, received);
    end else begin
      $display("FAIL %s, %0d of %0d words, %0d errors", name, received, expected_count, errors);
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
    failures       = 0;
    cases          = 0;
    total_errors   = 0;
    job_sent       = 0;
    job_limit      = 0;
    held           = 0;
    cycle          = 0;
    low_cycles     = 0;
    reset_done     = 1'b0;
    received       = 0;
    expected_count = 0;
    pressure       = 0;
    first_word_cycle = -1;

    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    index = $fopen({folder, "/index.txt"}, "r");
    if (index == 0) begin
      $display("BENCH FAIL");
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

    if (cases == 0 || failures != 0 || total_errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d of %0d cases failed", failures, cases);
    end else begin
      $display("ALL %0d CASES PASSED", cases);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(period_ns * WATCHDOG);
    $display("BENCH FAIL");
    $error("watchdog: no end after %0d cycles", WATCHDOG);
    $finish;
  end

endmodule
