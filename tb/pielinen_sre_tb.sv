// ======================================================================
// pielinen_sre_tb.sv  Self-checking top-level testbench
// ======================================================================

`timescale 1ns / 1ps

module pielinen_sre_tb;

  // --------------------------------------------------------------------
  // Sizes and script codes
  // --------------------------------------------------------------------

  localparam int SCRIPT_DEPTH    = 4096;
  localparam int STATUS_DEPTH    = 1024;
  localparam int WORD_DEPTH      = 1 << 17;
  localparam int CANDIDATE_DEPTH = 1 << 13;
  localparam int SET_DEPTH       = 64;
  localparam int LANE_DEPTH      = 4 * 2048 + 4 * 4096;
  localparam int MAX_CANDIDATES  = 256;
  localparam int GROUPS          = 64;
  localparam int PASS_LIMIT      = 21000;
  localparam int WATCHDOG        = 700000;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_CMD          = 8'h01;
  localparam logic [7:0] OP_WAIT         = 8'h02;
  localparam logic [7:0] OP_SYNC         = 8'h03;
  localparam logic [7:0] OP_EXPECT       = 8'h04;
  localparam logic [7:0] OP_READY        = 8'h05;
  localparam logic [7:0] OP_RESET        = 8'h06;
  localparam logic [7:0] OP_RX_STOP      = 8'h07;
  localparam logic [7:0] OP_RX_START     = 8'h08;
  localparam logic [7:0] OP_WAIT_LANE    = 8'h09;
  localparam logic [7:0] OP_FRAMES       = 8'h0A;
  localparam logic [7:0] OP_LANE         = 8'h0B;
  localparam logic [7:0] OP_GO           = 8'h0C;
  localparam logic [7:0] OP_POLL         = 8'h0D;
  localparam logic [7:0] OP_WAIT_PENDING = 8'h0E;
  localparam logic [7:0] OP_FLOOD        = 8'h0F;
  localparam logic [7:0] OP_STREAM       = 8'h10;
  localparam logic [7:0] OP_SCAN         = 8'h11;
  localparam logic [7:0] OP_FILL         = 8'h12;
  localparam logic [7:0] OP_WAIT_LAST    = 8'h13;
  localparam logic [7:0] OP_RELEASE      = 8'h20;

  localparam int READY_HIGH      = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_BURSTY    = 2;
  localparam int READY_LOW       = 3;
  localparam int READY_HOLD_DONE = 4;
  localparam int READY_ONE       = 5;
  localparam int READY_HOLD_LAST = 6;
  localparam int READY_RELEASE   = 16;

  localparam logic [31:0] STATUS_COMMAND = 32'h7000_0000;

  // --------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------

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
  logic              res_ready  = 1'b0;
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
  // Run files
  // --------------------------------------------------------------------

  string test_name = "workload";
  real   period_ns = 8.333;

  logic [63:0] script_memory    [SCRIPT_DEPTH];
  logic [63:0] status_memory    [STATUS_DEPTH];
  logic [31:0] track_memory     [SET_DEPTH * 16];
  logic [63:0] candidate_memory [CANDIDATE_DEPTH];
  logic [31:0] word_memory      [WORD_DEPTH];
  logic [24:0] lane_memory      [LANE_DEPTH];

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL run %s: %s", test_name, message);
      $error("BENCH FAIL run %s: %s", test_name, message);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------
  // Core clock and cycle count
  // --------------------------------------------------------------------

  int cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always begin
    #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------
  // Lane drivers
  // --------------------------------------------------------------------

  // Each lane keeps its sample count running while its clock is stopped,
  // so the strobes of every lane stay aligned after a restart.
  int  lane_base    = 0;
  int  lane_length  = 2048;
  int  lane_index   [4];
  int  lane_offset  [4];
  real lane_phase   [4];
  bit  lane_stopped [4];
  bit  lane_frames  [4];
  bit  lanes_go     = 1'b0;

  // The data change early in the input window for three samples of five
  // and after the falling clock edge for the other two. A lane flop that
  // took its sample on the falling edge would then see a sample twice and
  // skip the next.
  function automatic bit late_sample(input int lane, input int index);
    return (index + lane) % 5 >= 3;
  endfunction

  task automatic next_sample(input int lane);
    logic [24:0] entry;
    lane_index[lane] = (lane_index[lane] + 1) % lane_length;
    entry = lane_memory[lane_base + lane * lane_length + lane_index[lane]];
    lane_data[lane] = entry[23:0];
    lane_frame[lane] = entry[24] & lane_frames[lane];
  endtask

  // In scan mode the lane pins are sampled on core_clk, so the lanes then
  // send one sample a core cycle and their own clocks stay low.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      wait (lanes_go);
      lane_index[lane] = (lane_offset[lane] + lane_length - 1) % lane_length;
      if (scan_mode) begin
        forever begin
          @(posedge core_clk);
          if (late_sample(lane, lane_index[lane] + 1)) begin
            #(period_ns / 2.0 + 1.5);
          end else begin
            #2.0;
          end
          next_sample(lane);
        end
      end
      #(lane_phase[lane]);
      forever begin
        if (!lane_stopped[lane]) begin
          rx_clk[lane] = 1'b1;
        end
        if (late_sample(lane, lane_index[lane] + 1)) begin
          #6.25;
          rx_clk[lane] = 1'b0;
          #0.15;
          next_sample(lane);
          #6.1;
        end else begin
          #3.0;
          next_sample(lane);
          #3.25;
          rx_clk[lane] = 1'b0;
          #6.25;
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Result ready
  // --------------------------------------------------------------------

  int          ready_mode      = READY_HIGH;
  logic [31:0] ready_parameter = '0;
  logic [31:0] random_state    = 32'h2545_F491;
  int          burst_left      = 0;
  bit          burst_low       = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit done_word(input logic [31:0] word);
    return word[31:30] == 2'b11 && (word[29:24] == 6'h03 || word[29:24] == 6'h04);
  endfunction

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_RANDOM: res_ready = next_random() % 256 < ready_parameter[7:0];
      READY_BURSTY: begin
        if (burst_left == 0) begin
          burst_low = !burst_low;
          burst_left = 1 + next_random() % (burst_low ? ready_parameter[31:16] : ready_parameter[15:0]);
        end
        burst_left--;
        res_ready = !burst_low && next_random() % 2 == 0;
      end
      READY_HOLD_DONE: res_ready = !(res_valid && done_word(res_data));
      READY_ONE: begin
        res_ready = 1'b1;
        ready_mode = READY_LOW;
      end
      READY_HOLD_LAST: res_ready = !(res_valid === 1'b1 && ends_pass(res_data));
      READY_RELEASE: begin
        if (release_due()) begin
          res_ready = 1'b1;
          ready_mode = READY_HOLD_DONE;
        end else begin
          res_ready = !(res_valid && done_word(res_data));
        end
      end
      default: res_ready = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------
  // Expectations
  // --------------------------------------------------------------------

  int status_index   = 0;
  int status_total   = 0;
  int set_index      = -1;
  bit set_open       = 1'b0;
  bit set_abandoned  = 1'b0;
  int received       [16];
  logic [MAX_CANDIDATES-1:0] alive [GROUPS];

  bit          poll_active = 1'b0;
  bit          poll_answered = 1'b0;
  logic [31:0] poll_answer;
  int          flood_left = 0;
  logic [31:0] flood_template;

  bit          fill_active = 1'b0;
  bit          fill_holding = 1'b0;
  bit          fill_event_taken;
  int          fill_at;
  int          fill_accepted;
  int          fill_taken;
  logic [31:0] fill_template;

  int arm_accepted   = 0;
  bit timing_pass    = 1'b0;
  bit timing_armed   = 1'b0;
  int pass_started   = 0;

  function automatic logic [31:0] track_entry(input int track);
    return track_memory[set_index * 16 + track];
  endfunction

  function automatic int candidate_length(input int index);
    logic [63:0] candidate = candidate_memory[index];
    return int'(candidate[43:32]) + int'(candidate[11:0]);
  endfunction

  function automatic logic [31:0] candidate_word(input int index, input int position);
    logic [63:0] candidate = candidate_memory[index];
    if (position < int'(candidate[43:32])) begin
      return word_memory[int'(candidate[63:44]) + position];
    end
    return word_memory[int'(candidate[31:12]) + position - int'(candidate[43:32])];
  endfunction

  function automatic bit track_ends(input int track, input int words);
    logic [31:0] entry = track_entry(track);
    for (int choice = 0; choice < int'(entry[25:16]); choice++) begin
      if (alive[entry[31:26]][choice] && candidate_length(int'(entry[15:0]) + choice) == words) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the result word that completes every track of the open pass
  function automatic bit ends_pass(input logic [31:0] word);
    if (!set_open || word[31:30] == 2'b11) begin
      return 1'b0;
    end
    for (int track = 0; track < 16; track++) begin
      if (!track_ends(track, received[track] + (track == int'(word[29:26]) ? 1 : 0))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void open_set(input int index);
    set_index = index;
    set_open = 1'b1;
    set_abandoned = 1'b0;
    for (int track = 0; track < 16; track++) begin
      received[track] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      alive[group] = '1;
    end
  endfunction

  function automatic void close_set(input string event_name);
    logic [MAX_CANDIDATES-1:0] complete [GROUPS];
    if (!set_open) begin
      return;
    end
    for (int group = 0; group < GROUPS; group++) begin
      complete[group] = alive[group];
    end
    for (int track = 0; track < 16; track++) begin
      logic [31:0] entry = track_entry(track);
      logic [MAX_CANDIDATES-1:0] finished = '0;
      for (int choice = 0; choice < int'(entry[25:16]); choice++) begin
        if (candidate_length(int'(entry[15:0]) + choice) == received[track]) begin
          finished[choice] = 1'b1;
        end
      end
      complete[entry[31:26]] &= finished;
    end
    for (int track = 0; track < 16; track++) begin
      logic [31:0] entry = track_entry(track);
      if (complete[entry[31:26]] == '0) begin
        fail($sformatf("pass %0d track %0d has %0d result words at %s, expected %0d",
                       set_index, track, received[track], event_name, candidate_length(int'(entry[15:0]))));
      end else if (entry[25:16] > 1) begin
        for (int choice = 0; choice < int'(entry[25:16]); choice++) begin
          if (complete[entry[31:26]][choice]) begin
            $display("NOTE pass %0d track %0d matched candidate %0d of %0d", set_index, track, choice,
                     int'(entry[25:16]));
            break;
          end
        end
      end
    end
    set_open = 1'b0;
  endfunction

  function automatic void take_track_word(input logic [31:0] word);
    int          track = int'(word[29:26]);
    logic [31:0] entry;
    int          group;
    int          position;
    bit          hit = 1'b0;
    bit          shown = 1'b0;
    logic [31:0] wanted = '0;
    if (!set_open) begin
      fail($sformatf("track %0d word %08x arrived with no pass open%s", track, word,
                     set_abandoned ? " (after reset)" : ""));
      return;
    end
    entry = track_entry(track);
    group = int'(entry[31:26]);
    position = received[track];
    for (int choice = 0; choice < int'(entry[25:16]); choice++) begin
      if (alive[group][choice]) begin
        int index = int'(entry[15:0]) + choice;
        if (position < candidate_length(index)) begin
          if (!shown) begin
            wanted = candidate_word(index, position);
            shown = 1'b1;
          end
          if (candidate_word(index, position) == word) begin
            hit = 1'b1;
          end else begin
            alive[group][choice] = 1'b0;
          end
        end else begin
          alive[group][choice] = 1'b0;
        end
      end
    end
    if (!hit) begin
      if (shown) begin
        fail($sformatf("pass %0d track %0d word %0d expected %08x got %08x", set_index, track, position, wanted, word));
      end else begin
        fail($sformatf("pass %0d track %0d word %0d expected none got %08x", set_index, track, position, word));
      end
    end
    received[track]++;
  endfunction

  function automatic bit event_word(input logic [31:0] word);
    return word[31:30] == 2'b11 && (word[29:24] == 6'h02 || word[29:24] == 6'h03 || word[29:24] == 6'h04);
  endfunction

  function automatic bit status_match(input logic [31:0] word, input int index);
    logic [63:0] expected = status_memory[index];
    return ((word ^ expected[31:0]) & ~expected[63:32]) == '0;
  endfunction

  function automatic void status_seen(input logic [31:0] word);
    if (word[29:24] == 6'h02) begin
      $display("NOTE CAPTURE_END %08x %0d cycles after ARM", word, cycle - arm_accepted);
    end
    if (word[29:24] == 6'h03 || word[29:24] == 6'h04) begin
      close_set(word[29:24] == 6'h03 ? "PASS_DONE" : "ABORT_DONE");
    end
    if (word[29:24] == 6'h03 && timing_pass) begin
      timing_pass = 1'b0;
      $display("FIGURE pass_cycles %0d", cycle - pass_started);
      if (cycle - pass_started > PASS_LIMIT) begin
        fail($sformatf("pass took %0d cycles, over %0d", cycle - pass_started, PASS_LIMIT));
      end
    end
  endfunction

  // The answers of a fill arrive in order. An event that waited behind
  // them may pass the answer of the last command, which was still offered
  // when the link restarted.
  function automatic void take_fill(input logic [31:0] word);
    if (word == fill_template) begin
      fill_taken++;
      if (fill_taken == fill_accepted + 1) begin
        fill_active = 1'b0;
        status_index = fill_at + (fill_event_taken ? 2 : 1);
      end
    end else if (!fill_event_taken && fill_taken >= fill_accepted && fill_at + 1 < status_total
                 && event_word(status_memory[fill_at + 1][31:0]) && status_match(word, fill_at + 1)) begin
      fill_event_taken = 1'b1;
      $display("NOTE %08x passed the answer of the last command of the fill", word);
      status_seen(word);
    end else begin
      fail($sformatf("status word %0d (answer %0d of the fill) expected %08x got %08x", fill_at, fill_taken,
                     fill_template, word));
    end
  endfunction

  function automatic void take_status(input logic [31:0] word);
    logic [63:0] expected;
    if (fill_active && status_index == fill_at) begin
      take_fill(word);
      return;
    end
    if (poll_active) begin
      poll_answer = word;
      poll_answered = 1'b1;
      return;
    end
    if (flood_left > 0) begin
      if (word != flood_template) begin
        fail($sformatf("queued status word expected %08x got %08x", flood_template, word));
      end
      flood_left--;
      return;
    end
    if (status_index >= status_total) begin
      fail($sformatf("status word %0d expected none got %08x", status_index, word));
      return;
    end
    expected = status_memory[status_index];
    if (!status_match(word, status_index)) begin
      fail($sformatf("status word %0d expected %08x got %08x", status_index, expected[31:0], word));
    end
    status_index++;
    status_seen(word);
  endfunction

  // --------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------

  int          commands_accepted = 0;
  int          reset_first       = -1000;
  int          reset_last        = -1000;
  bit          reset_acted       = 1'b0;
  bit          checking          = 1'b0;
  bit          presented         = 1'b0;
  logic [31:0] presented_word;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
    end

    // reset window
    if (!rst_n) begin
      if (reset_last != cycle - 1) begin
        reset_first = cycle;
      end
      reset_last = cycle;
    end
    if (cycle >= reset_first + 3 && cycle <= reset_last + 15) begin
      reset_acted = 1'b1;
      if (cmd_ready !== 1'b0) begin
        fail($sformatf("cmd_ready is %b in reset, cycle %0d", cmd_ready, cycle));
      end
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b in reset, cycle %0d", res_valid, cycle));
      end
    end
    if (!checking && cmd_ready === 1'b1 && cycle > reset_last + 1) begin
      checking = 1'b1;
    end

    // no unknown outputs after the first reset, res_data while valid
    if (checking && ($isunknown({cmd_ready, res_valid, scan_out}) || res_valid === 1'b1 && $isunknown(res_data))) begin
      fail($sformatf("unknown output at cycle %0d: cmd_ready %b res_valid %b res_data %h scan_out %h",
                     cycle, cmd_ready, res_valid, res_data, scan_out));
    end

    // command link
    if (cmd_valid && cmd_ready === 1'b1) begin
      commands_accepted++;
      if (cmd_data[31:28] == 4'h3) begin
        arm_accepted = cycle;
      end
      if (timing_armed) begin
        timing_armed = 1'b0;
        timing_pass = 1'b1;
        pass_started = cycle;
      end
    end

    // result link once the first reset has acted, a presented word stays
    // until taken
    if (presented && cycle > reset_last + 3) begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("res_valid withdrawn before word %08x was accepted", presented_word));
      end else if (res_data !== presented_word) begin
        fail($sformatf("res_data changed from %08x to %08x before it was accepted", presented_word, res_data));
      end
    end
    presented = reset_acted && res_valid === 1'b1 && !res_ready;
    presented_word = res_data;
    if (reset_acted && res_valid === 1'b1 && res_ready) begin
      if (res_data[31:30] == 2'b11) begin
        take_status(res_data);
      end else begin
        take_track_word(res_data);
      end
    end
  end

  // --------------------------------------------------------------------
  // Assertion window
  // --------------------------------------------------------------------

  // The design's crossing assertions judge FIFO pointers that keep their
  // power-up values until the core reset and every lane's reset handshake
  // have acted. The handshakes start as the links leave reset, and a
  // running lane ends its own within 64 cycles or STATUS reports its clock
  // as stopped, so the assertions stay off until 64 cycles after cmd_ready
  // first rises.
  localparam int HANDSHAKE_CYCLES = 64;

  // A lane clock that starts after this point finds the assertions on.
  // Each lane FIFO check waits for the first clear of the pointers it
  // reads, so a lane side that writes from power-up values before its
  // reset request arrives is not judged.
  initial begin
    $assertoff;
    wait (checking);
    repeat (HANDSHAKE_CYCLES) @(posedge core_clk);
    $asserton;
    $display("NOTE assertions on at cycle %0d", cycle);
  end

  // --------------------------------------------------------------------
  // Release of a held PASS_DONE or ABORT_DONE
  // --------------------------------------------------------------------

  // The held word is accepted in the cycle after the next command, so
  // that command is decoded in the cycle of the word's handshake.
  int release_mark = 0;

  function automatic bit release_due();
    if (commands_accepted == release_mark) begin
      return 1'b0;
    end
    if (!(res_valid === 1'b1 && done_word(res_data))) begin
      fail($sformatf("no PASS_DONE or ABORT_DONE held when command %0d was accepted", commands_accepted));
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------

  task automatic next_cycle(input int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  // While cmd_valid is low, cmd_data carries words of every opcode, so
  // that logic which decodes a word without its valid shows.
  logic [31:0] idle_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] idle_word();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  always @(negedge core_clk) begin
    if (!cmd_valid) begin
      cmd_data = idle_word();
    end
  end

  task automatic wait_until_accepted(input int accepted_before, input int limit, input string what);
    int waited = 0;
    while (commands_accepted == accepted_before) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not accepted after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_fill();
    for (int waited = 0; fill_holding; waited++) begin
      next_cycle();
      if (waited > 20000) begin
        fail("last command of a fill not accepted");
        return;
      end
    end
  endtask

  task automatic send_command(input logic [31:0] word, input bit timed, input bit at_once = 1'b0);
    int accepted_before;
    wait_fill();
    accepted_before = commands_accepted;
    cmd_valid = 1'b1;
    cmd_data = word;
    timing_armed = timed;
    next_cycle();
    if (at_once && commands_accepted == accepted_before) begin
      fail($sformatf("command %08x not accepted in the cycle after the one before it", word));
    end
    wait_until_accepted(accepted_before, 20000, $sformatf("command %08x", word));
    cmd_valid = 1'b0;
    cmd_data = idle_word();
  endtask

  task automatic wait_status(input int count, input int limit);
    int waited = 0;
    while (status_index < count) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("status word %0d (%08x) not seen after %0d cycles", status_index,
                       status_memory[status_index][31:0], limit));
        return;
      end
    end
  endtask

  // With in_first set, the word is offered for one cycle in cycle F, the
  // cycle that begins with the first low sample of rst_n. cmd_ready is
  // still high then, so the word is accepted, and the block must drop it.
  task automatic core_reset(input int cycles, input bit hold, input logic [31:0] word, input bit in_first);
    int accepted_before;
    wait_fill();
    rst_n = 1'b0;
    if (in_first) begin
      next_cycle();
      accepted_before = commands_accepted;
      cmd_valid = 1'b1;
      cmd_data = word;
      rst_n = cycles > 1 ? 1'b0 : 1'b1;
      next_cycle();
      if (commands_accepted == accepted_before) begin
        fail($sformatf("command %08x offered in the first reset cycle not accepted", word));
      end
      cmd_valid = 1'b0;
      cmd_data = idle_word();
      next_cycle(cycles - 2);
    end else begin
      next_cycle(cycles);
    end
    rst_n = 1'b1;
    if (cycles < 3) begin
      next_cycle(3 - cycles);
    end
    if (set_open) begin
      set_open = 1'b0;
      set_abandoned = 1'b1;
    end
    timing_pass = 1'b0;
    accepted_before = commands_accepted;
    if (hold) begin
      cmd_valid = 1'b1;
      cmd_data = word;
      wait_until_accepted(accepted_before, 200, "command held across reset");
      cmd_valid = 1'b0;
      cmd_data = idle_word();
    end else begin
      for (int waited = 0; cmd_ready !== 1'b1; waited++) begin
        next_cycle();
        if (waited > 200) begin
          fail("cmd_ready did not rise after reset");
        end
      end
    end
  endtask

  // The first answer must show the lanes of first_in_reset in reset. A
  // lane whose handshake has ended never returns to reset during a poll,
  // and only a lane in reset can be reported as stopped.
  task automatic poll_lanes(input logic [31:0] template, input logic [3:0] first_in_reset);
    logic [3:0] in_reset = 4'hF;
    for (int attempt = 0; attempt < 100; attempt++) begin
      poll_active = 1'b1;
      poll_answered = 1'b0;
      send_command(STATUS_COMMAND, 1'b0);
      for (int waited = 0; !poll_answered; waited++) begin
        next_cycle();
        if (waited > 2000) begin
          fail("no answer to STATUS while polling the lanes");
          return;
        end
      end
      poll_active = 1'b0;
      if ((poll_answer & 32'hFFFF_FF00) != (template & 32'hFFFF_FF00)) begin
        fail($sformatf("STATUS while polling expected %08x got %08x", template, poll_answer));
      end
      if (attempt == 0 && (poll_answer[3:0] & first_in_reset) != first_in_reset) begin
        fail($sformatf("first STATUS of a poll %08x shows lanes %b out of reset", poll_answer,
                       first_in_reset & ~poll_answer[3:0]));
      end
      if ((poll_answer[3:0] & ~in_reset) != 4'h0) begin
        fail($sformatf("STATUS %08x shows lanes %b back in reset during a poll", poll_answer,
                       poll_answer[3:0] & ~in_reset));
      end
      if ((poll_answer[7:4] & ~poll_answer[3:0]) != 4'h0) begin
        fail($sformatf("STATUS %08x reports lanes stopped that are out of reset", poll_answer));
      end
      in_reset = poll_answer[3:0];
      if (poll_answer[7:0] == 8'h00) begin
        return;
      end
      next_cycle(8);
    end
    fail($sformatf("lanes still in reset after 100 polls, STATUS %08x", poll_answer));
  endtask

  task automatic flood_status(input logic [31:0] template);
    int count = 0;
    int stalled = 0;
    int accepted_before;
    wait_fill();
    cmd_valid = 1'b1;
    cmd_data = STATUS_COMMAND;
    while (stalled < 32) begin
      accepted_before = commands_accepted;
      next_cycle();
      if (commands_accepted != accepted_before) begin
        count++;
        stalled = 0;
      end else begin
        stalled++;
      end
    end
    if (count < 3 || count > 8) begin
      fail($sformatf("%0d STATUS commands accepted with the result link stopped, expected 3 to 8", count));
    end
    flood_template = template;
    flood_left = count + 1;
    ready_mode = READY_HIGH;
    wait_until_accepted(commands_accepted, 2000, "STATUS after the result link restarted");
    cmd_valid = 1'b0;
    cmd_data = idle_word();
    for (int waited = 0; flood_left > 0; waited++) begin
      next_cycle();
      if (waited > 2000) begin
        fail($sformatf("%0d queued STATUS words missing", flood_left));
        return;
      end
    end
  endtask

  // The word is offered until cmd_ready has been low for 32 cycles. The
  // last one stays offered, because a sender never withdraws valid, and
  // is dropped in the cycle after its acceptance while the script goes on.
  task automatic fill_queue(input logic [31:0] word, input int at);
    int count = 0;
    int stalled = 0;
    int accepted_before;
    wait_fill();
    fill_template = status_memory[at][31:0];
    fill_at = at;
    fill_taken = 0;
    fill_event_taken = 1'b0;
    fill_accepted = 1 << 30;
    fill_active = 1'b1;
    fill_holding = 1'b1;
    cmd_valid = 1'b1;
    cmd_data = word;
    while (stalled < 32) begin
      accepted_before = commands_accepted;
      next_cycle();
      if (commands_accepted != accepted_before) begin
        count++;
        stalled = 0;
      end else begin
        stalled++;
      end
    end
    if (count < 1 || count > 8) begin
      fail($sformatf("%0d commands %08x accepted before cmd_ready fell, expected 1 to 8", count, word));
    end
    fill_accepted = count;
    $display("NOTE fill of %08x: %0d accepted before cmd_ready fell", word, count);
    fork
      begin
        int accepted_then = commands_accepted;
        while (commands_accepted == accepted_then) begin
          next_cycle();
        end
        cmd_valid = 1'b0;
        cmd_data = idle_word();
        fill_holding = 1'b0;
      end
    join_none
  endtask

  task automatic wait_last();
    for (int waited = 0; !(res_valid === 1'b1 && ends_pass(res_data)); waited++) begin
      next_cycle();
      if (waited > 40000) begin
        fail("last result word of the pass never presented");
        return;
      end
    end
  endtask

  task automatic wait_lane(input int lane, input int modulus, input int index);
    int period = modulus == 0 ? lane_length : modulus;
    int waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("lane %0d never reached sample %0d", lane, index));
        return;
      end
    end while (lane_index[lane] % period != index);
  endtask

  task automatic wait_pending(input int code);
    for (int waited = 0; !(res_valid === 1'b1 && res_data[31:30] == 2'b11 && int'(res_data[29:24]) == code);
         waited++) begin
      next_cycle();
      if (waited > 40000) begin
        fail($sformatf("status code %0d never presented", code));
        return;
      end
    end
  endtask

  task automatic finish_run(input int total);
    wait_status(total, 100000);
    next_cycle(300);
    if (set_open) begin
      close_set("the end of the run");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_script();
    for (int line = 0; line < SCRIPT_DEPTH && !failed; line++) begin
      logic [63:0] operation = script_memory[line];
      logic [7:0]  code      = operation[63:56];
      logic [7:0]  selector  = operation[55:48];
      logic [15:0] extent    = operation[47:32];
      logic [31:0] value     = operation[31:0];
      case (code)
        OP_END: begin
          finish_run(int'(value));
          return;
        end
        OP_CMD: send_command(value, selector[0], selector[1]);
        OP_WAIT: next_cycle(int'(value));
        OP_SYNC: wait_status(int'(value), 1000 * int'(extent));
        OP_EXPECT: begin
          if (set_open) begin
            close_set("the next START");
          end
          open_set(int'(value));
        end
        OP_READY: begin
          ready_mode = int'(selector);
          ready_parameter = value;
        end
        OP_RESET: core_reset(int'(extent), selector[0], value, selector[1]);
        OP_RX_STOP: lane_stopped[selector[1:0]] = 1'b1;
        OP_RX_START: lane_stopped[selector[1:0]] = 1'b0;
        OP_WAIT_LANE: wait_lane(int'(selector[1:0]), int'(extent), int'(value));
        OP_FRAMES: lane_frames[selector[1:0]] = value[0];
        OP_LANE: begin
          lane_phase[selector[1:0]] = real'(extent) / 1000.0;
          lane_offset[selector[1:0]] = int'(value);
        end
        OP_GO: lanes_go = 1'b1;
        OP_POLL: poll_lanes(value, selector[3:0]);
        OP_WAIT_PENDING: wait_pending(int'(selector));
        OP_FLOOD: flood_status(value);
        OP_FILL: fill_queue(value, int'(extent));
        OP_WAIT_LAST: wait_last();
        OP_RELEASE: begin
          release_mark = commands_accepted;
          ready_mode = READY_RELEASE;
        end
        OP_SCAN: scan_mode = selector[0];
        OP_STREAM: begin
          lane_base = selector[0] ? 4 * 2048 : 0;
          lane_length = selector[0] ? 4096 : 2048;
        end
        default: fail($sformatf("unknown script step %016x at line %0d", operation, line));
      endcase
    end
    fail("script ended without END");
  endtask

  initial begin
    string folder;
    for (int lane = 0; lane < 4; lane++) begin
      lane_frames[lane] = 1'b1;
      lane_stopped[lane] = 1'b0;
    end
    #0;
    folder = {"tests/cases/", test_name};
    $readmemh("tests/cases/lanes.hex", lane_memory);
    $readmemh({folder, "/script.hex"}, script_memory);
    $readmemh({folder, "/status.hex"}, status_memory);
    $readmemh({folder, "/tracks.hex"}, track_memory);
    $readmemh({folder, "/candidates.hex"}, candidate_memory);
    $readmemh({folder, "/words.hex"}, word_memory);
    for (int line = 0; line < SCRIPT_DEPTH; line++) begin
      if (script_memory[line][63:56] == OP_END) begin
        status_total = int'(script_memory[line][31:0]);
        break;
      end
    end
    @(negedge core_clk);
    run_script();
  end

endmodule
