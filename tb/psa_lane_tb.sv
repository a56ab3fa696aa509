// Unit testbench of one lane against a behavioral reference
`timescale 1ns / 1ps
// Stimulus is driven with nonblocking assignments 1 ns after each clock edge, as a registered sequencer would.
/* verilator lint_off INITIALDLY */

module psa_lane_tb;

  localparam int RESULT_LATENCY = 6;
  localparam int ROUND_WORDS = 60;
  localparam int RANDOM_ROUNDS = 3000;

  typedef struct {
    bit        candidate;
    bit        enable;
    bit [31:0] sum;
    bit [5:0]  count;
  } result_t;

  typedef bit [31:0] word_list_t [];

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_live;
  logic [31:0] trace_word;
  logic [31:0] bank_dout;
  logic        point_enable;
  logic [31:0] event_best;
  logic        stop;
  logic        stop_parity;
  logic        result_valid;
  logic        result_candidate;
  logic [31:0] result_sum;
  logic [5:0]  result_count;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  psa_lane dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_live       (word_live),
    .trace_word      (trace_word),
    .bank_dout       (bank_dout),
    .point_enable    (point_enable),
    .event_best      (event_best),
    .stop            (stop),
    .stop_parity     (stop_parity),
    .result_valid    (result_valid),
    .result_candidate(result_candidate),
    .result_sum      (result_sum),
    .result_count    (result_count)
  );

  // reference
  // The sum is kept in 64 bits so that saturation can be seen, and the count wraps at 6 bits like the lane's.
  int stop_word;
  bit saturated;

  function automatic result_t reference(input word_list_t trace, input word_list_t basis, input bit [31:0] best,
                                        input bit enable);
    result_t result;
    longint unsigned total;
    int words;
    total = 0;
    words = trace.size();
    stop_word = -1;
    saturated = 1'b0;
    for (int w = 0; w < words; w++) begin
      for (int h = 0; h < 2; h++) begin
        longint z;
        longint b;
        longint r;
        z = longint'(signed'(trace[w][16*h +: 16]));
        b = longint'(signed'(basis[w][16*h +: 14]));
        r = z - b;
        total += longint'(unsigned'(r * r)) / 64;
      end
      if (total > 64'hFFFF_FFFF) begin
        total = 64'hFFFF_FFFF;
        saturated = 1'b1;
      end
      if (total >= longint'(best)) begin
        stop_word = w;
        break;
      end
    end
    result.enable = enable;
    result.sum = total[31:0];
    result.candidate = enable && stop_word < 0;
    if (!enable)
      result.count = 6'd0;
    else if (stop_word >= 0)
      result.count = 6'(stop_word + 1);
    else
      result.count = 6'(words);
    return result;
  endfunction

  // sums after each word, for choosing a best that stops at a given word
  function automatic word_list_t prefix_sums(input word_list_t trace, input word_list_t basis);
    word_list_t sums;
    longint unsigned total;
    sums = new[trace.size()];
    total = 0;
    for (int w = 0; w < trace.size(); w++) begin
      for (int h = 0; h < 2; h++) begin
        longint r;
        r = longint'(signed'(trace[w][16*h +: 16])) - longint'(signed'(basis[w][16*h +: 14]));
        total += longint'(unsigned'(r * r)) / 64;
      end
      sums[w] = total > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : total[31:0];
    end
    return sums;
  endfunction

  // scoreboard
  // Errors are counted as well as reported, because some simulators go on after $error.
  int errors;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  result_t     expected [$];
  int unsigned due [$];
  int unsigned cycle;
  bit          have_result;
  result_t     last_result;
  int          results_checked;
  int          stop_seen [64];
  int          saturated_rounds = 0;
  int          disabled_rounds = 0;
  int          candidate_rounds = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      expected.delete();
      due.delete();
      have_result <= 1'b0;
    end else begin
      if ($isunknown({result_valid, result_candidate}))
        fail($sformatf("cycle %0d: result_valid or result_candidate unknown", cycle));
      if (word_valid && word_last)
        due.push_back(cycle + RESULT_LATENCY);
      if (result_valid) begin
        result_t want;
        if (due.size() == 0 || expected.size() == 0)
          fail($sformatf("cycle %0d: result with no round pending", cycle));
        else if (due[0] != cycle)
          fail($sformatf("cycle %0d: result due at cycle %0d", cycle, due[0]));
        else begin
          want = expected.pop_front();
          void'(due.pop_front());
          if (result_candidate !== want.candidate || result_count !== want.count)
            fail($sformatf("cycle %0d: candidate %0b count %0d, expected %0b %0d", cycle, result_candidate,
                           result_count, want.candidate, want.count));
          if (want.enable && result_sum !== want.sum)
            fail($sformatf("cycle %0d: sum %0d, expected %0d", cycle, result_sum, want.sum));
          last_result.candidate <= result_candidate;
          last_result.sum <= result_sum;
          last_result.count <= result_count;
          have_result <= 1'b1;
          results_checked <= results_checked + 1;
        end
      end else if (have_result) begin
        if (result_candidate !== last_result.candidate || result_sum !== last_result.sum ||
            result_count !== last_result.count)
          fail($sformatf("cycle %0d: result changed without result_valid", cycle));
      end
    end
  end

  // read stage
  // The bench stands in for the top's read stage, which decides a word's live bit one edge before the lane
  // takes it, from the lane's stop and parity as registered at the edge before that. A word is live from its
  // round's first word until a stop of the same round arrives, and the stage is reset with the lane. The
  // histories are taken at the falling edge, so that when the bench drives, entry n holds what the rising
  // edge n edges back saw.
  bit stop_history [3];
  bit parity_history [3];
  bit read_live = 1'b1;
  bit read_parity = 1'b0;

  always @(negedge clk) begin
    for (int n = 2; n > 0; n--) begin
      stop_history[n] = stop_history[n - 1];
      parity_history[n] = parity_history[n - 1];
    end
    stop_history[0] = rst ? 1'b0 : stop;
    parity_history[0] = rst ? 1'b0 : stop_parity;
  end

  // Called once for every cycle that the bench drives, after its clock edge.
  function automatic bit read_stage(input bit valid, input bit first);
    bit next;
    next = (valid && first) || (read_live && !(stop_history[2] && parity_history[2] == read_parity));
    read_live = next;
    if (valid && first)
      read_parity = ~read_parity;
    return valid && next;
  endfunction

  function automatic void reset_read_stage();
    read_live = 1'b1;
    read_parity = 1'b0;
  endfunction

  // front-end clock gates
  // Each stage's gated clock must pulse at exactly the edges where a live word enters it, so that a word that
  // the read stage dropped loads nothing.
  localparam int STAGES = 4;
  localparam string STAGE_NAMES [STAGES] = '{"capture", "residual", "partial", "square"};
  bit live_pipe [STAGES - 1];
  int gate_pulses [STAGES];
  int gate_expected [STAGES];
  int gate_errors [STAGES];
  // Counting starts after the first reset, since the live flops are unknown before it.
  bit gates_counted = 1'b0;

  always @(posedge dut.u_capture_gate.gclk) gate_pulses[0] += int'(gates_counted);
  always @(posedge dut.u_residual_gate.gclk) gate_pulses[1] += int'(gates_counted);
  always @(posedge dut.u_partial_gate.gclk) gate_pulses[2] += int'(gates_counted);
  always @(posedge dut.u_square_gate.gclk) gate_pulses[3] += int'(gates_counted);

  // At each falling edge the pulses of the rising edge before it are checked, and then the pulses that the
  // next rising edge must give are added. live_pipe[n] stands for the live bit that enables stage n + 1.
  always @(negedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      if (gate_pulses[stage] != gate_expected[stage] && gate_errors[stage] == 0) begin
        gate_errors[stage]++;
        fail($sformatf("cycle %0d: %s gate pulsed %0d times for %0d live words", cycle, STAGE_NAMES[stage],
                       gate_pulses[stage], gate_expected[stage]));
      end
    end
    if (gates_counted) begin
      gate_expected[0] += int'(word_live === 1'b1);
      for (int stage = 1; stage < STAGES; stage++)
        gate_expected[stage] += int'(live_pipe[stage - 1]);
    end
    for (int stage = STAGES - 2; stage > 0; stage--)
      live_pipe[stage] = !rst && live_pipe[stage - 1];
    live_pipe[0] = !rst && word_live === 1'b1;
  end

  // stimulus
  // Every simulator takes inputs that change after the edge at the next one.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    word_valid <= 1'b0;
    word_live <= read_stage(1'b0, 1'b0);
    word_first <= 1'($urandom);
    word_last <= 1'($urandom);
    trace_word <= $urandom;
    bank_dout <= $urandom;
    point_enable <= 1'($urandom);
    event_best <= $urandom;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_edge();
      rst <= 1'b0;
      idle_inputs();
    end
  endtask

  // Drives one round, with a bubble before a word at the given rate in percent. Without bubbles, the read
  // stage must drop exactly the words from the eighth after the stop on, and a disabled point stops at word 0.
  int live_rounds = 0;
  int late_stop_followed [56:59];
  int last_word_cycle = -2;
  int last_stop = -1;

  task automatic drive_round(input word_list_t trace, input word_list_t basis, input bit [31:0] best,
                             input bit enable, input int bubble_percent);
    result_t result;
    int words;
    int live_words;
    int round_stop;
    bit live;
    words = trace.size();
    result = reference(trace, basis, best, enable);
    round_stop = !enable ? 0 : (result.candidate ? -1 : stop_word);
    if (!enable)
      disabled_rounds++;
    else if (result.candidate)
      candidate_rounds++;
    else if (words == ROUND_WORDS)
      stop_seen[stop_word]++;
    if (enable && saturated)
      saturated_rounds++;
    live_words = 0;
    for (int w = 0; w < words; w++) begin
      while ($urandom_range(99) < bubble_percent) begin
        next_edge();
        rst <= 1'b0;
        idle_inputs();
      end
      next_edge();
      if (w == 0 && last_word_cycle + 1 == int'(cycle) && last_stop >= 56)
        late_stop_followed[last_stop]++;
      rst <= 1'b0;
      live = read_stage(1'b1, w == 0);
      live_words += int'(live);
      word_valid <= 1'b1;
      word_first <= w == 0;
      word_last <= w == words - 1;
      word_live <= live;
      trace_word <= trace[w];
      bank_dout <= basis[w];
      point_enable <= w == 0 ? enable : 1'($urandom);
      event_best <= w == 0 ? best : $urandom;
      if (w == words - 1) begin
        expected.push_back(result);
        last_word_cycle = int'(cycle);
      end
    end
    last_stop = round_stop;
    if (bubble_percent == 0) begin
      int wanted;
      wanted = round_stop < 0 ? words : (round_stop + 8 < words ? round_stop + 8 : words);
      live_rounds++;
      if (live_words != wanted)
        fail($sformatf("cycle %0d: round stopped at word %0d had %0d live words, expected %0d", cycle, round_stop,
                       live_words, wanted));
    end
  endtask

  // Random 16-bit trace samples and 14-bit basis samples with random bits [15:14], at a given spread.
  function automatic void make_words(input int words, input int spread, output word_list_t trace,
                                     output word_list_t basis);
    trace = new[words];
    basis = new[words];
    for (int w = 0; w < words; w++) begin
      for (int h = 0; h < 2; h++) begin
        int z;
        int b;
        if (spread >= 32768) begin
          z = $urandom_range(65535) - 32768;
          b = $urandom_range(16383) - 8192;
        end else begin
          b = $urandom_range(16383) - 8192;
          z = b + $urandom_range(2 * spread) - spread;
          z = z > 32767 ? 32767 : (z < -32768 ? -32768 : z);
        end
        trace[w][16*h +: 16] = 16'(z);
        basis[w][16*h +: 16] = {2'($urandom), 14'(b)};
      end
    end
  endfunction

  // A best that stops the round exactly at word target, or -1 where equal sums make that impossible.
  function automatic longint best_for_stop(input word_list_t trace, input word_list_t basis, input int target);
    word_list_t sums;
    longint low;
    sums = prefix_sums(trace, basis);
    low = target == 0 ? 0 : longint'(sums[target - 1]) + 1;
    if (low > longint'(sums[target]))
      return -1;
    return low + longint'($urandom_range(32'(longint'(sums[target]) - low)));
  endfunction

  task automatic stop_round(input int target, input int spread, input bit enable);
    word_list_t trace;
    word_list_t basis;
    longint best;
    do begin
      make_words(ROUND_WORDS, spread, trace, basis);
      best = best_for_stop(trace, basis, target);
    end while (best < 0);
    drive_round(trace, basis, 32'(best), enable, 0);
  endtask

  task automatic open_round(input int spread, input bit enable, input int bubble_percent);
    word_list_t trace;
    word_list_t basis;
    make_words(ROUND_WORDS, spread, trace, basis);
    drive_round(trace, basis, 32'hFFFF_FFFF, enable, bubble_percent);
  endtask

  task automatic random_round();
    word_list_t trace;
    word_list_t basis;
    word_list_t sums;
    bit [31:0] best;
    int spread;
    int choice;
    spread = $urandom_range(3) == 0 ? 32768 : $urandom_range(4000);
    make_words(ROUND_WORDS, spread, trace, basis);
    sums = prefix_sums(trace, basis);
    choice = $urandom_range(5);
    case (choice)
      0: best = 32'hFFFF_FFFF;
      1: best = $urandom;
      2: best = sums[ROUND_WORDS - 1] + 32'($urandom_range(2));
      3: best = sums[$urandom_range(ROUND_WORDS - 1)];
      4: best = sums[ROUND_WORDS - 1] - 32'($urandom_range(1));
      default: best = sums[$urandom_range(ROUND_WORDS - 1)] + 32'($urandom_range(8)) - 4;
    endcase
    drive_round(trace, basis, best, $urandom_range(9) != 0, $urandom_range(9) == 0 ? 5 : 0);
    if ($urandom_range(4) == 0)
      idle($urandom_range(1, 8));
  endtask

  // A legal round cannot saturate (60 words of the largest square pair come to 3,145,574,400), so these
  // rounds run 90 words of large residuals.
  task automatic saturating_round(input bit [31:0] best);
    word_list_t trace;
    word_list_t basis;
    trace = new[90];
    basis = new[90];
    for (int w = 0; w < 90; w++) begin
      trace[w] = {16'h8000 + 16'($urandom_range(200)), 16'h7FFF - 16'($urandom_range(200))};
      basis[w] = {2'($urandom), 14'h1FFF, 2'($urandom), 14'h2000};
    end
    drive_round(trace, basis, best, 1'b1, 0);
  endtask

  // Holds reset for the given cycles. The next driven cycle releases it, so a round can start in the first
  // cycle after reset.
  task automatic reset_lane(input int cycles);
    repeat (cycles) begin
      next_edge();
      rst <= 1'b1;
      idle_inputs();
      reset_read_stage();
    end
    last_stop = -1;
  endtask

  initial begin
    word_list_t trace;
    word_list_t basis;
    cycle = 0;
    errors = 0;
    have_result = 1'b0;
    results_checked = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;
    word_live = 1'b0;
    trace_word = '0;
    bank_dout = '0;
    point_enable = 1'b0;
    event_best = '0;
    repeat (3) next_edge();
    gates_counted = 1'b1;
    rst <= 1'b0;
    idle(2);

    // stops at the first and last words, each followed at once by an open round
    foreach (stop_seen[i])
      stop_seen[i] = 0;
    for (int target = 0; target < ROUND_WORDS; target++) begin
      if (target > 1 && target < 52)
        continue;
      stop_round(target, 32768, 1'b1);
      open_round(300, 1'b1, 0);
      stop_round(target, 2000, 1'b1);
      stop_round(target, 32768, 1'b1);
    end

    // A stop on one of the last four words comes back while the next round's first words are already in the
    // front-end stages. Those words are live and must load, so the next round's sum and count stay exact.
    for (int target = 56; target < ROUND_WORDS; target++) begin
      stop_round(target, 32768, 1'b1);
      stop_round(3, 32768, 1'b1);
      stop_round(target, 2000, 1'b1);
      stop_round(target, 32768, 1'b1);
      open_round(300, 1'b1, 0);
      stop_round(target, 32768, 1'b1);
      stop_round(0, 32768, 1'b0);
      stop_round(target, 32768, 1'b1);
      stop_round(1, 32768, 1'b1);
    end

    // early stop followed by a round already in the front stages
    stop_round(10, 32768, 1'b1);
    open_round(200, 1'b1, 0);
    stop_round(10, 32768, 1'b1);
    stop_round(0, 32768, 1'b1);
    stop_round(59, 32768, 1'b1);

    // disabled points between enabled ones
    open_round(200, 1'b0, 0);
    open_round(200, 1'b1, 0);
    stop_round(0, 32768, 1'b0);
    stop_round(30, 32768, 1'b1);
    open_round(200, 1'b0, 0);
    open_round(200, 1'b0, 0);
    stop_round(55, 32768, 1'b1);
    idle(3);

    // saturation
    saturating_round(32'hFFFF_FFFF);
    saturating_round(32'hFFFF_FFF0);
    open_round(200, 1'b1, 0);
    idle(10);

    // reset in mid-round, then a round from the first cycle after it
    make_words(ROUND_WORDS, 32768, trace, basis);
    for (int w = 0; w < 30; w++) begin
      next_edge();
      word_valid <= 1'b1;
      word_first <= w == 0;
      word_last <= 1'b0;
      word_live <= read_stage(1'b1, w == 0);
      trace_word <= trace[w];
      bank_dout <= basis[w];
      point_enable <= 1'b1;
      event_best <= 32'hFFFF_FFFF;
    end
    reset_lane(1);
    open_round(200, 1'b1, 0);
    stop_round(5, 32768, 1'b1);

    // reset with a result in flight
    open_round(200, 1'b1, 0);
    idle(2);
    reset_lane(2);
    stop_round(1, 32768, 1'b1);

    // random rounds
    repeat (RANDOM_ROUNDS)
      random_round();
    idle(20);

    if (expected.size() != 0 || due.size() != 0)
      fail($sformatf("%0d results never appeared", expected.size()));
    for (int target = 0; target < ROUND_WORDS; target++) begin
      if ((target <= 1 || target >= 52) && stop_seen[target] == 0)
        fail($sformatf("no round stopped at word %0d", target));
    end
    for (int target = 56; target < ROUND_WORDS; target++) begin
      if (late_stop_followed[target] < 4)
        fail($sformatf("a stop at word %0d was followed directly by a round only %0d times", target,
                       late_stop_followed[target]));
    end
    if (saturated_rounds < 2 || disabled_rounds == 0 || candidate_rounds == 0)
      fail($sformatf("coverage: %0d saturated, %0d disabled, %0d candidate rounds", saturated_rounds,
                     disabled_rounds, candidate_rounds));
    $display("rounds checked %0d, candidates %0d, disabled %0d, saturated %0d", results_checked, candidate_rounds,
             disabled_rounds, saturated_rounds);
    $display("live words checked in %0d rounds; late stops followed directly: %0d %0d %0d %0d", live_rounds,
             late_stop_followed[56], late_stop_followed[57], late_stop_followed[58], late_stop_followed[59]);
    $display("gated clock pulses: capture %0d, residual %0d, partial %0d, square %0d", gate_pulses[0],
             gate_pulses[1], gate_pulses[2], gate_pulses[3]);
    if (errors != 0)
      $fatal(1, "LANE FAIL, %0d errors", errors);
    $display("LANE PASS");
    $finish;
  end

endmodule
