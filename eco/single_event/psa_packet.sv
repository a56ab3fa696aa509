// The packet decoder reads the event stream one beat at a time and hands every event to ingest as exactly 30
// payload beats, padding short payloads with zero beats and dropping the rest of long ones. It groups events
// one to four at a time, gives each group a trace-buffer half and the grid size in force at its first event, and
// reports every group to the loader when it opens and to the sequencer when it closes. A matrix packet is held
// until ingest has finished every earlier event and then passed on as coefficient writes.
// Trial variant: a grid-size packet's bit 16 turns single-event groups on or off.
module psa_packet #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic        coef_valid,
  output logic [3:0]  coef_beat,
  output logic [63:0] coef_data,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [63:0] beat_data,
  output logic [15:0] beat_gain,
  output logic [2:0]  beat_slot,
  input  logic        beat_ready,
  input  logic        ingest_idle,
  output logic        group_open_valid,
  output logic [11:0] group_open_points,
  input  logic        group_open_ready,
  output logic        group_close_valid,
  output logic [2:0]  group_close_events,
  output logic [11:0] group_close_points,
  output logic        group_close_half,
  input  logic        trace_half_free,
  input  logic        trace_half_free_index
);

  localparam logic [11:0] RESET_POINTS = 12'(4 * LANES - 1);
  localparam logic [4:0] LAST_PAYLOAD_BEAT = 5'd29;
  localparam logic [4:0] MATRIX_BEATS = 5'd9;

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    PAYLOAD,
    PAD,
    MATRIX,
    DROP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [4:0]  beat_count;
  logic [63:0] data_q;
  logic [2:0]  slot_q;
  logic [11:0] grid_points;
  logic        group_open;
  logic [1:0]  event_index;
  logic        half;
  logic [1:0]  half_busy;
  logic        single_event;

  // The header is registered before it is decoded, which keeps the type decode off the input FIFO read path.
  logic        is_event;
  logic        is_matrix;
  logic        is_grid;
  logic        is_end;
  logic        header_flag;
  logic        header_last;
  logic [15:0] header_low;

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      is_event <= in_data[63:60] == 4'd0;
      is_matrix <= in_data[63:60] == 4'd1;
      is_grid <= in_data[63:60] == 4'd2;
      is_end <= in_data[63:60] == 4'd3;
      header_flag <= in_data[16];
      header_last <= in_last;
      header_low <= in_data[15:0];
    end
  end

  // header actions
  logic output_free;
  logic go;
  logic event_take;
  logic open_now;
  logic close_now;
  logic take;
  logic beat_out;
  logic last_beat;

  assign output_free = ~beat_valid | beat_ready;
  assign last_beat = beat_count == LAST_PAYLOAD_BEAT;

  always_comb begin
    if (is_event) begin
      go = group_open | (~half_busy[half] & group_open_ready);
    end else if (is_matrix) begin
      go = ~group_open & ingest_idle & ~beat_valid;
    end else if (is_grid) begin
      go = ~group_open;
    end else begin
      go = 1'b1;
    end
  end

  assign event_take = state == DECODE && is_event && go;
  assign open_now = event_take & ~group_open;
  assign close_now = (event_take && (event_index == 2'd3 || header_flag || single_event)) || (state == DECODE && group_open && (is_matrix || is_grid || is_end));

  always_comb begin
    case (state)
      HEADER: in_ready = 1'b1;
      PAYLOAD: in_ready = output_free;
      MATRIX: in_ready = 1'b1;
      DROP: in_ready = 1'b1;
      default: in_ready = 1'b0;
    endcase
  end

  assign take = in_valid & in_ready;
  assign beat_out = output_free && (state == PAD || (state == PAYLOAD && in_valid));

  // packet state
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (in_valid) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (go && is_event) begin
          state_next = header_last ? PAD : PAYLOAD;
        end else if (go && header_last) begin
          state_next = HEADER;
        end else if (go) begin
          state_next = is_matrix ? MATRIX : DROP;
        end
      end
      PAYLOAD: begin
        if (take && last_beat) begin
          state_next = in_last ? HEADER : DROP;
        end else if (take && in_last) begin
          state_next = PAD;
        end
      end
      PAD: begin
        if (beat_out && last_beat) begin
          state_next = HEADER;
        end
      end
      default: begin
        if (take && in_last) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // Payload beats count to 30, matrix beats stop counting at 9 so that a long matrix packet writes nothing more.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 5'd0;
    end else if (state == DECODE) begin
      beat_count <= 5'd0;
    end else if (beat_out || (state == MATRIX && in_valid && beat_count != MATRIX_BEATS)) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  // ingest beats and coefficient writes
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= beat_out;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= state == MATRIX && in_valid && beat_count != MATRIX_BEATS;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_out) begin
      data_q <= state == PAD ? 64'd0 : in_data;
      beat_first <= beat_count == 5'd0;
    end else if (state == MATRIX) begin
      data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    coef_beat <= beat_count[3:0];
  end

  always_ff @(posedge clk) begin
    if (event_take) begin
      slot_q <= {half, event_index};
    end
  end

  // The gain stays in the header register until the next header, which comes only after the first payload beat.
  assign coef_data = data_q;
  assign beat_data = data_q;
  assign beat_gain = header_low;
  assign beat_slot = slot_q;

  // grid size
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_points <= RESET_POINTS;
    end else if (state == DECODE && is_grid && go) begin
      grid_points <= header_low[11:0];
    end
  end

  // single-event groups
  // The type flags are one-hot, so the enable spells out the grid-size branch of go.
  always_ff @(posedge clk) begin
    if (rst) begin
      single_event <= 1'b0;
    end else if (state == DECODE && is_grid && !is_event && !is_matrix && !group_open) begin
      single_event <= header_flag;
    end
  end

  // grouping
  always_ff @(posedge clk) begin
    if (rst) begin
      group_open <= 1'b0;
      event_index <= 2'd0;
      half <= 1'b0;
    end else if (close_now) begin
      group_open <= 1'b0;
      event_index <= 2'd0;
      half <= ~half;
    end else if (event_take) begin
      group_open <= 1'b1;
      event_index <= event_index + 2'd1;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst) begin
        half_busy[h] <= 1'b0;
      end else if (open_now && half == 1'(h)) begin
        half_busy[h] <= 1'b1;
      end else if (trace_half_free && trace_half_free_index == 1'(h)) begin
        half_busy[h] <= 1'b0;
      end
    end
  end

  // group records
  always_ff @(posedge clk) begin
    if (rst) begin
      group_open_valid <= 1'b0;
      group_close_valid <= 1'b0;
    end else begin
      group_open_valid <= open_now;
      group_close_valid <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      group_close_events <= {1'b0, event_index} + {2'b00, event_take};
      group_close_half <= half;
    end
  end

  // A configuration packet closes the open group before it is taken, so the grid size cannot change under a group.
  assign group_open_points = grid_points;
  assign group_close_points = grid_points;

endmodule
