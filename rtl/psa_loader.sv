// The loader writes each group's basis pass into the banks, one chunk of 4 x LANES points at a time, into bank
// halves that alternate from chunk to chunk. A beat goes to the bank of its lane as two words on two cycles, the
// low half first, while the next beat already goes to the next bank, so the port takes one beat a cycle. The
// pass length comes from the group's grid size, counted down by 4 x LANES points per chunk.
module psa_loader #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [63:0]            in_data,
  output logic                   in_ready,
  input  logic                   group_open_valid,
  input  logic [11:0]            group_open_points,
  output logic                   group_open_ready,
  input  logic                   chunk_free,
  output logic                   chunk_loaded,
  output logic [LANES-1:0]       bank_write,
  output logic [LANES-1:0][8:0]  bank_write_addr,
  output logic [LANES-1:0][31:0] bank_write_data
);

  localparam logic [12:0] CHUNK_POINTS = 13'(4 * LANES);
  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);
  localparam logic [4:0] LAST_WORD = 5'd29;

  // group queue
  logic [11:0] queue_points [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (group_open_valid) begin
      queue_points[queue_write] <= group_open_points;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_write <= queue_write ^ group_open_valid;
      queue_read <= queue_read ^ queue_pop;
      queue_count <= queue_count + {1'b0, group_open_valid} - {1'b0, queue_pop};
    end
  end

  assign group_open_ready = queue_count != 2'd2;

  // chunk control
  logic        active;
  logic        more_chunks;
  logic [11:0] points_left;
  logic        half;
  logic [1:0]  busy_halves;
  logic [2:0]  lane;
  logic [4:0]  word;
  logic [1:0]  slot;
  logic        at_last_beat;
  logic        take;
  logic        chunk_end;
  logic        start;
  logic [11:0] chunk_points;
  logic [12:0] points_after;

  assign in_ready = active;
  assign take = in_valid & active;
  assign chunk_end = take & at_last_beat;

  // A half stays busy from the start of its chunk until the sequencer frees it.
  assign start = (~active | chunk_end) & (more_chunks | queue_count != 2'd0) & (busy_halves != 2'd2 | chunk_free);
  assign queue_pop = start & ~more_chunks;
  assign chunk_points = more_chunks ? points_left : queue_points[queue_read];
  assign points_after = {1'b0, chunk_points} - CHUNK_POINTS;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      more_chunks <= 1'b0;
      points_left <= 12'd0;
      half <= 1'b0;
      busy_halves <= 2'd0;
    end else begin
      active <= start | (active & ~chunk_end);
      if (start) begin
        more_chunks <= ~points_after[12];
        points_left <= points_after[11:0];
      end
      half <= half ^ chunk_end;
      busy_halves <= busy_halves + {1'b0, start} - {1'b0, chunk_free};
    end
  end

  // beat position in the chunk, with the last beat flagged a beat ahead to shorten the path into start
  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 3'd0;
      word <= 5'd0;
      slot <= 2'd0;
      at_last_beat <= 1'b0;
    end else if (take) begin
      at_last_beat <= lane == LAST_LANE - 3'd1 && word == LAST_WORD && slot == 2'd3;
      if (lane != LAST_LANE) begin
        lane <= lane + 3'd1;
      end else begin
        lane <= 3'd0;
        if (word != LAST_WORD) begin
          word <= word + 5'd1;
        end else begin
          word <= 5'd0;
          slot <= slot + 2'd1;
        end
      end
    end
  end

  // bank writes
  logic [LANES-1:0] low_write;
  logic [LANES-1:0] high_write;
  logic [8:0]       low_addr;
  logic             last_low;
  logic             last_high;
  logic             beat_clk;
  logic [31:0]      high_data;

  assign low_addr = {half, slot, word, 1'b0};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign low_write[l] = take && lane == 3'(l);

    always_ff @(posedge clk) begin
      if (low_write[l]) begin
        bank_write_addr[l] <= low_addr;
      end else begin
        bank_write_addr[l][0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_write <= '0;
      bank_write <= '0;
      last_low <= 1'b0;
      last_high <= 1'b0;
      chunk_loaded <= 1'b0;
    end else begin
      high_write <= low_write;
      bank_write <= low_write | high_write;
      last_low <= chunk_end;
      last_high <= last_low;
      chunk_loaded <= last_high;
    end
  end

  // Beat registers run on a gated clock, so they need no hold multiplexers. A lane's data register follows the
  // shared high word whenever it is not written, which is harmless because its bank write is then low.
  psa_clock_gate u_beat_gate (
    .clk    (clk),
    .enable (rst | active | (|high_write)),
    .scan_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    high_data <= in_data[63:32];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_data
    always_ff @(posedge beat_clk) begin
      bank_write_data[l] <= low_write[l] ? in_data[31:0] : high_data;
    end
  end

endmodule
