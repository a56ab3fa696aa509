// Unit testbench of the basis input stage and loader, checking every bank write and every bank half
`timescale 1ns / 1ps

module psa_loader_tb;

  parameter int LANES = 6;
  localparam int CHUNK_POINTS = 4 * LANES;
  localparam int CHUNK_BEATS = 120 * LANES;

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
  logic [63:0]            bas_tdata = '0;
  logic                   bas_tvalid = 1'b0;
  logic                   bas_tlast = 1'b0;
  logic                   bas_tready;
  logic                   in_valid;
  logic [63:0]            in_data;
  logic                   in_last;
  logic                   in_ready;
  logic                   group_open_valid = 1'b0;
  logic [11:0]            group_open_points = '0;
  logic                   group_open_ready;
  logic                   chunk_free = 1'b0;
  logic                   chunk_loaded;
  logic [LANES-1:0]       bank_write;
  logic [LANES-1:0][8:0]  bank_write_addr;
  logic [LANES-1:0][31:0] bank_write_data;

  psa_stream_in u_stream (
    .clk        (clk),
    .rst        (rst),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .tdata      (bas_tdata),
    .tvalid     (bas_tvalid),
    .tlast      (bas_tlast),
    .tready     (bas_tready),
    .out_valid  (in_valid),
    .out_data   (in_data),
    .out_last   (in_last),
    .out_ready  (in_ready)
  );

  psa_loader #(
    .LANES(LANES)
  ) u_loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .group_open_valid (group_open_valid),
    .group_open_points(group_open_points),
    .group_open_ready (group_open_ready),
    .chunk_free       (chunk_free),
    .chunk_loaded     (chunk_loaded),
    .bank_write       (bank_write),
    .bank_write_addr  (bank_write_addr),
    .bank_write_data  (bank_write_data)
  );

  // expected traffic
  logic [63:0] stream_data [$];
  logic        stream_last [$];
  logic [11:0] group_queue [$];
  logic [63:0] sent_beats [$];
  int          lane_writes [LANES];
  int          chunks_planned = 0;
  longint      beats_opened = 0;
  longint      beats_taken = 0;

  function automatic void add_group(int points);
    int chunks;
    logic [63:0] beat;
    chunks = (points + CHUNK_POINTS - 1) / CHUNK_POINTS;
    group_queue.push_back(12'(points - 1));
    for (int index = 0; index < chunks * CHUNK_BEATS; index++) begin
      beat = {$urandom(), $urandom()};
      stream_data.push_back(beat);
      stream_last.push_back(index == chunks * CHUNK_BEATS - 1);
      sent_beats.push_back(beat);
    end
    chunks_planned += chunks;
  endfunction

  // Write n of a lane is word n % 2 of the lane's beat n / 2 in order, and a chunk gives a lane 240 words.
  function automatic int write_chunk(int lane);
    return lane_writes[lane] / 240;
  endfunction

  function automatic logic [8:0] write_addr(int lane);
    int position;
    position = lane_writes[lane] % 240;
    return 9'(256 * (write_chunk(lane) % 2) + 64 * (position / 60) + 2 * ((position / 2) % 30) + position % 2);
  endfunction

  function automatic logic [31:0] write_data(int lane);
    int position;
    logic [63:0] beat;
    position = lane_writes[lane] % 240;
    beat = sent_beats[write_chunk(lane) * CHUNK_BEATS + (position / 2) * LANES + lane];
    return position % 2 == 0 ? beat[31:0] : beat[63:32];
  endfunction

  // basis stream driver with random valid gaps
  int   valid_percent = 70;
  logic driving = 1'b0;

  always @(posedge clk) begin
    if (bas_tvalid && bas_tready) begin
      void'(stream_data.pop_front());
      void'(stream_last.pop_front());
    end
    if (!bas_tvalid || bas_tready) begin
      if (driving && stream_data.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
        bas_tvalid <= 1'b1;
        bas_tdata <= stream_data[0];
        bas_tlast <= stream_last[0];
      end else begin
        bas_tvalid <= 1'b0;
      end
    end
  end

  // packet decoder stand-in: a group record follows a cycle with group_open_ready high and never another record
  int group_delay = 0;

  always @(posedge clk) begin
    group_open_valid <= 1'b0;
    if (driving && group_queue.size() > 0 && group_open_ready && !group_open_valid) begin
      if (group_delay == 0) begin
        group_open_valid <= 1'b1;
        group_open_points <= group_queue[0];
        beats_opened += longint'((int'(group_queue[0]) + CHUNK_POINTS) / CHUNK_POINTS) * CHUNK_BEATS;
        void'(group_queue.pop_front());
        group_delay = $urandom_range(0, 50);
      end else begin
        group_delay--;
      end
    end
  end

  // bank models and write checks
  logic [31:0] bank [LANES][512];
  int          freed = 0;
  int          loaded = 0;
  logic [31:0] snapshot [2][LANES][256];
  logic        checking = 1'b0;

  // chunk_loaded comes after the edge that writes the chunk's last word, so it is checked before this edge's writes
  always @(posedge clk) begin
    if (chunk_loaded && checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_chunk(lane) <= loaded) begin
          $error("chunk_loaded for chunk %0d before bank %0d had all its words", loaded, lane);
          errors++;
        end
        for (int addr = 0; addr < 256; addr++) begin
          snapshot[loaded % 2][lane][addr] = bank[lane][256 * (loaded % 2) + addr];
        end
      end
      if (loaded >= chunks_planned) begin
        $error("chunk_loaded for a chunk that was never sent");
        errors++;
      end
      loaded++;
    end
    if (in_valid && in_ready) begin
      beats_taken++;
      if (beats_taken > beats_opened && checking) begin
        $error("beat taken before its group was opened");
        errors++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (bank_write[lane] && checking) begin
        if (write_chunk(lane) >= chunks_planned) begin
          $error("unexpected write to bank %0d", lane);
          errors++;
        end else begin
          if (bank_write_addr[lane] != write_addr(lane) || bank_write_data[lane] != write_data(lane)) begin
            $error("bank %0d write %h at %0d, expected %h at %0d", lane, bank_write_data[lane], bank_write_addr[lane], write_data(lane), write_addr(lane));
            errors++;
          end
          if (write_chunk(lane) >= 2 && freed < write_chunk(lane) - 1) begin
            $error("chunk %0d written into a half before chunk %0d was freed", write_chunk(lane), write_chunk(lane) - 2);
            errors++;
          end
        end
        lane_writes[lane]++;
      end
      if (bank_write[lane]) begin
        bank[lane][bank_write_addr[lane]] = bank_write_data[lane];
      end
    end
  end

  // sequencer stand-in: free each loaded chunk, oldest first, at a random later time
  int          free_wait = -1;
  int          free_delay_max = 1500;

  function automatic bit half_matches(int chunk);
    int half;
    half = chunk % 2;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int addr = 0; addr < 256; addr++) begin
        if (bank[lane][256 * half + addr] != snapshot[half][lane][addr]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    chunk_free <= 1'b0;
    if (checking) begin
      if (free_wait < 0 && freed < loaded) begin
        free_wait = $urandom_range(0, free_delay_max);
      end
      if (free_wait == 0) begin
        if (!half_matches(freed)) begin
          $error("bank half of chunk %0d changed before it was freed", freed);
          errors++;
        end
        chunk_free <= 1'b1;
        freed++;
        free_wait = -1;
      end else if (free_wait > 0) begin
        free_wait--;
      end
    end
  end

  // input FIFO: the occupancy plus the beat in the pin flops never exceeds four
  int count_fifo_full = 0;

  always @(posedge clk) begin
    if (!rst) begin
      assert (u_stream.count + 3'(u_stream.take_q) <= 3'd4)
      else begin
        $error("input FIFO overflow: %0d entries and a beat in the pin flops", u_stream.count);
        errors++;
      end
      count_fifo_full += int'(u_stream.count == 3'd4);
    end
  end

  // tready low from the cycle after rst_n is sampled low, writes stop once the reset has taken hold
  logic rst_held = 1'b1;

  always @(posedge clk) begin
    rst_held <= rst;
    if (bas_tready && (!reset_pin || rst)) begin
      $error("tready high in reset");
      errors++;
    end
    if (rst && rst_held && (bank_write != '0 || chunk_loaded)) begin
      $error("bank write while the loader is in reset");
      errors++;
    end
  end

  function automatic bit traffic_done();
    bit done;
    done = stream_data.size() == 0 && group_queue.size() == 0 && loaded == chunks_planned && freed == loaded;
    for (int lane = 0; lane < LANES; lane++) begin
      done &= write_chunk(lane) == chunks_planned;
    end
    return done;
  endfunction

  // stalled when nothing moves for 20,000 cycles
  task automatic drain();
    int idle_cycles;
    longint progress;
    longint progress_before;
    idle_cycles = 0;
    progress_before = -1;
    while (!traffic_done() && idle_cycles < 20000) begin
      @(posedge clk);
      progress = beats_taken + loaded + freed;
      idle_cycles = progress == progress_before ? idle_cycles + 1 : 0;
      progress_before = progress;
    end
    repeat (20) @(posedge clk);
    if (!traffic_done()) begin
      $error("basis traffic stalled: %0d beats unsent, %0d of %0d chunks loaded, %0d freed", stream_data.size(), loaded, chunks_planned, freed);
      errors++;
    end
  endtask

  task automatic reset_for(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  longint start_cycle;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles++;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_writes[lane] = 0;
    end

    reset_for(1);
    wait (port_enable);
    checking = 1'b1;
    driving = 1'b1;

    // directed sizes: one point, one chunk exactly, one point over, a size that is no multiple of a chunk
    add_group(1);
    add_group(CHUNK_POINTS);
    add_group(CHUNK_POINTS + 1);
    add_group(100);
    add_group(600);
    drain();

    // random sizes at three levels of valid gaps and free delays
    for (int phase = 0; phase < 3; phase++) begin
      valid_percent = phase == 0 ? 95 : (phase == 1 ? 60 : 25);
      free_delay_max = phase == 0 ? 100 : (phase == 1 ? 1500 : 300);
      for (int group = 0; group < 25; group++) begin
        add_group($urandom_range(0, 3) == 0 ? $urandom_range(1, 2 * CHUNK_POINTS) : $urandom_range(1, 400));
      end
      drain();
    end

    // full rate: every beat valid and every half freed at once, one pass of the largest grid
    valid_percent = 100;
    free_delay_max = 0;
    start_cycle = cycles;
    add_group(4096);
    drain();
    $display("largest grid: %0d beats in %0d cycles", ((4096 + CHUNK_POINTS - 1) / CHUNK_POINTS) * CHUNK_BEATS, cycles - start_cycle);
    if (cycles - start_cycle > ((4096 + CHUNK_POINTS - 1) / CHUNK_POINTS) * CHUNK_BEATS + 200) begin
      $error("the loader did not take one beat a cycle");
      errors++;
    end

    // reset in the middle of a pass, then a fresh stream from a pass boundary
    valid_percent = 80;
    free_delay_max = 800;
    add_group(600);
    repeat ($urandom_range(1000, 5000)) @(posedge clk);
    reset_for(1);
    checking = 1'b0;
    driving = 1'b0;
    @(negedge clk);
    bas_tvalid = 1'b0;
    stream_data.delete();
    stream_last.delete();
    group_queue.delete();
    wait (rst);
    wait (!rst);
    sent_beats.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_writes[lane] = 0;
    end
    chunks_planned = 0;
    loaded = 0;
    freed = 0;
    free_wait = -1;
    beats_opened = 0;
    beats_taken = 0;
    checking = 1'b1;
    driving = 1'b1;
    add_group(CHUNK_POINTS * 3);
    add_group(50);
    drain();

    $display("LANES %0d: %0d chunks checked in the last run, FIFO full %0d cycles", LANES, loaded, count_fifo_full);
    if (count_fifo_full == 0) begin
      $error("coverage: the input FIFO never filled");
      errors++;
    end
    if (errors == 0) begin
      $display("LOADER PASS");
    end else begin
      $error("LOADER FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
