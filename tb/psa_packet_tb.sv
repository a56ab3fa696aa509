// Unit testbench of the event input stage and packet decoder against an interpreter of the same packets
`timescale 1ns / 1ps

module psa_packet_tb;

  localparam int LANES = 6;
  localparam int PACKETS = 3000;
  localparam int EVENT_BEATS = 30;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  int errors = 0;
  int seed = 1;

  // reset tree as at the top: pin flop, second stage, unit reset
  logic rst_n = 1'b0;
  logic reset_pin = 1'b0;
  logic reset_stage = 1'b0;
  logic rst = 1'b1;
  logic port_enable;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    reset_stage <= reset_pin;
    rst <= ~reset_stage;
  end

  assign port_enable = reset_pin & reset_stage & ~rst;

  // design under test
  logic [63:0] evt_tdata = '0;
  logic        evt_tvalid = 1'b0;
  logic        evt_tlast = 1'b0;
  logic        evt_tready;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_ready;
  logic        coef_valid;
  logic [3:0]  coef_beat;
  logic [63:0] coef_data;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [15:0] beat_gain;
  logic [2:0]  beat_slot;
  logic        beat_ready;
  logic        ingest_idle;
  logic        group_open_valid;
  logic [11:0] group_open_points;
  logic        group_open_ready = 1'b0;
  logic        group_close_valid;
  logic [2:0]  group_close_events;
  logic [11:0] group_close_points;
  logic        group_close_half;
  logic        trace_half_free = 1'b0;
  logic        trace_half_free_index = 1'b0;

  psa_stream_in u_stream (
    .clk        (clk),
    .rst        (rst),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .tdata      (evt_tdata),
    .tvalid     (evt_tvalid),
    .tlast      (evt_tlast),
    .tready     (evt_tready),
    .out_valid  (in_valid),
    .out_data   (in_data),
    .out_last   (in_last),
    .out_ready  (in_ready)
  );

  psa_packet #(
    .LANES(LANES)
  ) u_packet (
    .clk                  (clk),
    .rst                  (rst),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_last              (in_last),
    .in_ready             (in_ready),
    .coef_valid           (coef_valid),
    .coef_beat            (coef_beat),
    .coef_data            (coef_data),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_data            (beat_data),
    .beat_gain            (beat_gain),
    .beat_slot            (beat_slot),
    .beat_ready           (beat_ready),
    .ingest_idle          (ingest_idle),
    .group_open_valid     (group_open_valid),
    .group_open_points    (group_open_points),
    .group_open_ready     (group_open_ready),
    .group_close_valid    (group_close_valid),
    .group_close_events   (group_close_events),
    .group_close_points   (group_close_points),
    .group_close_half     (group_close_half),
    .trace_half_free      (trace_half_free),
    .trace_half_free_index(trace_half_free_index)
  );

  // reference interpreter state and expectations
  logic [63:0] stream_data [$];
  logic        stream_last [$];
  logic [63:0] expect_beats [$];
  logic [15:0] expect_gain [$];
  logic [2:0]  expect_slot [$];
  logic [3:0]  expect_coef_beat [$];
  logic [63:0] expect_coef_data [$];
  int          expect_coef_after [$];
  logic [11:0] expect_open_points [$];
  logic [2:0]  expect_close_events [$];
  logic [11:0] expect_close_points [$];
  logic        expect_close_half [$];

  logic [11:0] model_grid;
  logic        model_open;
  int          model_index;
  logic        model_half;
  logic [11:0] model_points;
  int          model_events;

  int count_padded = 0;
  int count_cut = 0;
  int count_empty = 0;
  int count_matrix = 0;
  int count_grid = 0;
  int count_end = 0;
  int count_unknown = 0;
  int count_matrix_waits = 0;
  int count_fifo_full = 0;
  int total_groups = 0;
  int total_events = 0;

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic void model_reset();
    model_grid = 12'(4 * LANES - 1);
    model_open = 1'b0;
    model_index = 0;
    model_half = 1'b0;
    model_events = 0;
  endfunction

  function automatic void model_close(int events);
    expect_close_events.push_back(3'(events));
    expect_close_points.push_back(model_points);
    expect_close_half.push_back(model_half);
    model_open = 1'b0;
    model_index = 0;
    model_half = ~model_half;
  endfunction

  function automatic void send(logic [63:0] data, logic last);
    stream_data.push_back(data);
    stream_last.push_back(last);
  endfunction

  function automatic void add_event(int length, logic group_end);
    logic [63:0] header;
    logic [63:0] payload;
    header = random64();
    header[63:60] = 4'd0;
    header[16] = group_end;
    send(header, length == 0);
    if (!model_open) begin
      model_points = model_grid;
      expect_open_points.push_back(model_grid);
      model_open = 1'b1;
    end
    expect_gain.push_back(header[15:0]);
    expect_slot.push_back({model_half, 2'(model_index)});
    for (int beat = 0; beat < EVENT_BEATS || beat < length; beat++) begin
      payload = random64();
      if (beat < length) begin
        send(payload, beat == length - 1);
      end
      if (beat < EVENT_BEATS) begin
        expect_beats.push_back(beat < length ? payload : 64'd0);
      end
    end
    model_events++;
    if (model_index == 3 || group_end) begin
      model_close(model_index + 1);
    end else begin
      model_index++;
    end
    count_padded += int'(length > 0 && length < EVENT_BEATS);
    count_cut += int'(length > EVENT_BEATS);
    count_empty += int'(length == 0);
  endfunction

  function automatic void add_matrix(int length);
    logic [63:0] header;
    logic [63:0] payload;
    header = random64();
    header[63:60] = 4'd1;
    send(header, length == 0);
    if (model_open) begin
      model_close(model_index);
    end
    for (int beat = 0; beat < length; beat++) begin
      payload = random64();
      send(payload, beat == length - 1);
      if (beat < 9) begin
        expect_coef_beat.push_back(4'(beat));
        expect_coef_data.push_back(payload);
        expect_coef_after.push_back(model_events);
      end
    end
    count_matrix++;
  endfunction

  function automatic void add_other(logic [3:0] kind, int length);
    logic [63:0] header;
    header = random64();
    header[63:60] = kind;
    send(header, length == 0);
    for (int beat = 0; beat < length; beat++) begin
      send(random64(), beat == length - 1);
    end
    if (kind == 4'd2 || kind == 4'd3) begin
      if (model_open) begin
        model_close(model_index);
      end
    end
    if (kind == 4'd2) begin
      model_grid = header[11:0];
      count_grid++;
    end else if (kind == 4'd3) begin
      count_end++;
    end else begin
      count_unknown++;
    end
  endfunction

  function automatic int payload_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 8) return 0;
    if (pick < 30) return $urandom_range(1, 29);
    if (pick < 45) return $urandom_range(31, 40);
    return EVENT_BEATS;
  endfunction

  function automatic void add_random_packet();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 62) begin
      add_event(payload_length(), $urandom_range(0, 3) == 0);
    end else if (pick < 70) begin
      add_matrix($urandom_range(0, 3) == 0 ? $urandom_range(0, 12) : 9);
    end else if (pick < 78) begin
      add_other(4'd2, $urandom_range(0, 2));
    end else if (pick < 88) begin
      add_other(4'd3, $urandom_range(0, 4) == 0 ? 1 : 0);
    end else begin
      add_other(4'($urandom_range(4, 15)), $urandom_range(0, 3));
    end
  endfunction

  // event stream driver with random valid gaps
  int valid_percent = 70;
  logic driving = 1'b0;

  always @(posedge clk) begin
    if (evt_tvalid && evt_tready) begin
      void'(stream_data.pop_front());
      void'(stream_last.pop_front());
    end
    if (!evt_tvalid || evt_tready) begin
      if (driving && stream_data.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
        evt_tvalid <= 1'b1;
        evt_tdata <= stream_data[0];
        evt_tlast <= stream_last[0];
      end else begin
        evt_tvalid <= 1'b0;
      end
    end
  end

  // ingest stand-in: holds one event, then works on it for a random time
  int  ingest_ready_percent = 80;
  int  ingest_beats = 0;
  int  ingest_work = 0;
  logic ingest_busy = 1'b0;
  logic ingest_holding = 1'b0;
  logic event_done = 1'b0;
  int  events_done = 0;
  logic checking = 1'b0;

  logic ingest_lottery = 1'b0;

  assign ingest_idle = ~ingest_busy;
  assign beat_ready = ingest_lottery & ~ingest_holding;

  always @(posedge clk) begin
    event_done <= 1'b0;
    if (rst) begin
      ingest_busy <= 1'b0;
      ingest_holding <= 1'b0;
      ingest_beats = 0;
      events_done = 0;
      ingest_lottery <= 1'b0;
    end else begin
      if (beat_valid && beat_ready && checking) begin
        if (beat_first != (ingest_beats == 0)) begin
          $error("beat_first %0b at beat %0d of an event", beat_first, ingest_beats);
          errors++;
        end
        if (ingest_beats == 0) begin
          if (expect_gain.size() == 0) begin
            $error("unexpected event");
            errors++;
          end else begin
            if (beat_gain != expect_gain[0] || beat_slot != expect_slot[0]) begin
              $error("event gain %h slot %0d, expected %h slot %0d", beat_gain, beat_slot, expect_gain[0], expect_slot[0]);
              errors++;
            end
            void'(expect_gain.pop_front());
            void'(expect_slot.pop_front());
          end
          ingest_busy <= 1'b1;
        end
        if (expect_beats.size() == 0) begin
          $error("unexpected payload beat");
          errors++;
        end else begin
          if (beat_data != expect_beats[0]) begin
            $error("payload beat %0d is %h, expected %h", ingest_beats, beat_data, expect_beats[0]);
            errors++;
          end
          void'(expect_beats.pop_front());
        end
        ingest_beats++;
        if (ingest_beats == EVENT_BEATS) begin
          ingest_beats = 0;
          ingest_holding <= 1'b1;
          ingest_work = $urandom_range(0, 60);
        end
      end
      if (ingest_holding) begin
        if (ingest_work == 0) begin
          ingest_holding <= 1'b0;
          ingest_busy <= 1'b0;
          event_done <= 1'b1;
          events_done++;
        end else begin
          ingest_work--;
        end
      end
      ingest_lottery <= $urandom_range(0, 99) < ingest_ready_percent;
    end
  end

  // coefficient writes only while ingest is idle, after every earlier event
  always @(posedge clk) begin
    if (coef_valid && checking) begin
      if (!ingest_idle) begin
        $error("coefficient write while ingest is busy");
        errors++;
      end
      if (expect_coef_beat.size() == 0) begin
        $error("unexpected coefficient write");
        errors++;
      end else begin
        if (coef_beat != expect_coef_beat[0] || coef_data != expect_coef_data[0]) begin
          $error("coefficient beat %0d %h, expected beat %0d %h", coef_beat, coef_data, expect_coef_beat[0], expect_coef_data[0]);
          errors++;
        end
        if (events_done != expect_coef_after[0]) begin
          $error("coefficient write after %0d events done, expected %0d", events_done, expect_coef_after[0]);
          errors++;
        end
        void'(expect_coef_beat.pop_front());
        void'(expect_coef_data.pop_front());
        void'(expect_coef_after.pop_front());
      end
    end
  end

  // a matrix header that has to wait for ingest
  always @(posedge clk) begin
    if (u_packet.state == 3'd1 && u_packet.is_matrix && !ingest_idle) begin
      count_matrix_waits++;
    end
  end

  // loader stand-in: random group_open_ready, the record must follow a cycle with ready high
  logic open_ready_before = 1'b0;
  int   opens = 0;

  always @(posedge clk) begin
    open_ready_before <= group_open_ready;
    group_open_ready <= $urandom_range(0, 99) < 60;
    if (group_open_valid && checking) begin
      opens++;
      if (!open_ready_before) begin
        $error("group opened without group_open_ready");
        errors++;
      end
      if (expect_open_points.size() == 0) begin
        $error("unexpected group open");
        errors++;
      end else begin
        if (group_open_points != expect_open_points[0]) begin
          $error("group open points %0d, expected %0d", group_open_points, expect_open_points[0]);
          errors++;
        end
        void'(expect_open_points.pop_front());
      end
    end
  end

  // sequencer stand-in: frees a group's half some time after its events are done
  int   group_end_event [$];
  logic group_half [$];
  int   closed_events = 0;
  int   free_wait = -1;
  logic half_in_use [2] = '{1'b0, 1'b0};
  int   closes = 0;

  always @(posedge clk) begin
    trace_half_free <= 1'b0;
    if (rst) begin
      group_end_event.delete();
      group_half.delete();
      closed_events = 0;
      free_wait = -1;
      half_in_use = '{1'b0, 1'b0};
    end else if (checking) begin
      if (group_close_valid) begin
        closes++;
        if (expect_close_events.size() == 0) begin
          $error("unexpected group close");
          errors++;
        end else begin
          if (group_close_events != expect_close_events[0] || group_close_points != expect_close_points[0] || group_close_half != expect_close_half[0]) begin
            $error("group close %0d events %0d points half %0b, expected %0d %0d %0b", group_close_events, group_close_points, group_close_half, expect_close_events[0], expect_close_points[0], expect_close_half[0]);
            errors++;
          end
          void'(expect_close_events.pop_front());
          void'(expect_close_points.pop_front());
          void'(expect_close_half.pop_front());
        end
        closed_events += int'(group_close_events);
        group_end_event.push_back(closed_events);
        group_half.push_back(group_close_half);
      end
      if (beat_valid && beat_ready && beat_first && beat_slot[1:0] == 2'd0) begin
        if (half_in_use[beat_slot[2]]) begin
          $error("event passed into trace half %0b before it was freed", beat_slot[2]);
          errors++;
        end
        half_in_use[beat_slot[2]] = 1'b1;
      end
      if (free_wait < 0 && group_end_event.size() > 0 && events_done >= group_end_event[0]) begin
        free_wait = $urandom_range(0, 200);
      end
      if (free_wait == 0) begin
        trace_half_free <= 1'b1;
        trace_half_free_index <= group_half[0];
        half_in_use[group_half[0]] = 1'b0;
        void'(group_end_event.pop_front());
        void'(group_half.pop_front());
        free_wait = -1;
      end else if (free_wait > 0) begin
        free_wait--;
      end
    end
  end

  // input FIFO: the occupancy plus the beat in the pin flops never exceeds four
  always @(posedge clk) begin
    if (!rst) begin
      assert (u_stream.count + 3'(u_stream.take_q) <= 3'd4)
      else begin
        $error("input FIFO overflow: %0d entries and a beat in the pin flops", u_stream.count);
        errors++;
      end
      assert (!u_stream.tready_q || u_stream.count <= 3'd2)
      else begin
        $error("tready high with %0d entries", u_stream.count);
        errors++;
      end
      count_fifo_full += int'(u_stream.count == 3'd4);
    end
  end

  // tready low from the cycle after rst_n is sampled low, outputs low once the reset has taken hold
  logic rst_held = 1'b1;

  always @(posedge clk) begin
    rst_held <= rst;
    if (evt_tready && (!reset_pin || rst)) begin
      $error("tready high in reset");
      errors++;
    end
    if (rst && rst_held) begin
      if (beat_valid || coef_valid || group_open_valid || group_close_valid) begin
        $error("activity while the decoder is in reset");
        errors++;
      end
    end
  end

  function automatic bit expectations_empty();
    return stream_data.size() == 0 && expect_beats.size() == 0 && expect_coef_beat.size() == 0 && expect_open_points.size() == 0 && expect_close_events.size() == 0;
  endfunction

  // stalled when nothing moves for 20,000 cycles
  task automatic drain();
    int idle_cycles;
    int left;
    int left_before;
    idle_cycles = 0;
    left_before = -1;
    while (!expectations_empty() && idle_cycles < 20000) begin
      @(posedge clk);
      left = stream_data.size() + expect_beats.size() + expect_coef_beat.size() + expect_close_events.size();
      idle_cycles = left == left_before ? idle_cycles + 1 : 0;
      left_before = left;
    end
    repeat (400) @(posedge clk);
    if (opens != closes) begin
      $error("%0d groups opened and %0d closed", opens, closes);
      errors++;
    end
    total_groups += closes;
    total_events += events_done;
    opens = 0;
    closes = 0;
    if (!expectations_empty()) begin
      $error("stream stalled: %0d beats unsent, %0d payload beats, %0d coefficient writes, %0d opens, %0d closes outstanding", stream_data.size(), expect_beats.size(), expect_coef_beat.size(), expect_open_points.size(), expect_close_events.size());
      errors++;
    end
  endtask

  task automatic clear_expectations();
    stream_data.delete();
    stream_last.delete();
    expect_beats.delete();
    expect_gain.delete();
    expect_slot.delete();
    expect_coef_beat.delete();
    expect_coef_data.delete();
    expect_coef_after.delete();
    expect_open_points.delete();
    expect_close_events.delete();
    expect_close_points.delete();
    expect_close_half.delete();
    model_reset();
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();

    reset_for(1);
    wait (port_enable);
    checking = 1'b1;
    driving = 1'b1;

    // directed: padded, cut and empty events, grid size between groups, matrix behind a busy ingest
    add_event(30, 1'b0);
    add_event(12, 1'b0);
    add_event(35, 1'b0);
    add_event(0, 1'b0);
    add_other(4'd2, 0);
    add_event(30, 1'b1);
    add_matrix(9);
    add_event(5, 1'b0);
    add_other(4'd3, 0);
    add_other(4'd3, 0);
    add_matrix(4);
    add_matrix(14);
    add_other(4'd9, 2);
    add_event(30, 1'b0);
    add_other(4'd2, 1);
    add_event(30, 1'b0);
    add_other(4'd3, 0);
    drain();

    // random traffic at three levels of back-pressure
    for (int phase = 0; phase < 3; phase++) begin
      valid_percent = phase == 0 ? 100 : (phase == 1 ? 70 : 30);
      ingest_ready_percent = phase == 0 ? 100 : (phase == 1 ? 60 : 20);
      for (int packet = 0; packet < PACKETS; packet++) begin
        add_random_packet();
      end
      add_other(4'd3, 0);
      drain();
    end

    // reset in mid-traffic: stop checking, reset for one edge, then start again from a packet boundary
    for (int packet = 0; packet < 200; packet++) begin
      add_random_packet();
    end
    repeat ($urandom_range(300, 900)) @(posedge clk);
    reset_for(1);
    checking = 1'b0;
    driving = 1'b0;
    @(negedge clk);
    evt_tvalid = 1'b0;
    clear_expectations();
    wait (rst);
    wait (!rst);
    opens = 0;
    closes = 0;
    checking = 1'b1;
    driving = 1'b1;
    add_event(30, 1'b0);
    add_event(30, 1'b1);
    for (int packet = 0; packet < 300; packet++) begin
      add_random_packet();
    end
    add_other(4'd3, 0);
    drain();

    if (count_fifo_full == 0 || count_matrix_waits == 0) begin
      $error("coverage: FIFO full %0d cycles, matrix waits %0d cycles", count_fifo_full, count_matrix_waits);
      errors++;
    end
    $display("packets: padded %0d cut %0d empty %0d matrix %0d grid %0d end %0d unknown %0d", count_padded, count_cut, count_empty, count_matrix, count_grid, count_end, count_unknown);
    $display("groups %0d, events %0d, FIFO full %0d cycles, matrix waits %0d cycles", total_groups, total_events, count_fifo_full, count_matrix_waits);
    if (errors == 0) begin
      $display("PACKET PASS");
    end else begin
      $error("PACKET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
