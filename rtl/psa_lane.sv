// A lane scores one grid point per round: each word gives two residuals of the broadcast trace word against
// the lane's basis word, and their squares (6 LSBs dropped) go into a saturating 32-bit sum that stops once
// it reaches the event's best. Four stages (capture, residual, partial squares, squares) feed the one-cycle
// loop, and every word carries its valid, first and last bits, so the next round can enter behind a stopped
// one. The sum, pair count and stopped flag sit behind the lane's clock gate, which closes at a stop and
// opens again for the next round's first word. A word also carries a live bit from the read stage, which
// drops the words of a round after its stop comes back, and each stage's data loads only for live words.
module psa_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_live,
  input  logic [31:0] trace_word,
  input  logic [31:0] bank_dout,
  input  logic        point_enable,
  input  logic [31:0] event_best,
  output logic        stop,
  output logic        stop_parity,
  output logic        result_valid,
  output logic        result_candidate,
  output logic [31:0] result_sum,
  output logic [5:0]  result_count
);

  // result_valid is high this many cycles after the cycle that carries word_last
  /* verilator lint_off UNUSEDPARAM */
  localparam int RESULT_LATENCY = 6;
  /* verilator lint_on UNUSEDPARAM */

  // round's best and enable, taken with the first word
  logic [31:0] pending_best;
  logic        pending_enable;

  always_ff @(posedge clk) begin
    if (word_valid & word_first) begin
      pending_best <= event_best;
      pending_enable <= point_enable;
    end
  end

  // capture stage
  // The bank output arrives late in the cycle, so it goes straight into a flop.
  logic        capture_valid;
  logic        capture_live;
  logic        capture_first;
  logic        capture_last;
  logic [31:0] capture_trace;
  logic [31:0] capture_basis;
  logic        capture_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_live <= 1'b0;
    end else begin
      capture_valid <= word_valid;
      capture_live <= word_live;
    end
  end

  always_ff @(posedge clk) begin
    capture_first <= word_first;
    capture_last <= word_last;
  end

  psa_clock_gate u_capture_gate (
    .clk    (clk),
    .enable (word_live),
    .scan_en(scan_en),
    .gclk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_trace <= trace_word;
    capture_basis <= bank_dout;
  end

  // residual magnitudes
  logic        [15:0] magnitude [2];
  logic signed [16:0] forward [2];
  logic signed [16:0] backward [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      forward[h] = 17'(signed'(capture_trace[16*h +: 16])) - 17'(signed'(capture_basis[16*h +: 14]));
      backward[h] = 17'(signed'(capture_basis[16*h +: 14])) - 17'(signed'(capture_trace[16*h +: 16]));
      magnitude[h] = forward[h][16] ? backward[h][15:0] : forward[h][15:0];
    end
  end

  logic        residual_valid;
  logic        residual_live;
  logic        residual_first;
  logic        residual_last;
  logic [15:0] residual [2];
  logic        residual_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
      residual_live <= 1'b0;
    end else begin
      residual_valid <= capture_valid;
      residual_live <= capture_live;
    end
  end

  always_ff @(posedge clk) begin
    residual_first <= capture_first;
    residual_last <= capture_last;
  end

  psa_clock_gate u_residual_gate (
    .clk    (clk),
    .enable (capture_live),
    .scan_en(scan_en),
    .gclk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual <= magnitude;
  end

  // partial squares
  // Each magnitude is split into bytes, so a square is high^2 * 2^16 + high*low * 2^9 + low^2. A magnitude is
  // at most 40959, so high^2 fits 15 bits, and bit 1 of a square is always 0. Neither bit is stored. The bits
  // of low^2 below 6 cannot carry into the kept bits of the sum, so they are dropped here.
  logic        partial_valid;
  logic        partial_live;
  logic        partial_first;
  logic        partial_last;
  logic        partial_clock;
  logic [15:0] high_square [2];
  logic [15:0] low_square [2];
  logic [13:0] partial_high [2];
  logic [15:0] partial_cross [2];
  logic [9:0]  partial_low [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      high_square[h] = 16'(residual[h][15:8]) * 16'(residual[h][15:8]);
      low_square[h] = 16'(residual[h][7:0]) * 16'(residual[h][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_live <= 1'b0;
    end else begin
      partial_valid <= residual_valid;
      partial_live <= residual_live;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= residual_first;
    partial_last <= residual_last;
  end

  psa_clock_gate u_partial_gate (
    .clk    (clk),
    .enable (residual_live),
    .scan_en(scan_en),
    .gclk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int h = 0; h < 2; h++) begin
      partial_high[h] <= {high_square[h][14:2], high_square[h][0]};
      partial_cross[h] <= 16'(residual[h][15:8]) * 16'(residual[h][7:0]);
      partial_low[h] <= low_square[h][15:6];
    end
  end

  // The previous round's last word is at the loop at the latest, so the new best can be loaded here.
  logic [31:0] round_best;
  logic        round_enable;

  always_ff @(posedge clk) begin
    if (partial_valid & partial_first) begin
      round_best <= pending_best;
      round_enable <= pending_enable;
    end
  end

  // squares, 6 LSBs dropped
  // A square is below 2^31, so it fits 25 bits after the drop.
  logic [24:0] high_term [2];
  logic [24:0] square_next [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      high_term[h] = {partial_high[h][13:1], 1'b0, partial_high[h][0], 10'd0};
      square_next[h] = high_term[h] + {6'd0, partial_cross[h], 3'd0} + {15'd0, partial_low[h]};
    end
  end

  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [24:0] square [2];
  logic        square_clock;

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    square_first <= partial_first;
    square_last <= partial_last;
  end

  // A dead word leaves the squares as they were, which the loop ignores because the lane has stopped.
  psa_clock_gate u_square_gate (
    .clk    (clk),
    .enable (partial_live),
    .scan_en(scan_en),
    .gclk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    for (int h = 0; h < 2; h++)
      square[h] <= square_next[h];
  end

  // lane clock gate
  // Words that follow a stop are dropped by keeping the gate closed, and reset must see the gated flops.
  logic        stopped;
  logic        sum_load;
  logic        sum_clock;

  assign sum_load = square_valid & (square_first | ~stopped);

  psa_clock_gate u_gate (
    .clk    (clk),
    .enable (rst | sum_load),
    .scan_en(scan_en),
    .gclk   (sum_clock)
  );

  // loop: saturating add and compare
  // One carry-save level reduces sum + square0 + square1 to two terms. The compare takes a second level
  // with ~best and needs only the sign of the 34-bit difference, so it runs beside the adder, not after it.
  logic [31:0] sum;
  logic [5:0]  count;
  logic [31:0] base;
  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [32:0] total;
  logic [31:0] next_sum;
  logic [32:0] compare_a;
  logic [32:0] compare_b;
  logic [32:0] compare_c;
  logic [32:0] compare_sum;
  logic [32:0] compare_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        reached;

  assign base = square_first ? 32'd0 : sum;

  assign square_a = {7'd0, square[0]};
  assign square_b = {7'd0, square[1]};
  assign save_sum = base ^ square_a ^ square_b;
  assign save_carry = (base & square_a) | (base & square_b) | (square_a & square_b);

  assign total = {1'b0, save_sum} + {save_carry, 1'b0};
  assign next_sum = total[32] ? 32'hFFFF_FFFF : total[31:0];

  // total - best >= 0
  // Bit 33 of the sum term is the sign extension of ~best, and the +1 of the negation takes the free LSB of
  // the carry term.
  assign compare_a = {1'b0, save_sum};
  assign compare_b = {save_carry, 1'b0};
  assign compare_c = ~{1'b0, round_best};
  assign compare_sum = compare_a ^ compare_b ^ compare_c;
  assign compare_carry = (compare_a & compare_b) | (compare_a & compare_c) | (compare_b & compare_c);
  assign difference = {1'b1, compare_sum} + {compare_carry, 1'b1};
  assign reached = ~difference[33];

  // A disabled point stops at its first word with a count of 0. Reset leaves the lane stopped, so no word
  // is added before a round's first word.
  always_ff @(posedge sum_clock) begin
    if (rst)
      stopped <= 1'b1;
    else
      stopped <= reached | ~round_enable;
  end

  always_ff @(posedge sum_clock) begin
    sum <= next_sum;
    count <= square_first ? {5'd0, round_enable} : count + 6'd1;
  end

  // round parity, toggled by each round's first word in step with the stop it comes with
  always_ff @(posedge clk) begin
    if (rst)
      stop_parity <= 1'b0;
    else if (square_valid & square_first)
      stop_parity <= ~stop_parity;
  end

  assign stop = stopped;

  // result
  logic done;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      result_valid <= 1'b0;
      result_candidate <= 1'b0;
    end else begin
      done <= square_valid & square_last;
      result_valid <= done;
      if (done)
        result_candidate <= ~stopped;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      result_sum <= sum;
      result_count <= count;
    end
  end

endmodule
