`timescale 1ns / 1ps

// Runs (one per plusargs entry, from the project root):
//   +test=workload                        groups of four at G = 600, event_cycles figure
//   +test=stops +init_reset=1             lane stops at the start and end of back-to-back rounds
//   +test=config                          grid-size and matrix packets while earlier groups are searched
//   +test=biggrid                         G = 4096
//   +test=groups                          small groups, open group held, basis-bound rate
//   +test=errors +init_reset=1            packet errors
//   +test=reset_event +init_reset=1       reset in an event payload, then one-edge resets swept over
//                                         the last round of a group and its reduction and result stages
//   +test=reset_pass +reset_cycles=6      reset in a basis pass
//   +test=reset_result +reset_cycles=2    reset while results are held back
//   +test=random +seed=1 +init_reset=1    random gaps on both inputs, random res_tready
//   +test=random +seed=2 +stall=burst     long gaps and long back-pressure phases
//   +test=config +seed=3 +stall=burst     configuration changes under long stalls
// Options: +case=NAME (default: the test name), +lanes=N (default 6), +stall=none|random|burst,
// +init_reset=N (edges of the first reset, default 3).
module psa_tb;

  localparam int EVT_DEPTH = 1 << 16;
  localparam int BAS_DEPTH = 1 << 19;
  localparam int RES_DEPTH = 1 << 13;
  localparam int META_DEPTH = 256;
  localparam int DRAIN_CYCLES = 3000;
  localparam int IDLE_LIMIT = 40000;
  localparam int MAX_FAILS = 10;
  localparam int EVENT_CYCLES_LIMIT = 6000;
  // The basis input FIFO (4 entries) and its pin stage may take beats of a pass before the group opens.
  localparam int BASIS_AHEAD_LIMIT = 5;

  // clock
  real period_ns = 8.333;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic rst_n = 1'b0;
  logic [63:0] evt_tdata = '0;
  logic evt_tvalid = 1'b0;
  logic evt_tlast = 1'b0;
  logic evt_tready;
  logic [63:0] bas_tdata = '0;
  logic bas_tvalid = 1'b0;
  logic bas_tlast = 1'b0;
  logic bas_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  psa dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_tdata(evt_tdata),
    .evt_tvalid(evt_tvalid),
    .evt_tlast(evt_tlast),
    .evt_tready(evt_tready),
    .bas_tdata(bas_tdata),
    .bas_tvalid(bas_tvalid),
    .bas_tlast(bas_tlast),
    .bas_tready(bas_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case storage, second part appended after the first
  logic [64:0] evt_mem [EVT_DEPTH];
  logic [64:0] bas_mem [BAS_DEPTH];
  logic [63:0] res_mem [RES_DEPTH];
  logic [31:0] meta_file [META_DEPTH];
  int unsigned meta [3][META_DEPTH];
  int evt_base [3];
  int evt_count [3];
  int bas_base [3];
  int bas_count [3];
  int bas_repeat [3];
  int res_base [3];
  int res_count [3];
  int res_time [RES_DEPTH];
  int parts;

  // run options
  string test_name;
  string case_name;
  string stall;
  int seed;
  int lanes;
  int reset_cycles;
  int init_reset;

  // run state
  int cycle;
  int fails;
  int part;
  int evt_next;
  int bas_next;
  int bas_pass;
  int bas_total;
  int res_next;
  bit evt_pending;
  bit bas_pending;
  int evt_packet_type;
  int evt_packet_beats;
  bit bas_last_tlast;
  int idle_cycles;
  int cycle_limit;

  // stall phases
  int unsigned random_state;
  int evt_phase;
  int bas_phase;
  int res_phase;
  bit evt_phase_on;
  bit bas_phase_on;
  bit res_phase_on;

  // reset and pause bookkeeping
  int reset_kind;
  int reset_start;
  int reset_length;
  int next_part;
  int reset_first_edge;
  int reset_release_edge;
  bit reset_active;
  bit reset_done;
  bit results_held;
  int pause_beat;
  int pause_end;
  bit pause_checked;

  // reset sweep over the third part
  int sweep_window;
  int sweep_checked;
  int sweep_trial;
  int sweep_latency;
  int trial_start;
  int trial_offset;
  int last_result_cycle;

  // previous cycle, for the output stream rules
  bit prev_res_valid;
  bit prev_res_ready;
  logic [63:0] prev_res_data;

  // groups of the first part, from the packet rules
  int group_start [$];
  int group_size [$];
  int group_points [$];
  int pass_start [$];

  // basis passes against their groups' first event headers
  int headers_accepted;
  int pass_index;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string message);
    fails++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (fails >= MAX_FAILS) begin
      $display("stopping after %0d failures", fails);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", fails, test_name);
    $finish(0);

    // the simulator ends the run at the end of this time step; nothing after the verdict may print
    forever
      #(period_ns);
  endtask

  // case files
  task automatic load_part(int index, string suffix);
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < META_DEPTH; i++)
      meta_file[i] = '0;
    $readmemh({folder, "meta", suffix, ".hex"}, meta_file);
    for (int i = 0; i < META_DEPTH; i++)
      meta[index][i] = meta_file[i];

    evt_count[index] = meta[index][0];
    bas_count[index] = meta[index][1];
    res_count[index] = meta[index][2];
    bas_repeat[index] = meta[index][3];
    if (index == 0) begin
      evt_base[0] = 0;
      bas_base[0] = 0;
      res_base[0] = 0;
    end else begin
      evt_base[index] = evt_base[index - 1] + evt_count[index - 1];
      bas_base[index] = bas_base[index - 1] + bas_count[index - 1];
      res_base[index] = res_base[index - 1] + res_count[index - 1];
    end
    if (evt_base[index] + evt_count[index] > EVT_DEPTH || bas_base[index] + bas_count[index] > BAS_DEPTH ||
        res_base[index] + res_count[index] > RES_DEPTH || 12 + 4 * meta[index][11] > META_DEPTH) begin
      fail($sformatf("case %s%s is larger than the bench storage", case_name, suffix));
      finish_run();
    end
    if (meta[index][7] == 0) begin
      fail($sformatf("no case files in %s (meta%s.hex missing or empty)", folder, suffix));
      finish_run();
    end
    if (meta[index][7] != lanes)
      fail($sformatf("case %s was generated for LANES = %0d, the run expects %0d", case_name, meta[index][7], lanes));

    if (evt_count[index] > 0)
      $readmemh({folder, "evt", suffix, ".hex"}, evt_mem, evt_base[index], evt_base[index] + evt_count[index] - 1);
    if (bas_count[index] > 0)
      $readmemh({folder, "bas", suffix, ".hex"}, bas_mem, bas_base[index], bas_base[index] + bas_count[index] - 1);
    if (res_count[index] > 0)
      $readmemh({folder, "res", suffix, ".hex"}, res_mem, res_base[index], res_base[index] + res_count[index] - 1);
    $display("case %s%s: %0d event beats, %0d basis beats x %0d, %0d results",
             case_name, suffix, evt_count[index], bas_count[index], bas_repeat[index], res_count[index]);
  endtask

  // Group the first part's events by the packet rules, to find where each group's results start.
  task automatic parse_groups(int index);
    int grid;
    int position;
    int kind;
    int results;
    bit open;
    logic [64:0] beat;
    int pause_at;
    int pass_begin;
    // event without payload, short and long event, short and long matrix, grid size and group end
    // with payload, group end with no open group, unknown type
    logic [8:0] packet_errors;
    packet_errors = '0;
    pause_at = (meta[index][4] == 32'hFFFF_FFFF) ? -1 : int'(meta[index][4]);
    grid = 4 * lanes;
    position = 0;
    kind = 0;
    results = 0;
    open = 1'b0;
    for (int i = 0; i < evt_count[index]; i++) begin
      beat = evt_mem[evt_base[index] + i];
      if (i == pause_at) begin
        if (position != 0 || !open)
          fail($sformatf("the pause before event beat %0d does not hold an open group", i));
        else if (results - group_size[group_size.size() - 1] != int'(meta[index][6]))
          fail($sformatf("the groups closed before the pause have %0d results, the case expects %0d",
                         results - group_size[group_size.size() - 1], meta[index][6]));
      end
      if (position == 0) begin
        kind = int'(beat[63:60]);
        if (kind == 3 && !open)
          packet_errors[7] = 1'b1;
        if (kind >= 4)
          packet_errors[8] = 1'b1;
        if (kind == 0) begin
          if (!open) begin
            open = 1'b1;
            group_start.push_back(results);
            group_size.push_back(0);
            group_points.push_back(grid);
          end
          group_size[group_size.size() - 1] = group_size[group_size.size() - 1] + 1;
          results++;
          if (beat[16] || group_size[group_size.size() - 1] == 4)
            open = 1'b0;
        end else if (kind == 1 || kind == 3) begin
          open = 1'b0;
        end else if (kind == 2) begin
          open = 1'b0;
          grid = int'(beat[11:0]) + 1;
        end
      end
      if (beat[64]) begin
        if (kind == 0 && position == 0)
          packet_errors[0] = 1'b1;
        if (kind == 0 && position > 0 && position < 30)
          packet_errors[1] = 1'b1;
        if (kind == 0 && position > 30)
          packet_errors[2] = 1'b1;
        if (kind == 1 && position < 9)
          packet_errors[3] = 1'b1;
        if (kind == 1 && position > 9)
          packet_errors[4] = 1'b1;
        if (kind == 2 && position > 0)
          packet_errors[5] = 1'b1;
        if (kind == 3 && position > 0)
          packet_errors[6] = 1'b1;
      end
      position = beat[64] ? 0 : position + 1;
    end
    pass_begin = 0;
    for (int g = 0; g < group_points.size(); g++) begin
      pass_start.push_back(pass_begin);
      pass_begin += (group_points[g] + 4 * lanes - 1) / (4 * lanes) * 120 * lanes;
    end
    if (pass_begin != bas_count[index] * bas_repeat[index])
      fail($sformatf("part %0d has %0d basis beats, its groups need %0d", index + 1, bas_count[index] * bas_repeat[index],
                     pass_begin));
    $display("part %0d: %0d groups, %0d events, G %0d to %0d, packet errors present %b", index + 1, group_start.size(),
             results, group_points.min()[0], group_points.max()[0], packet_errors);
    if (test_name == "errors" && packet_errors != '1)
      fail($sformatf("the errors case lacks some packet errors (%b)", packet_errors));
    if (results != res_count[index])
      fail($sformatf("part %0d has %0d event headers but %0d expected results", index + 1, results, res_count[index]));
  endtask

  function automatic int max_int(int x, int y);
    return x > y ? x : y;
  endfunction

  // scoreboard
  task automatic check_result(logic [63:0] got, int edge_index);
    logic [63:0] want;
    string message;
    if (res_next >= res_count[part]) begin
      fail($sformatf("unexpected result %016h in part %0d after all %0d expected ones", got, part + 1, res_count[part]));
      return;
    end
    want = res_mem[res_base[part] + res_next];
    if (part == 0)
      res_time[res_next] = edge_index;
    if (got != want) begin
      message = $sformatf("result %0d of part %0d:", res_next, part + 1);
      if (got[63:52] != want[63:52])
        message = {message, $sformatf(" index %0d, expected %0d;", got[63:52], want[63:52])};
      if (got[51:20] != want[51:20])
        message = {message, $sformatf(" chi-square %0d, expected %0d;", got[51:20], want[51:20])};
      if (got[19:0] != want[19:0])
        message = {message, $sformatf(" count %0d, expected %0d;", got[19:0], want[19:0])};
      fail(message);
    end
    res_next++;
  endtask

  // stall patterns
  function automatic bit phase_step(inout int remaining, inout bit on, input int on_max, input int off_max);
    if (remaining == 0) begin
      on = !on;
      remaining = 1 + int'(next_random() % (on ? on_max : off_max));
    end
    remaining--;
    return on;
  endfunction

  function automatic bit evt_offer();
    if (stall == "random")
      return chance(75);
    if (stall == "burst")
      return phase_step(evt_phase, evt_phase_on, 80, 40);
    return 1'b1;
  endfunction

  function automatic bit bas_offer();
    if (stall == "random")
      return chance(80);
    if (stall == "burst")
      return phase_step(bas_phase, bas_phase_on, 400, 60);
    return 1'b1;
  endfunction

  // Back-pressure phases of up to 3,000 cycles let the best table fill at small G, so that
  // later groups must wait for the table to drain.
  function automatic bit res_accept();
    if (stall == "random")
      return chance(60);
    if (stall == "burst")
      return phase_step(res_phase, res_phase_on, 300, 3000);
    return 1'b1;
  endfunction

  // Check what the reset was meant to hit, so that a changed case cannot quietly miss it.
  task automatic check_reset_target();
    if (part == 1 || (part == 2 && sweep_trial == 0))
      return;
    if (part == 2) begin
      if (res_next < sweep_checked)
        fail($sformatf("sweep reset at offset %0d of trial %0d came before the checked group's %0d results",
                       trial_offset, sweep_trial, sweep_checked));
      if (res_next == res_count[2])
        fail($sformatf("sweep reset at offset %0d of trial %0d came after the last result, outside the window",
                       trial_offset, sweep_trial));
      return;
    end
    if (reset_kind == 1 && !(evt_packet_type == 0 && evt_packet_beats >= 1))
      fail($sformatf("reset did not land in an event packet (type %0d, %0d beats in)", evt_packet_type, evt_packet_beats));
    if (reset_kind == 2 && (bas_total == 0 || bas_last_tlast))
      fail($sformatf("reset did not land inside a basis pass (%0d beats in)", bas_total));
    if (reset_kind == 3 && res_tvalid !== 1'b1)
      fail("reset did not land while a result was held back");
    $display("reset at edge %0d: %0d event beats, %0d basis beats and %0d results accepted in part 1",
             cycle + 1, evt_next, bas_total, res_next);
  endtask

  task automatic plan_reset(int start, int length, int target);
    if (start <= cycle) begin
      fail($sformatf("reset planned for cycle %0d, which has passed", start));
      finish_run();
    end
    reset_start = start;
    reset_length = length;
    next_part = target;
  endtask

  // A trial's reset at the offset of its latency also samples the target result's transfer, which is delivered.
  task automatic end_trial();
    int expected;
    if (part != 2 || sweep_trial == 0)
      return;
    expected = (trial_offset == sweep_latency) ? res_count[2] : sweep_checked;
    if (res_next != expected)
      fail($sformatf("sweep trial %0d, reset at offset %0d: %0d results before the reset, expected %0d",
                     sweep_trial, trial_offset, res_next, expected));
  endtask

  task automatic start_part(int index);
    part = index;
    evt_next = 0;
    bas_next = 0;
    bas_pass = 0;
    bas_total = 0;
    res_next = 0;
    evt_pending = 1'b0;
    bas_pending = 1'b0;
    evt_packet_type = -1;
    evt_packet_beats = 0;
    bas_last_tlast = 1'b0;
    results_held = 1'b0;
    pause_end = -1;
    pause_checked = 1'b0;
    pause_beat = (meta[index][4] == 32'hFFFF_FFFF) ? -1 : int'(meta[index][4]);
    headers_accepted = 0;
    pass_index = 0;
  endtask

  function automatic bit part_done();
    return evt_next == evt_count[part] && bas_pass == bas_repeat[part] && res_next == res_count[part];
  endfunction

  function automatic bit run_done();
    if (part != parts - 1 || next_part >= 0)
      return 1'b0;
    if (part == 2 && sweep_trial != sweep_window + 2)
      return 1'b0;
    return part_done();
  endfunction

  // end of run checks
  task automatic final_checks();
    int first;
    int last;
    int events;
    int cycles;
    int measured;
    int expected;
    int tolerance;
    int a;
    int b;
    int figure;
    int limit;
    string sizes;

    for (int r = 0; r < int'(meta[0][11]); r++) begin
      a = int'(meta[0][12 + 4 * r]);
      b = int'(meta[0][13 + 4 * r]);
      expected = int'(meta[0][14 + 4 * r]);
      tolerance = int'(meta[0][15 + 4 * r]);
      if (stall != "none") begin
        $display("rate check %0d skipped: the run has stalls", r);
        continue;
      end
      if (a >= res_count[0] || b >= res_count[0] || a >= b) begin
        fail($sformatf("rate check %0d names results %0d and %0d", r, a, b));
        continue;
      end
      figure = 0;
      limit = 2;
      sizes = "";
      for (int g = 0; g < group_start.size(); g++) begin
        if (group_start[g] > a && group_start[g] <= b) begin
          figure += (group_points[g] + 4 * lanes - 1) / (4 * lanes) * max_int(240 * group_size[g], 120 * lanes);
          if (group_size[g] == 3)
            limit = 5;
          sizes = {sizes, $sformatf(" %0d", group_size[g])};
        end
      end
      if (figure != expected || tolerance > limit)
        fail($sformatf("rate check %0d: the case gives %0d cycles within %0d%%, the specification %0d within %0d%%",
                       r, expected, tolerance, figure, limit));
      measured = res_time[b] - res_time[a];
      $display("rate check %0d: results %0d to %0d (groups of%s) took %0d cycles, expected %0d within %0d%%",
               r, a, b, sizes, measured, expected, tolerance);
      if (100 * (measured - expected) > tolerance * expected || 100 * (expected - measured) > tolerance * expected)
        fail($sformatf("rate check %0d: %0d cycles against %0d within %0d%%", r, measured, expected, tolerance));
    end

    if (parts == 3)
      $display("sweep: %0d one-edge resets at offsets %0d to %0d, each followed by a checked group", sweep_window + 1,
               sweep_latency - sweep_window, sweep_latency);

    if (test_name == "workload") begin
      if (group_start.size() < 3) begin
        fail($sformatf("workload has %0d groups, at least three are needed", group_start.size()));
      end else begin
        first = group_start[1];
        last = group_start[group_start.size() - 1];
        events = last - first;
        cycles = res_time[last] - res_time[first];
        $display("workload: %0d cycles from result %0d to result %0d, %0d events, %0d groups at G = %0d",
                 cycles, first, last, events, group_start.size(), group_points[1]);
        $display("FIGURE event_cycles %0d", (cycles + events - 1) / events);
        if (cycles > EVENT_CYCLES_LIMIT * events)
          fail($sformatf("event_cycles %0d/%0d is over %0d", cycles, events, EVENT_CYCLES_LIMIT));
      end
    end
  endtask

  // Every input changes at the falling edge and every output is read there, so the transfer
  // at the next rising edge is known before it happens.
  initial begin
    logic [64:0] beat;
    bit sampled_low;
    bit quiet;
    bit evt_xfer;
    bit bas_xfer;
    bit res_xfer;
    bit switch_part;
    int trigger_count;
    int trigger_delay;
    int drain;

    fails = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 6;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;
    if (!$value$plusargs("init_reset=%d", init_reset))
      init_reset = 3;
    if (!$value$plusargs("stall=%s", stall))
      stall = (test_name == "random") ? "random" : "none";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 7);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, case %s, stall %s, seed %0d, period %0.3f ns, first reset %0d edges", test_name, case_name,
             stall, seed, period_ns, init_reset);

    // parts and reset sweep
    load_part(0, "");
    reset_kind = int'(meta[0][8]);
    parts = 1;
    if (reset_kind != 0) begin
      load_part(1, "2");
      parts = 2;
      if (meta[1][8] == 4) begin
        load_part(2, "3");
        parts = 3;
      end
    end
    parse_groups(0);
    trigger_count = int'(meta[0][9]);
    trigger_delay = int'(meta[0][10]);
    sweep_checked = int'(meta[1][9]);
    sweep_window = int'(meta[1][10]);
    if (parts == 3 && (sweep_checked < 1 || sweep_checked >= res_count[2] || sweep_window < 1))
      fail($sformatf("sweep of %0d cycles with %0d checked results of %0d", sweep_window, sweep_checked, res_count[2]));

    cycle_limit = 200000;
    for (int p = 0; p < parts; p++)
      cycle_limit += (p == 2 ? sweep_window + 3 : 1)
                   * (4 * (evt_count[p] + bas_count[p] * bas_repeat[p]) + int'(meta[p][5]) + 2000 * res_count[p]);
    if (stall != "none")
      cycle_limit *= 3;

    start_part(0);
    reset_start = -1;
    reset_length = 0;
    next_part = -1;
    sweep_trial = -1;
    sweep_latency = -1;
    trial_start = -1;
    trial_offset = -1;
    last_result_cycle = -1;
    reset_first_edge = -1;
    reset_release_edge = -1;
    reset_active = 1'b0;
    reset_done = 1'b0;
    idle_cycles = 0;
    drain = -1;
    prev_res_valid = 1'b0;
    prev_res_ready = 1'b0;
    prev_res_data = '0;
    evt_phase = 0;
    bas_phase = 0;
    res_phase = 0;
    evt_phase_on = 1'b0;
    bas_phase_on = 1'b0;
    res_phase_on = 1'b0;

    // first beats are offered during the reset
    rst_n = 1'b0;
    if (evt_count[0] > 0) begin
      beat = evt_mem[evt_base[0]];
      evt_tdata = beat[63:0];
      evt_tlast = beat[64];
      evt_tvalid = 1'b1;
    end
    if (bas_count[0] > 0 && bas_repeat[0] > 0) begin
      beat = bas_mem[bas_base[0]];
      bas_tdata = beat[63:0];
      bas_tlast = beat[64];
      bas_tvalid = 1'b1;
    end
    res_tready = 1'b1;
    evt_pending = evt_tvalid;
    bas_pending = bas_tvalid;

    forever begin
      @(negedge clk);
      cycle++;
      sampled_low = !rst_n;

      // reset window: every port quiet from the cycle after the first low sample to edge m + 2
      if (sampled_low) begin
        if (!reset_active) begin
          reset_active = 1'b1;
          reset_first_edge = cycle;
        end
        reset_release_edge = -1;
      end else if (reset_active) begin
        reset_active = 1'b0;
        reset_release_edge = cycle;
      end
      quiet = sampled_low || (reset_release_edge >= 0 && cycle <= reset_release_edge + 2);
      if (quiet) begin
        if (evt_tready !== 1'b0)
          fail("evt_tready is not low in reset");
        if (bas_tready !== 1'b0)
          fail("bas_tready is not low in reset");
        if (res_tvalid !== 1'b0)
          fail("res_tvalid is not low in reset");
      end else if (reset_release_edge >= 0 && cycle == reset_release_edge + 3) begin
        if (evt_tready !== 1'b1)
          fail("evt_tready did not rise in the cycle after edge m + 3");
        if (bas_tready !== 1'b1)
          fail("bas_tready did not rise in the cycle after edge m + 3");
        if (part != 2)
          $display("reset from edge %0d, rst_n first high at edge m = %0d, tready checked low to m + 2 and high after m + 3",
                   reset_first_edge, reset_release_edge);
      end

      // result stream held while not accepted
      if (prev_res_valid && !prev_res_ready && !sampled_low) begin
        if (res_tvalid !== 1'b1)
          fail("res_tvalid fell before the result was accepted");
        else if (res_tdata !== prev_res_data)
          fail($sformatf("res_tdata changed from %016h to %016h while not accepted", prev_res_data, res_tdata));
      end

      // next part after the reset, or the next trial of the sweep
      switch_part = sampled_low && next_part >= 0;
      if (switch_part) begin
        end_trial();
        if (part == 2 && sweep_trial > 0)
          $display("sweep trial %0d: reset at edge %0d, offset %0d, %0d results before it", sweep_trial,
                   reset_start + 1, trial_offset, res_next);
        start_part(next_part);
        next_part = -1;
        reset_done = 1'b1;
        if (part == 2) begin
          sweep_trial++;
          trial_start = reset_start;
          trial_offset = -1;
        end
      end

      // pause end: exactly the results of the closed groups are out
      if (pause_end >= 0 && cycle == pause_end && !pause_checked) begin
        pause_checked = 1'b1;
        if (res_next != int'(meta[part][6]))
          fail($sformatf("%0d results accepted by the end of the pause, expected exactly %0d", res_next, meta[part][6]));
        else
          $display("pause ended at edge %0d with %0d results, as expected", cycle, res_next);
      end

      // reset input
      if (cycle < init_reset)
        rst_n = 1'b0;
      else if (reset_start >= 0 && cycle >= reset_start && cycle < reset_start + reset_length)
        rst_n = 1'b0;
      else
        rst_n = 1'b1;
      if (reset_start >= 0 && cycle == reset_start)
        check_reset_target();

      // event driver
      if (!evt_pending || switch_part) begin
        if (evt_next < evt_count[part] && !(pause_end >= 0 && cycle < pause_end) && (reset_done || evt_offer())) begin
          beat = evt_mem[evt_base[part] + evt_next];
          evt_tdata = beat[63:0];
          evt_tlast = beat[64];
          evt_tvalid = 1'b1;
        end else begin
          evt_tdata = {next_random(), next_random()};
          evt_tlast = next_random() % 2 == 1;
          evt_tvalid = 1'b0;
        end
      end

      // basis driver
      if (!bas_pending || switch_part) begin
        if (bas_pass < bas_repeat[part] && bas_next < bas_count[part] && (reset_done || bas_offer())) begin
          beat = bas_mem[bas_base[part] + bas_next];
          bas_tdata = beat[63:0];
          bas_tlast = beat[64];
          bas_tvalid = 1'b1;
        end else begin
          bas_tdata = {next_random(), next_random()};
          bas_tlast = next_random() % 2 == 1;
          bas_tvalid = 1'b0;
        end
      end

      // result acceptance
      if (drain >= 0 || (pause_end >= 0 && cycle < pause_end) || reset_done)
        res_tready = 1'b1;
      else if (results_held)
        res_tready = 1'b0;
      else
        res_tready = res_accept();

      // transfers at the next edge
      evt_xfer = evt_tvalid && evt_tready === 1'b1;
      bas_xfer = bas_tvalid && bas_tready === 1'b1;
      res_xfer = res_tvalid === 1'b1 && res_tready;
      if (quiet && (evt_xfer || bas_xfer || res_xfer))
        fail("transfer during reset");

      if (evt_xfer) begin
        if ((evt_packet_beats == 0 || evt_packet_type < 0) && evt_tdata[63:60] == 4'd0)
          headers_accepted++;
        if (evt_packet_beats == 0 || evt_packet_type < 0)
          evt_packet_type = int'(evt_tdata[63:60]);
        evt_packet_beats = evt_tlast ? 0 : evt_packet_beats + 1;
        if (evt_tlast)
          evt_packet_type = -1;
        evt_next++;
        if (pause_beat >= 0 && evt_next == pause_beat && pause_end < 0) begin
          pause_end = cycle + 1 + int'(meta[part][5]);
          $display("event driver paused before beat %0d, until edge %0d", pause_beat, pause_end);
        end
        if (part == 0 && reset_kind == 1 && reset_start < 0 && evt_next == trigger_count)
          plan_reset(cycle + 1 + trigger_delay, reset_cycles, 1);
      end
      evt_pending = evt_tvalid && !evt_xfer;

      if (bas_xfer) begin
        bas_last_tlast = bas_tlast;
        bas_total++;
        bas_next++;
        if (bas_next == bas_count[part]) begin
          bas_next = 0;
          bas_pass++;
        end
        if (part == 0 && reset_kind == 2 && reset_start < 0 && bas_total == trigger_count)
          plan_reset(cycle + 1 + trigger_delay, reset_cycles, 1);

        // a pass loads only after its group's first event header
        if (part == 0) begin
          while (pass_index + 1 < pass_start.size() && bas_total > pass_start[pass_index + 1])
            pass_index++;
          if (headers_accepted <= group_start[pass_index] && bas_total - pass_start[pass_index] == BASIS_AHEAD_LIMIT + 1)
            fail($sformatf("%0d basis beats of pass %0d were taken before the first event header of its group",
                           BASIS_AHEAD_LIMIT + 1, pass_index));
        end
      end
      bas_pending = bas_tvalid && !bas_xfer;

      if (res_xfer) begin
        check_result(res_tdata, cycle + 1);
        last_result_cycle = cycle;
        if (part == 0 && reset_kind == 3 && reset_start < 0 && res_next == trigger_count) begin
          results_held = 1'b1;
          plan_reset(cycle + 1 + trigger_delay, reset_cycles, 1);
        end
      end
      if (part == 0 && reset_kind == 3 && reset_start < 0 && trigger_count == 0 && cycle >= init_reset) begin
        results_held = 1'b1;
        plan_reset(cycle + trigger_delay, reset_cycles, 1);
      end

      // Reset sweep: a calibration trial measures the latency from its reset to its last result, then one trial
      // for every offset of the window that ends at that latency, and a last trial that runs to the end.
      if (parts == 3 && part == 1 && next_part < 0 && part_done())
        plan_reset(cycle + 1, 1, 2);
      if (part == 2 && next_part < 0 && !sampled_low) begin
        if (sweep_trial == 0 && part_done()) begin
          sweep_latency = last_result_cycle - trial_start;
          $display("sweep calibration: last result %0d cycles after the reset, offsets %0d to %0d follow",
                   sweep_latency, sweep_latency - sweep_window, sweep_latency);
          plan_reset(cycle + 1, 1, 2);
        end else if (sweep_trial >= 1 && sweep_trial <= sweep_window + 1) begin
          trial_offset = sweep_latency - sweep_window + sweep_trial - 1;
          plan_reset(trial_start + trial_offset, 1, 2);
        end
      end
      prev_res_valid = res_tvalid === 1'b1;
      prev_res_ready = res_tready;
      prev_res_data = res_tdata;

      // watchdog
      if (evt_xfer || bas_xfer || res_xfer || quiet || (pause_end >= 0 && cycle < pause_end) || results_held)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles > IDLE_LIMIT || cycle > cycle_limit) begin
        fail($sformatf("watchdog: %s, part %0d, %0d of %0d event beats, pass %0d beat %0d of %0d basis beats, %0d of %0d results",
                       idle_cycles > IDLE_LIMIT ? "no transfer for too long" : "cycle limit reached",
                       part + 1, evt_next, evt_count[part], bas_pass, bas_next, bas_count[part], res_next, res_count[part]));
        finish_run();
      end

      // end of run after a quiet drain
      if (drain < 0 && run_done())
        drain = 0;
      if (drain >= 0) begin
        drain++;
        if (drain > DRAIN_CYCLES) begin
          if (pause_beat >= 0 && !pause_checked && part == 0)
            fail("the pause of the case never happened");
          final_checks();
          $display("%0d cycles, %0d results checked in the last part", cycle, res_next);
          finish_run();
        end
      end
    end
  end

endmodule
