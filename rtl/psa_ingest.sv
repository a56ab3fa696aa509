// Ingest holds one raw event in a 120-sample chain and writes the six corrected traces to the trace
// buffer, one sample per cycle with the output trace outermost. Beats shift into the chain four samples
// at a time, and while we compute, the chain recirculates by one beat every four cycles, so chain trace t
// always presents sample n of trace (t + i) mod 6 at one of four fixed places during output trace i.
// Each sample then passes the crosstalk products and sum, the gain products, and the rounding and
// saturation, and every pair of samples is written as one trace-buffer word.
module psa_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        coef_valid,
  input  logic [3:0]  coef_beat,
  input  logic [63:0] coef_data,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  input  logic [15:0] beat_gain,
  input  logic [2:0]  beat_slot,
  output logic        beat_ready,
  output logic        tbuf_write,
  output logic [8:0]  tbuf_addr,
  output logic [31:0] tbuf_data,
  output logic        event_done,
  output logic        idle
);

  localparam int TRACES = 6;
  localparam int SAMPLES = 20;
  localparam int BEATS = 30;
  localparam int CHAIN = TRACES * SAMPLES;
  localparam int COEFS = TRACES * TRACES;
  localparam int COEF_BEATS = COEFS / 4;
  localparam int WORDS = TRACES * SAMPLES / 2;

  // load and compute sequence
  logic       take;
  logic [4:0] load_count;
  logic       load_last;
  logic       computing;
  logic       compute_next;
  logic [2:0] trace_index;
  logic [2:0] trace_next;
  logic [4:0] sample_index;
  logic       trace_last;
  logic       sample_last;

  assign take = beat_valid & beat_ready;
  assign load_last = load_count == 5'(BEATS - 1);
  assign trace_last = trace_index == 3'(TRACES - 1);
  assign sample_last = sample_index == 5'(SAMPLES - 1);
  assign compute_next = computing ? ~(trace_last & sample_last) : take & load_last;

  always_comb begin
    trace_next = trace_index;
    if (computing & sample_last)
      trace_next = trace_last ? '0 : trace_index + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
      load_count <= '0;
      computing <= 1'b0;
      trace_index <= '0;
      sample_index <= '0;
    end else begin
      beat_ready <= ~compute_next;
      computing <= compute_next;
      trace_index <= trace_next;

      if (take)
        load_count <= load_last ? '0 : load_count + 5'd1;

      if (computing)
        sample_index <= sample_last ? '0 : sample_index + 5'd1;
    end
  end

  // Gain and slot wait here while their event loads, then move to the computing copy. The next event
  // finishes loading at least 30 cycles after the last sample issues, so the computing copy outlasts
  // the pipeline tail.
  logic [15:0] pending_gain;
  logic [2:0]  pending_slot;
  logic [15:0] event_gain;
  logic [2:0]  event_slot;

  always_ff @(posedge clk) begin
    if (take & beat_first) begin
      pending_gain <= beat_gain;
      pending_slot <= beat_slot;
    end

    if (take & load_last) begin
      event_gain <= pending_gain;
      event_slot <= pending_slot;
    end
  end

  // raw sample chain
  logic                    chain_enable;
  logic                    chain_clock;
  logic [CHAIN-1:0][13:0]  chain;
  logic [3:0][13:0]        beat_samples;

  assign chain_enable = take | (computing & (sample_index[1:0] == 2'd3)) | rst;

  psa_clock_gate u_chain_gate (
    .clk(clk),
    .enable(chain_enable),
    .scan_en(scan_en),
    .gclk(chain_clock)
  );

  for (genvar q = 0; q < 4; q++) begin : g_beat_lane
    assign beat_samples[q] = beat_data[16*q +: 14];
  end

  always_ff @(posedge chain_clock) begin
    chain <= {computing ? chain[3:0] : beat_samples, chain[CHAIN-1:4]};
  end

  // Matrix registers, one clock gate per coefficient beat, so that a beat write needs no hold
  // multiplexer on the other 32 coefficients.
  logic [15:0] coef [COEFS];

  for (genvar k = 0; k < COEF_BEATS; k++) begin : g_coef_beat
    logic        coef_enable;
    logic        coef_clock;
    logic [15:0] word [4];

    assign coef_enable = (coef_valid & (coef_beat == 4'(k))) | rst;

    psa_clock_gate u_coef_gate (
      .clk(clk),
      .enable(coef_enable),
      .scan_en(scan_en),
      .gclk(coef_clock)
    );

    for (genvar q = 0; q < 4; q++) begin : g_lane
      localparam int INDEX = 4 * k + q;

      always_ff @(posedge coef_clock) begin
        if (rst)
          word[q] <= (INDEX % (TRACES + 1) == 0) ? 16'h7fff : 16'h0000;
        else
          word[q] <= coef_data[16*q +: 16];
      end

      assign coef[INDEX] = word[q];
    end
  end

  // Pipeline clock. It also runs at the last beat of a load, so that the coefficient taps of trace 0
  // pick up any matrix written while idle.
  logic product_end;
  logic sum_end;
  logic scale_end;
  logic pipe_enable;
  logic pipe_clock;

  assign pipe_enable = (take & load_last) | computing | product_end | sum_end | scale_end | rst;

  psa_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gclk(pipe_clock)
  );

  // Coefficient taps, one cycle ahead of the samples, so the 6:1 select stays out of the product stage
  logic signed [15:0] coef_tap [TRACES];

  always_ff @(posedge pipe_clock) begin
    for (int t = 0; t < TRACES; t++) begin
      coef_tap[t] <= coef[t];
      for (int i = 1; i < TRACES; i++) begin
        if (trace_next == 3'(i))
          coef_tap[t] <= coef[TRACES*i + (t + i) % TRACES];
      end
    end
  end

  // sample taps
  logic signed [13:0] sample_tap [TRACES];

  always_comb begin
    for (int t = 0; t < TRACES; t++) begin
      logic [3:0][13:0] window;
      window = chain[SAMPLES*t +: 4];
      sample_tap[t] = window[sample_index[1:0]];
    end
  end

  // crosstalk products
  logic signed [29:0] product [TRACES];

  always_ff @(posedge pipe_clock) begin
    for (int t = 0; t < TRACES; t++)
      product[t] <= sample_tap[t] * coef_tap[t];
  end

  // crosstalk sum
  logic signed [31:0] product_sum;
  logic signed [31:0] crosstalk;

  always_comb begin
    product_sum = '0;
    for (int t = 0; t < TRACES; t++)
      product_sum = product_sum + 32'(product[t]);
  end

  always_ff @(posedge pipe_clock) begin
    crosstalk <= product_sum;
  end

  // gain products, split at gain bit 8
  logic signed [39:0] scaled_low;
  logic signed [39:0] scaled_high;

  always_ff @(posedge pipe_clock) begin
    scaled_low <= crosstalk * $signed({1'b0, event_gain[7:0]});
    scaled_high <= crosstalk * $signed({1'b0, event_gain[15:8]});
  end

  // Round half up at bit 27 and saturate to 16 bits, the only rounding of the stage (Finite Word Length
  // Effects in IIR Filters, section 2.2.2)
  logic signed [47:0] rounded;
  logic               overflow;
  logic        [15:0] corrected;
  logic        [15:0] corrected_even;

  assign rounded = (48'(scaled_high) <<< 8) + 48'(scaled_low) + (48'sd1 <<< 26);
  assign overflow = rounded[46:42] != {5{rounded[47]}};
  assign corrected = overflow ? {rounded[47], {15{~rounded[47]}}} : rounded[42:27];

  always_ff @(posedge pipe_clock) begin
    corrected_even <= corrected;
    tbuf_data <= {corrected, corrected_even};
  end

  // odd samples by stage, word writes and event end
  logic [5:0] word_count;
  logic       word_last;

  assign word_last = word_count == 6'(WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      product_end <= 1'b0;
      sum_end <= 1'b0;
      scale_end <= 1'b0;
      tbuf_write <= 1'b0;
      word_count <= '0;
      event_done <= 1'b0;
    end else begin
      product_end <= computing & sample_index[0];
      sum_end <= product_end;
      scale_end <= sum_end;
      tbuf_write <= scale_end;
      event_done <= tbuf_write & word_last;

      if (tbuf_write)
        word_count <= word_last ? '0 : word_count + 6'd1;
    end
  end

  assign tbuf_addr = {event_slot, word_count};
  assign idle = ~(computing | (load_count != '0) | product_end | sum_end | scale_end | tbuf_write
                  | event_done);

endmodule
