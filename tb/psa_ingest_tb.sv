// Unit testbench for psa_ingest against a wide-integer reference
module psa_ingest_tb;

  localparam int TRACES = 6;
  localparam int SAMPLES = 20;
  localparam int BEATS = 30;
  localparam int WORDS = 60;

  logic        clk;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        coef_valid = 1'b0;
  logic [3:0]  coef_beat = '0;
  logic [63:0] coef_data = '0;
  logic        beat_valid = 1'b0;
  logic        beat_first = 1'b0;
  logic [63:0] beat_data = '0;
  logic [15:0] beat_gain = '0;
  logic [2:0]  beat_slot = '0;
  logic        beat_ready;
  logic        tbuf_write;
  logic [8:0]  tbuf_addr;
  logic [31:0] tbuf_data;
  logic        event_done;
  logic        idle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  psa_ingest dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_beat(coef_beat),
    .coef_data(coef_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_gain(beat_gain),
    .beat_slot(beat_slot),
    .beat_ready(beat_ready),
    .tbuf_write(tbuf_write),
    .tbuf_addr(tbuf_addr),
    .tbuf_data(tbuf_data),
    .event_done(event_done),
    .idle(idle)
  );

  // Commands run in order by the driver. A coefficient beat waits for idle, an event beat for beat_ready.
  typedef struct packed {
    logic        coef;
    logic        first;
    logic [3:0]  beat;
    logic [63:0] data;
    logic [15:0] gain;
    logic [2:0]  slot;
  } command_t;

  command_t    commands [$];
  int          pending_slots [$];
  logic [31:0] pending_words [$];
  int          flight_slots [$];
  logic [31:0] flight_words [$];

  int          matrix [TRACES][TRACES];
  int          samples [TRACES][SAMPLES];
  logic [31:0] tbuf_memory [512];

  int cycle = 0;
  int reset_cycles = 0;
  int reset_age = 0;
  int gap_percent = 0;
  int errors = 0;
  int write_index = 0;
  logic done_due = 1'b0;
  logic beat_taken = 1'b0;
  int events_started = 0;
  int events_finished = 0;
  int events_checked = 0;
  int words_checked = 0;
  int overlap_starts = 0;

  // latency and period figures
  int load_beats = 0;
  int last_beat_cycle = 0;
  int previous_first_cycle = -1;
  int write_latency = -1;
  int done_latency = -1;
  int period_min = 1000000;
  int period_max = 0;
  logic measure_period = 1'b0;

  // reference coverage
  int half_positive = 0;
  int half_negative = 0;
  int saturate_positive = 0;
  int saturate_negative = 0;
  int gain_zero_events = 0;
  int gain_full_events = 0;
  int gain_unit_events = 0;
  int coef_min_events = 0;
  int coef_max_events = 0;
  int sample_min_seen = 0;
  int sample_max_seen = 0;

  function automatic void fail(input string message);
    $error("%0d: %s", cycle, message);
    errors++;
  endfunction

  // reference: exact sum, exact gain product, round half up at bit 27, saturate
  function automatic logic [15:0] reference_sample(int i, int n, int gain);
    longint crosstalk = 0;
    longint product;
    longint residue;
    longint quotient;
    for (int j = 0; j < TRACES; j++)
      crosstalk += longint'(matrix[i][j]) * longint'(samples[j][n]);
    if (crosstalk >= (64'sd1 <<< 31) || crosstalk < -(64'sd1 <<< 31))
      fail("crosstalk sum outside 32 bits");
    product = crosstalk * longint'(gain);
    residue = product & ((64'sd1 <<< 27) - 1);
    if (residue == (64'sd1 <<< 26) && crosstalk > 0)
      half_positive++;
    if (residue == (64'sd1 <<< 26) && crosstalk < 0)
      half_negative++;
    quotient = (product + (64'sd1 <<< 26)) >>> 27;
    if (quotient > 32767) begin
      quotient = 32767;
      saturate_positive++;
    end
    if (quotient < -32768) begin
      quotient = -32768;
      saturate_negative++;
    end
    return quotient[15:0];
  endfunction

  // queue one event from samples[][] with the matrix now in force
  task automatic push_event(input int gain, input int slot);
    logic has_min = 1'b0;
    logic has_max = 1'b0;
    for (int i = 0; i < TRACES; i++) begin
      for (int j = 0; j < TRACES; j++) begin
        has_min |= matrix[i][j] == -32768;
        has_max |= matrix[i][j] == 32767;
      end
    end
    coef_min_events += int'(has_min);
    coef_max_events += int'(has_max);
    gain_zero_events += int'(gain == 0);
    gain_full_events += int'(gain == 'hffff);
    gain_unit_events += int'(gain == 'h1000);

    pending_slots.push_back(slot);
    for (int i = 0; i < TRACES; i++) begin
      for (int w = 0; w < SAMPLES / 2; w++)
        pending_words.push_back({reference_sample(i, 2 * w + 1, gain), reference_sample(i, 2 * w, gain)});
    end

    for (int b = 0; b < BEATS; b++) begin
      command_t command;
      command.coef = 1'b0;
      command.first = b == 0;
      command.beat = '0;
      command.gain = b == 0 ? 16'(gain) : 16'($urandom);
      command.slot = b == 0 ? 3'(slot) : 3'($urandom);
      for (int q = 0; q < 4; q++) begin
        int sample = samples[b / 5][4 * (b % 5) + q];
        sample_min_seen += int'(sample == -8192);
        sample_max_seen += int'(sample == 8191);
        command.data[16*q +: 16] = {2'($urandom), 14'(sample)};
      end
      commands.push_back(command);
    end
  endtask

  // queue coefficient beats and update the model matrix
  task automatic push_coef_beat(input int k);
    command_t command;
    command.coef = 1'b1;
    command.first = 1'b0;
    command.beat = 4'(k);
    command.gain = '0;
    command.slot = '0;
    for (int q = 0; q < 4; q++) begin
      int index = 4 * k + q;
      command.data[16*q +: 16] = 16'(matrix[index / TRACES][index % TRACES]);
    end
    commands.push_back(command);
  endtask

  task automatic push_matrix();
    int order [9];
    for (int k = 0; k < 9; k++)
      order[k] = k;
    order.shuffle();
    for (int k = 0; k < 9; k++)
      push_coef_beat(order[k]);
  endtask

  function automatic int random_sample();
    int pick = $urandom_range(0, 9);
    if (pick == 0)
      return -8192;
    if (pick == 1)
      return 8191;
    return int'($signed(14'($urandom)));
  endfunction

  function automatic int random_coef();
    int pick = $urandom_range(0, 9);
    if (pick == 0)
      return -32768;
    if (pick == 1)
      return 32767;
    if (pick < 5)
      return $urandom_range(0, 8191) - 4096;
    return int'($signed(16'($urandom)));
  endfunction

  task automatic random_samples();
    for (int t = 0; t < TRACES; t++) begin
      for (int n = 0; n < SAMPLES; n++)
        samples[t][n] = random_sample();
    end
  endtask

  task automatic random_matrix();
    for (int i = 0; i < TRACES; i++) begin
      for (int j = 0; j < TRACES; j++)
        matrix[i][j] = random_coef();
    end
  endtask

  task automatic fill_matrix(input int diagonal, input int other);
    for (int i = 0; i < TRACES; i++) begin
      for (int j = 0; j < TRACES; j++)
        matrix[i][j] = i == j ? diagonal : other;
    end
  endtask

  task automatic wait_drained();
    do
      @(negedge clk);
    while (commands.size() != 0 || !idle || flight_slots.size() != 0 || reset_cycles != 0);
  endtask

  // monitor, then driver, at every falling edge
  command_t    command;
  logic [31:0] stored;

  initial forever begin
    @(negedge clk);
    cycle++;

    if (rst) begin
      reset_age++;
      if (reset_age > 1) begin
        if (tbuf_write)
          fail("write during reset");
        if (event_done)
          fail("event_done during reset");
        if (beat_ready)
          fail("beat_ready during reset");
        if (!idle)
          fail("idle low during reset");
      end
    end else begin
      reset_age = 0;

      // event end, one cycle after the last word
      if (event_done !== done_due)
        fail($sformatf("event_done %b, expected %b", event_done, done_due));
      if (done_due) begin
        done_latency = cycle - last_beat_cycle;
        for (int w = 0; w < WORDS; w++) begin
          stored = tbuf_memory[64 * flight_slots[0] + w];
          if (stored !== flight_words[w])
            fail($sformatf("slot %0d word %0d: got %h, expected %h", flight_slots[0], w, stored, flight_words[w]));
          words_checked++;
        end
        flight_slots.pop_front();
        for (int w = 0; w < WORDS; w++)
          flight_words.pop_front();
        events_checked++;
      end
      done_due = 1'b0;

      // trace-buffer writes in slot and word order
      if (tbuf_write) begin
        if (flight_slots.size() == 0) begin
          fail("write with no event in flight");
        end else if (tbuf_addr !== 9'(64 * flight_slots[0] + write_index)) begin
          fail($sformatf("write address %0d, expected %0d", tbuf_addr, 64 * flight_slots[0] + write_index));
        end
        tbuf_memory[tbuf_addr] = tbuf_data;
        write_index++;
        if (write_index == WORDS) begin
          write_index = 0;
          done_due = 1'b1;
          write_latency = cycle - last_beat_cycle;
        end
      end

      if (idle !== (events_started == events_finished))
        fail($sformatf("idle %b with %0d events started and %0d finished", idle, events_started, events_finished));
      if (event_done)
        events_finished++;
    end

    // reset request: flush everything queued or in flight
    if (reset_cycles > 0) begin
      rst = 1'b1;
      reset_cycles--;
      commands.delete();
      pending_slots.delete();
      pending_words.delete();
      flight_slots.delete();
      flight_words.delete();
      write_index = 0;
      done_due = 1'b0;
      events_started = 0;
      events_finished = 0;
      beat_taken = 1'b0;
    end else begin
      rst = 1'b0;
    end

    // retire the beat taken at the last rising edge
    if (beat_taken)
      void'(commands.pop_front());

    beat_valid = 1'b0;
    coef_valid = 1'b0;
    beat_taken = 1'b0;
    if (!rst && commands.size() != 0) begin
      command = commands[0];
      if (command.coef) begin
        if (idle) begin
          coef_valid = 1'b1;
          coef_beat = command.beat;
          coef_data = command.data;
          void'(commands.pop_front());
        end
      end else if ($urandom_range(0, 99) >= gap_percent) begin
        beat_valid = 1'b1;
        beat_first = command.first;
        beat_data = command.data;
        beat_gain = command.gain;
        beat_slot = command.slot;
        beat_taken = beat_ready;
      end
    end

    // event starts and period figures
    if (beat_taken && beat_first) begin
      if (flight_slots.size() != 0)
        overlap_starts++;
      flight_slots.push_back(pending_slots.pop_front());
      for (int w = 0; w < WORDS; w++)
        flight_words.push_back(pending_words.pop_front());
      events_started++;
      if (measure_period && previous_first_cycle >= 0) begin
        period_min = cycle - previous_first_cycle < period_min ? cycle - previous_first_cycle : period_min;
        period_max = cycle - previous_first_cycle > period_max ? cycle - previous_first_cycle : period_max;
      end
      previous_first_cycle = cycle;
    end
    if (beat_taken)
      load_beats = beat_first ? 1 : load_beats + 1;
    if (beat_taken && load_beats == BEATS)
      last_beat_cycle = cycle;
  end

  // scenarios
  int back_to_back_gains [6] = '{'h1000, 'hffff, 0, 'h0800, 'h7123, 'hffff};

  initial begin
    int started_before;
    reset_cycles = 3;
    wait_drained();

    // identity after reset, unit gain
    random_samples();
    fill_matrix(32767, 0);
    push_event('h1000, 0);
    wait_drained();
    $display("latency: last beat to last write %0d cycles, to event_done %0d", write_latency, done_latency);

    // random matrices with extremes, random gains, back to back
    random_matrix();
    matrix[0][0] = -32768;
    matrix[5][5] = 32767;
    push_matrix();
    measure_period = 1'b1;
    previous_first_cycle = -1;
    for (int e = 0; e < 6; e++) begin
      random_samples();
      push_event(back_to_back_gains[e], e % 8);
    end
    wait_drained();
    measure_period = 1'b0;
    if (period_min != 150 || period_max != 150)
      fail($sformatf("back-to-back event period %0d to %0d cycles, expected 150", period_min, period_max));
    $display("back-to-back event period: %0d cycles", period_max);

    // full scale matrix and gain, both signs saturate
    fill_matrix(32767, -32768);
    push_matrix();
    for (int e = 0; e < 3; e++) begin
      random_samples();
      push_event('hffff, 7 - e);
    end
    fill_matrix(-32768, -32768);
    push_matrix();
    for (int n = 0; n < SAMPLES; n++) begin
      for (int t = 0; t < TRACES; t++)
        samples[t][n] = n % 2 == 0 ? -8192 : 8191;
    end
    push_event('hffff, 3);

    // exact half-way points: y * g is an odd multiple of 2^26
    fill_matrix('h4000, 0);
    push_matrix();
    random_samples();
    push_event('h1000, 4);
    fill_matrix('h2000, 0);
    matrix[1][2] = -'h2000;
    matrix[4][0] = 'h6000;
    push_matrix();
    random_samples();
    push_event('h2000, 5);

    // one coefficient beat alone keeps the rest of the matrix
    wait_drained();
    for (int q = 0; q < 4; q++) begin
      automatic int index = 16 + q;
      matrix[index / TRACES][index % TRACES] = random_coef();
    end
    push_coef_beat(4);
    random_samples();
    push_event('h1800, 6);

    // random gaps in the beat stream
    gap_percent = 40;
    for (int e = 0; e < 4; e++) begin
      random_matrix();
      push_matrix();
      random_samples();
      push_event(int'($urandom_range(0, 'hffff)), $urandom_range(0, 7));
    end
    wait_drained();
    gap_percent = 0;

    // reset in mid-load, then the identity matrix again
    random_matrix();
    push_matrix();
    random_samples();
    started_before = events_started;
    push_event('h3000, 1);
    wait (events_started == started_before + 1);
    repeat (10) @(negedge clk);
    reset_cycles = 1;
    fill_matrix(32767, 0);
    wait_drained();
    random_samples();
    push_event('h1000, 2);
    wait_drained();

    // reset in mid-computation, with writes in flight
    random_matrix();
    push_matrix();
    random_samples();
    push_event('hc000, 3);
    wait (tbuf_write);
    repeat (7) @(negedge clk);
    reset_cycles = 2;
    fill_matrix(32767, 0);
    wait_drained();
    random_samples();
    push_event('h1000, 0);
    random_samples();
    push_event('h0fff, 1);
    wait_drained();

    // long random run
    for (int e = 0; e < 12; e++) begin
      if (e % 4 == 0) begin
        wait_drained();
        random_matrix();
        push_matrix();
      end
      random_samples();
      push_event(int'($urandom_range(0, 'hffff)), $urandom_range(0, 7));
    end
    wait_drained();
    repeat (5) @(negedge clk);

    // coverage of the stated cases
    if (half_positive == 0 || half_negative == 0)
      fail("half-way rounding not reached for both signs");
    if (saturate_positive == 0 || saturate_negative == 0)
      fail("saturation not reached for both signs");
    if (gain_zero_events == 0 || gain_full_events == 0 || gain_unit_events == 0)
      fail("gain 0, 0xFFFF or 0x1000 not used");
    if (coef_min_events == 0 || coef_max_events == 0)
      fail("coefficients -32768 and 32767 not used");
    if (sample_min_seen == 0 || sample_max_seen == 0)
      fail("samples -8192 and 8191 not used");
    if (overlap_starts == 0)
      fail("no event was accepted while the previous one was in the pipeline");

    $display("events checked %0d, words %0d, half-way %0d/%0d, saturated %0d/%0d, overlapped starts %0d",
             events_checked, words_checked, half_positive, half_negative, saturate_positive, saturate_negative,
             overlap_starts);
    if (errors == 0 && events_checked >= 30)
      $display("INGEST PASS");
    else
      $error("INGEST FAIL: %0d errors, %0d events checked", errors, events_checked);
    $finish;
  end

  initial begin
    #10000000;
    $error("INGEST FAIL: timeout");
    $finish;
  end

endmodule
