// The sequencer runs the search. Closed groups wait in a small FIFO until ingest has
// written their events and their best-table half has drained. For each chunk, slot
// and event it then issues one 60-cycle round of trace-buffer and bank reads, and a
// broadcast stage hands the trace word, the round controls and the event's best to
// every lane in the cycle in which the banks' read data arrive. The next round is
// worked out and checked while the current one runs, so rounds follow with no gap.
module psa_sequencer #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst,

  // groups from the packet decoder
  input  logic             group_close_valid,
  input  logic [2:0]       group_close_events,
  input  logic [11:0]      group_close_points,
  input  logic             group_close_half,
  output logic             trace_half_free,
  output logic             trace_half_free_index,

  // ingest and loader handshakes
  input  logic             event_done,
  input  logic             chunk_loaded,
  output logic             chunk_free,

  // trace buffer read port
  output logic             tbuf_read,
  output logic [8:0]       tbuf_read_addr,
  input  logic [31:0]      tbuf_read_data,

  // bank read address, copied per bank at the top
  output logic             bank_read,
  output logic             bank_read_first,
  output logic [8:0]       bank_read_addr,

  // lane broadcast
  output logic             word_valid,
  output logic             word_first,
  output logic             word_last,
  output logic [31:0]      trace_word,
  output logic [LANES-1:0] point_enable,
  output logic [31:0]      event_best,

  // best table
  output logic [2:0]       lookup_entry,
  input  logic [31:0]      lookup_sum,
  output logic             table_init,
  output logic             table_init_half,
  input  logic             entry_written,
  input  logic [2:0]       entry_written_index,
  input  logic             table_release,
  input  logic             table_release_half,

  // tag of the last finished round, held until the next round finishes
  output logic [2:0]       tag_entry,
  output logic [11:0]      tag_base,
  output logic             tag_group_last,
  output logic [2:0]       tag_events
);

  localparam int CHUNK_POINTS = 4 * LANES;
  localparam logic [5:0] LAST_WORD = 6'd59;

  // group FIFO
  logic [2:0]  fifo_events [2];
  logic [11:0] fifo_points [2];
  logic        fifo_half [2];
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [1:0]  fifo_count;

  // unit bookkeeping
  logic [3:0]  events_written;
  logic [1:0]  chunks_loaded;
  logic        bank_half;
  logic [1:0]  table_busy;
  logic [7:0]  entry_busy;

  // next round
  logic        next_valid;
  logic        next_settled;
  logic        next_ready;
  logic        next_group_first;
  logic [1:0]  next_event;
  logic [1:0]  next_slot;
  logic [12:0] next_chunk_base;
  logic [12:0] next_slot_base;
  logic        group_half;
  logic [2:0]  group_events;
  logic [11:0] group_points;
  logic [LANES-1:0] next_enable;
  logic        next_chunk_last;

  // current round
  logic        run;
  logic [5:0]  word;
  logic [2:0]  current_entry;
  logic [1:0]  current_slot;
  logic        current_bank_half;
  logic [11:0] current_base;
  logic [LANES-1:0] current_enable;
  logic        current_chunk_done;
  logic        current_group_done;
  logic [2:0]  current_events;

  // read and delay stages
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_free_chunk;
  logic        read_free_trace;
  logic        delay_valid;
  logic        delay_first;
  logic        delay_last;
  logic        delay_free_chunk;

  logic        fifo_push;
  logic        fifo_pop;
  logic        next_chunk_first;
  logic        next_slot_done;
  logic        next_chunk_done;
  logic        next_group_done;
  logic [2:0]  next_entry;
  logic        round_last_word;
  logic        start;
  logic        load_group;
  logic        ready;

  assign next_chunk_first = (next_slot == 2'd0) && (next_event == 2'd0);
  assign next_slot_done = {1'b0, next_event} == group_events - 3'd1;
  assign next_chunk_done = next_slot_done && (next_slot == 2'd3);
  assign next_group_done = next_chunk_done && next_chunk_last;
  assign next_entry = {group_half, next_event};

  // round start, decided one cycle ahead
  assign round_last_word = run && (word == LAST_WORD);
  assign start = next_ready && (!run || round_last_word);
  assign load_group = (fifo_count != 2'd0) && (!next_valid || (start && next_group_done));

  assign ready = next_valid
              && next_settled
              && !start
              && (!next_chunk_first || (chunks_loaded != 2'd0))
              && (!next_group_first || (events_written >= {1'b0, group_events} && !table_busy[group_half]))
              && !entry_busy[next_entry];

  // group FIFO
  assign fifo_push = group_close_valid;
  assign fifo_pop = load_group;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_events[fifo_write_pointer] <= group_close_events;
      fifo_points[fifo_write_pointer] <= group_close_points;
      fifo_half[fifo_write_pointer] <= group_close_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  // written events, loaded chunks, table halves and entries
  always_ff @(posedge clk) begin
    if (rst) begin
      events_written <= 4'd0;
      chunks_loaded <= 2'd0;
      bank_half <= 1'b0;
      table_busy <= 2'b00;
      entry_busy <= 8'h00;
    end else begin
      events_written <= events_written
                      + {3'd0, event_done}
                      - ((start && next_group_first) ? {1'b0, group_events} : 4'd0);
      chunks_loaded <= chunks_loaded
                     + {1'b0, chunk_loaded}
                     - {1'b0, start && next_chunk_first};
      if (start && next_chunk_first) begin
        bank_half <= ~bank_half;
      end
      for (int half = 0; half < 2; half++) begin
        if (start && next_group_first && (group_half == half[0])) begin
          table_busy[half] <= 1'b1;
        end else if (table_release && (table_release_half == half[0])) begin
          table_busy[half] <= 1'b0;
        end
      end
      for (int entry = 0; entry < 8; entry++) begin
        if (start && (next_entry == entry[2:0])) begin
          entry_busy[entry] <= 1'b1;
        end else if (entry_written && (entry_written_index == entry[2:0])) begin
          entry_busy[entry] <= 1'b0;
        end
      end
    end
  end

  // next round position
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_settled <= 1'b0;
      next_ready <= 1'b0;
      next_group_first <= 1'b0;
      next_event <= 2'd0;
      next_slot <= 2'd0;
    end else begin
      next_settled <= !(start || load_group);
      next_ready <= ready;
      if (load_group) begin
        next_valid <= 1'b1;
        next_group_first <= 1'b1;
        next_event <= 2'd0;
        next_slot <= 2'd0;
      end else if (start) begin
        next_group_first <= 1'b0;
        if (next_group_done) begin
          next_valid <= 1'b0;
        end else if (!next_slot_done) begin
          next_event <= next_event + 2'd1;
        end else begin
          next_event <= 2'd0;
          next_slot <= next_slot + 2'd1;
        end
      end
    end
  end

  // group fields and point bases
  always_ff @(posedge clk) begin
    if (load_group) begin
      group_half <= fifo_half[fifo_read_pointer];
      group_events <= fifo_events[fifo_read_pointer];
      group_points <= fifo_points[fifo_read_pointer];
      next_chunk_base <= 13'd0;
      next_slot_base <= 13'd0;
    end else if (start && next_slot_done) begin
      if (next_slot != 2'd3) begin
        next_slot_base <= next_slot_base + 13'(LANES);
      end else begin
        next_chunk_base <= next_chunk_base + 13'(CHUNK_POINTS);
        next_slot_base <= next_chunk_base + 13'(CHUNK_POINTS);
      end
    end
  end

  // point enables and last chunk, settled one cycle after every change
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_enable[lane] <= next_slot_base + 13'(lane) <= {1'b0, group_points};
    end
    next_chunk_last <= next_chunk_base + 13'(CHUNK_POINTS) > {1'b0, group_points};
  end

  // current round
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      word <= 6'd0;
    end else if (start) begin
      run <= 1'b1;
      word <= 6'd0;
    end else if (round_last_word) begin
      run <= 1'b0;
    end else if (run) begin
      word <= word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_entry <= next_entry;
      current_slot <= next_slot;
      if (next_chunk_first) begin
        current_bank_half <= bank_half;
      end
      current_base <= next_slot_base[11:0];
      current_enable <= next_enable;
      current_chunk_done <= next_chunk_done;
      current_group_done <= next_group_done;
      current_events <= group_events;
    end
  end

  // best-table initialization at group start
  always_ff @(posedge clk) begin
    if (rst) begin
      table_init <= 1'b0;
    end else begin
      table_init <= start && next_group_first;
    end
    table_init_half <= group_half;
  end

  // round tag for the reduction
  always_ff @(posedge clk) begin
    if (round_last_word) begin
      tag_entry <= current_entry;
      tag_base <= current_base;
      tag_group_last <= current_group_done;
      tag_events <= current_events;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_free_chunk <= 1'b0;
      read_free_trace <= 1'b0;
    end else begin
      read_valid <= run;
      read_first <= run && (word == 6'd0);
      read_last <= round_last_word;
      read_free_chunk <= round_last_word && current_chunk_done;
      read_free_trace <= round_last_word && current_group_done;
    end
    tbuf_read_addr <= {current_entry, word};
    bank_read_addr <= {current_bank_half, current_slot, word};
  end

  assign tbuf_read = read_valid;
  assign bank_read = read_valid;
  assign bank_read_first = read_first;

  // delay stage, while the bank address passes its per-bank copy
  // The free index is forced low between pulses because the read address is not
  // reset, and the packet decoder uses the index as a shift amount.
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      delay_first <= 1'b0;
      delay_last <= 1'b0;
      delay_free_chunk <= 1'b0;
      trace_half_free <= 1'b0;
      trace_half_free_index <= 1'b0;
    end else begin
      delay_valid <= read_valid;
      delay_first <= read_first;
      delay_last <= read_last;
      delay_free_chunk <= read_free_chunk;
      trace_half_free <= read_free_trace;
      trace_half_free_index <= read_free_trace && tbuf_read_addr[8];
    end
  end

  // broadcast stage, in step with the banks' read data
  // The trace buffer output goes straight into a flop because its clock-to-output
  // leaves no time for logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      chunk_free <= 1'b0;
    end else begin
      word_valid <= delay_valid;
      word_first <= delay_first;
      word_last <= delay_last;
      chunk_free <= delay_free_chunk;
    end
    trace_word <= tbuf_read_data;
    point_enable <= current_enable;
    event_best <= lookup_sum;
  end

  assign lookup_entry = current_entry;

endmodule
