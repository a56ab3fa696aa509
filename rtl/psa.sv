// PSA engine: chi-square grid search over LANES basis banks against an ingested trace buffer.
// Events pass the packet decoder and ingest into the trace buffer, the basis stream fills the
// banks through the loader, and the sequencer broadcasts each trace word to the lanes while
// every bank feeds its own lane. The reduction keeps each event's best in a table, and the
// result formatter sends one beat per event.
// The lane count is the block's size parameter. The six-lane grades build the default; the seven-lane
// derivative psa7 defines PSA_LANES as 7 in its design description, since the bench instantiates the top with
// its defaults. The single-port derivative psa-sp defines PSA_SRAM_SP, which builds each memory from two
// single-port SRAMs (psa_sram.sv).
`ifndef PSA_LANES
`define PSA_LANES 6
`endif

module psa #(
  parameter int LANES = `PSA_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] evt_tdata,
  input  logic        evt_tvalid,
  input  logic        evt_tlast,
  output logic        evt_tready,

  input  logic [63:0] bas_tdata,
  input  logic        bas_tvalid,
  input  logic        bas_tlast,
  output logic        bas_tready,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  if (LANES < 4 || LANES > 7) begin : g_lanes_check
    $error("LANES must be 4 to 7");
  end

  // reset tree, one flop per unit
  localparam int UNIT_EVENT_INPUT = 0;
  localparam int UNIT_PACKET = 1;
  localparam int UNIT_INGEST = 2;
  localparam int UNIT_BASIS_INPUT = 3;
  localparam int UNIT_LOADER = 4;
  localparam int UNIT_SEQUENCER = 5;
  localparam int UNIT_REDUCE = 6;
  localparam int UNIT_RESULT = 7;
  localparam int UNIT_LANE = 8;
  localparam int UNITS = UNIT_LANE + LANES;

  logic [UNITS-1:0] rst;
  logic             port_enable;

  psa_reset #(
    .UNITS(UNITS)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .port_enable(port_enable)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 6'd0;

  // event path
  logic        event_valid;
  logic [63:0] event_data;
  logic        event_last;
  logic        event_ready;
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
  logic        group_open_ready;
  logic        group_close_valid;
  logic [2:0]  group_close_events;
  logic [11:0] group_close_points;
  logic        group_close_half;
  logic        trace_half_free;
  logic        trace_half_free_index;
  logic        tbuf_write;
  logic [8:0]  tbuf_write_addr;
  logic [31:0] tbuf_write_data;
  logic        event_done;

  psa_stream_in u_event_input (
    .clk        (clk),
    .rst        (rst[UNIT_EVENT_INPUT]),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .tdata      (evt_tdata),
    .tvalid     (evt_tvalid),
    .tlast      (evt_tlast),
    .tready     (evt_tready),
    .out_valid  (event_valid),
    .out_data   (event_data),
    .out_last   (event_last),
    .out_ready  (event_ready)
  );

  psa_packet #(
    .LANES(LANES)
  ) u_packet (
    .clk                  (clk),
    .rst                  (rst[UNIT_PACKET]),
    .in_valid             (event_valid),
    .in_data              (event_data),
    .in_last              (event_last),
    .in_ready             (event_ready),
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

  psa_ingest u_ingest (
    .clk       (clk),
    .rst       (rst[UNIT_INGEST]),
    .scan_en   (scan_en),
    .coef_valid(coef_valid),
    .coef_beat (coef_beat),
    .coef_data (coef_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data (beat_data),
    .beat_gain (beat_gain),
    .beat_slot (beat_slot),
    .beat_ready(beat_ready),
    .tbuf_write(tbuf_write),
    .tbuf_addr (tbuf_write_addr),
    .tbuf_data (tbuf_write_data),
    .event_done(event_done),
    .idle      (ingest_idle)
  );

  // trace buffer
  logic        tbuf_read;
  logic [8:0]  tbuf_read_addr;
  logic [31:0] tbuf_read_data;

  // The trace buffer skips a word that no lane will use: one that is not a round's first word, after a
  // word that every lane's read stage had already dropped.
  logic             bank_read_first;
  logic [LANES-1:0] lane_reading;
  logic             tbuf_read_used;

  assign tbuf_read_used = tbuf_read & (bank_read_first | (|lane_reading));

  psa_sram u_trace_buffer (
    .clk       (clk),
`ifdef PSA_SRAM_SP
    .rst_write (rst[UNIT_INGEST]),
    .rst_read  (rst[UNIT_SEQUENCER]),
    .scan_en   (scan_en),
`endif
    .write     (tbuf_write),
    .write_addr(tbuf_write_addr),
    .write_data(tbuf_write_data),
    .read      (tbuf_read_used),
    .read_addr (tbuf_read_addr),
    .read_data (tbuf_read_data)
  );

  // basis path
  logic                   basis_valid;
  logic [63:0]            basis_data;
  logic                   basis_ready;
  logic                   chunk_loaded;
  logic                   chunk_free;
  logic [LANES-1:0]       bank_write;
  logic [LANES-1:0][8:0]  bank_write_addr;
  logic [LANES-1:0][31:0] bank_write_data;

  // The loader frames a pass by count, so the basis tlast goes no further than the input stage.
  /* verilator lint_off PINCONNECTEMPTY */
  psa_stream_in u_basis_input (
    .clk        (clk),
    .rst        (rst[UNIT_BASIS_INPUT]),
    .rst_n      (rst_n),
    .port_enable(port_enable),
    .tdata      (bas_tdata),
    .tvalid     (bas_tvalid),
    .tlast      (bas_tlast),
    .tready     (bas_tready),
    .out_valid  (basis_valid),
    .out_data   (basis_data),
    .out_last   (),
    .out_ready  (basis_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  psa_loader #(
    .LANES(LANES)
  ) u_loader (
    .clk              (clk),
    .rst              (rst[UNIT_LOADER]),
    .scan_en          (scan_en),
    .in_valid         (basis_valid),
    .in_data          (basis_data),
    .in_ready         (basis_ready),
    .group_open_valid (group_open_valid),
    .group_open_points(group_open_points),
    .group_open_ready (group_open_ready),
    .chunk_free       (chunk_free),
    .chunk_loaded     (chunk_loaded),
    .bank_write       (bank_write),
    .bank_write_addr  (bank_write_addr),
    .bank_write_data  (bank_write_data)
  );

  // sequencer and broadcast
  logic             bank_read;
  logic [8:0]       bank_read_addr;
  logic             word_valid;
  logic             word_first;
  logic             word_last;
  logic [31:0]      trace_word;
  logic [LANES-1:0] point_enable;
  logic [31:0]      event_best;
  logic [2:0]       lookup_entry;
  logic [31:0]      lookup_sum;
  logic             table_init;
  logic             table_init_half;
  logic             entry_written;
  logic [2:0]       entry_written_index;
  logic             table_release;
  logic             table_release_half;
  logic [2:0]       tag_entry;
  logic [11:0]      tag_base;
  logic             tag_group_last;
  logic [2:0]       tag_events;

  psa_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (rst[UNIT_SEQUENCER]),
    .group_close_valid    (group_close_valid),
    .group_close_events   (group_close_events),
    .group_close_points   (group_close_points),
    .group_close_half     (group_close_half),
    .trace_half_free      (trace_half_free),
    .trace_half_free_index(trace_half_free_index),
    .event_done           (event_done),
    .chunk_loaded         (chunk_loaded),
    .chunk_free           (chunk_free),
    .tbuf_read            (tbuf_read),
    .tbuf_read_addr       (tbuf_read_addr),
    .tbuf_read_data       (tbuf_read_data),
    .bank_read            (bank_read),
    .bank_read_first      (bank_read_first),
    .bank_read_addr       (bank_read_addr),
    .word_valid           (word_valid),
    .word_first           (word_first),
    .word_last            (word_last),
    .trace_word           (trace_word),
    .point_enable         (point_enable),
    .event_best           (event_best),
    .lookup_entry         (lookup_entry),
    .lookup_sum           (lookup_sum),
    .table_init           (table_init),
    .table_init_half      (table_init_half),
    .entry_written        (entry_written),
    .entry_written_index  (entry_written_index),
    .table_release        (table_release),
    .table_release_half   (table_release_half),
    .tag_entry            (tag_entry),
    .tag_base             (tag_base),
    .tag_group_last       (tag_group_last),
    .tag_events           (tag_events)
  );

  // banks and lanes
  // Every lane gives its result in the same cycle, so only lane 0's valid is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] lane_candidate;
  logic [31:0]      lane_sum [LANES];
  logic [5:0]       lane_count [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        read_copy;
    logic [8:0]  read_addr_copy;
    logic [31:0] bank_dout;
    logic        word_live;
    logic        lane_stop;
    logic        lane_stop_parity;

    // read stage
    // A word is live from its round's first word until a stop of the same round comes back from the loop,
    // and only live words are read. The stop is re-registered here, so it drops the read of the eighth word
    // after the one that stopped the lane. It carries its round's parity, since it can arrive while this
    // stage is already reading the next round, and must then be ignored.
    logic live;
    logic read_parity;
    logic stop_seen;
    logic stop_parity;
    logic stop_match;
    logic live_next;

    assign stop_match = stop_seen & (stop_parity == read_parity);
    assign live_next = bank_read_first | (live & ~stop_match);
    assign lane_reading[lane] = live;

    // Each bank gets its own copy of the read address so that the flops sit at its pins.
    always_ff @(posedge clk) begin
      if (rst[UNIT_LANE + lane]) begin
        read_copy <= 1'b0;
        live <= 1'b1;
        read_parity <= 1'b0;
        stop_seen <= 1'b0;
        stop_parity <= 1'b0;
        word_live <= 1'b0;
      end else begin
        read_copy <= bank_read & live_next;
        live <= live_next;
        if (bank_read_first)
          read_parity <= ~read_parity;
        stop_seen <= lane_stop;
        stop_parity <= lane_stop_parity;
        word_live <= read_copy;
      end
      read_addr_copy <= bank_read_addr;
    end

    psa_sram u_bank (
      .clk       (clk),
`ifdef PSA_SRAM_SP
      .rst_write (rst[UNIT_LOADER]),
      .rst_read  (rst[UNIT_LANE + lane]),
      .scan_en   (scan_en),
`endif
      .write     (bank_write[lane]),
      .write_addr(bank_write_addr[lane]),
      .write_data(bank_write_data[lane]),
      .read      (read_copy),
      .read_addr (read_addr_copy),
      .read_data (bank_dout)
    );

    psa_lane u_lane (
      .clk             (clk),
      .rst             (rst[UNIT_LANE + lane]),
      .scan_en         (scan_en),
      .word_valid      (word_valid),
      .word_first      (word_first),
      .word_last       (word_last),
      .word_live       (word_live),
      .trace_word      (trace_word),
      .bank_dout       (bank_dout),
      .point_enable    (point_enable[lane]),
      .event_best      (event_best),
      .stop            (lane_stop),
      .stop_parity     (lane_stop_parity),
      .result_valid    (lane_valid[lane]),
      .result_candidate(lane_candidate[lane]),
      .result_sum      (lane_sum[lane]),
      .result_count    (lane_count[lane])
    );
  end

  // reduction and best table
  logic        group_done;
  logic        group_done_half;
  logic [2:0]  group_done_events;
  logic [2:0]  drain_entry;
  logic [31:0] drain_sum;
  logic [11:0] drain_index;
  logic [19:0] drain_count;

  psa_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk                (clk),
    .rst                (rst[UNIT_REDUCE]),
    .result_valid       (lane_valid[0]),
    .result_candidate   (lane_candidate),
    .result_sum         (lane_sum),
    .result_count       (lane_count),
    .tag_entry          (tag_entry),
    .tag_base           (tag_base),
    .tag_group_last     (tag_group_last),
    .tag_events         (tag_events),
    .table_init         (table_init),
    .table_init_half    (table_init_half),
    .entry_written      (entry_written),
    .entry_written_index(entry_written_index),
    .group_done         (group_done),
    .group_done_half    (group_done_half),
    .group_done_events  (group_done_events),
    .lookup_entry       (lookup_entry),
    .lookup_sum         (lookup_sum),
    .drain_entry        (drain_entry),
    .drain_sum          (drain_sum),
    .drain_index        (drain_index),
    .drain_count        (drain_count)
  );

  psa_result u_result (
    .clk               (clk),
    .rst               (rst[UNIT_RESULT]),
    .rst_n             (rst_n),
    .port_enable       (port_enable),
    .group_done        (group_done),
    .group_done_half   (group_done_half),
    .group_done_events (group_done_events),
    .drain_entry       (drain_entry),
    .drain_sum         (drain_sum),
    .drain_index       (drain_index),
    .drain_count       (drain_count),
    .table_release     (table_release),
    .table_release_half(table_release_half),
    .res_tvalid        (res_tvalid),
    .res_tdata         (res_tdata),
    .res_tready        (res_tready)
  );

endmodule
