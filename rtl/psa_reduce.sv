// The reduction takes the lanes' results of one round, finds the smallest candidate
// sum in a three-level pipelined tree (the lower lane wins a tie) and adds up the
// pair counts on the way. The last stage writes the round's best-table entry: a
// candidate replaces the sum and index, since it is always below the best that the
// lanes compared with, and the count adds the round's pair counts. The table holds two
// groups of four events and is read by the sequencer and the result formatter.
module psa_reduce #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst,

  // lane results
  input  logic             result_valid,
  input  logic [LANES-1:0] result_candidate,
  input  logic [31:0]      result_sum [LANES],
  input  logic [5:0]       result_count [LANES],

  // round tag from the sequencer
  input  logic [2:0]       tag_entry,
  input  logic [11:0]      tag_base,
  input  logic             tag_group_last,
  input  logic [2:0]       tag_events,

  // table initialization and write-back
  input  logic             table_init,
  input  logic             table_init_half,
  output logic             entry_written,
  output logic [2:0]       entry_written_index,
  output logic             group_done,
  output logic             group_done_half,
  output logic [2:0]       group_done_events,

  // table reads
  input  logic [2:0]       lookup_entry,
  output logic [31:0]      lookup_sum,
  input  logic [2:0]       drain_entry,
  output logic [31:0]      drain_sum,
  output logic [11:0]      drain_index,
  output logic [19:0]      drain_count
);

  localparam int LEAVES = 8;
  localparam int LEVELS = 3;

  // tree nodes, level 0 being the captured lane results
  logic [LEVELS:0]  stage_valid;
  logic             node_candidate [LEVELS+1][LEAVES];
  logic [31:0]      node_sum [LEVELS+1][LEAVES];
  logic [2:0]       node_lane [LEVELS+1][LEAVES];
  logic [8:0]       node_count [LEVELS+1][LEAVES];

  // best table
  logic [31:0] best_sum [8];
  logic [11:0] best_index [8];
  logic [19:0] best_count [8];

  logic [31:0] final_sum;
  logic [2:0]  final_lane;
  logic [8:0]  final_count;
  logic        final_candidate;
  logic [19:0] entry_count;
  logic [20:0] count_sum;
  logic [19:0] count_total;

  // lane capture
  // Every lane gives its result in the same cycle, and a disabled point comes as a
  // stopped lane with a count of 0, so the lanes' results need no masking here.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= result_valid;
    end
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign node_lane[0][leaf] = 3'(leaf);

    if (leaf < LANES) begin : g_lane
      always_ff @(posedge clk) begin
        node_candidate[0][leaf] <= result_candidate[leaf];
        node_sum[0][leaf] <= result_sum[leaf];
        node_count[0][leaf] <= {3'd0, result_count[leaf]};
      end
    end else begin : g_pad
      assign node_candidate[0][leaf] = 1'b0;
      assign node_sum[0][leaf] = '1;
      assign node_count[0][leaf] = 9'd0;
    end
  end

  // minimum tree, one level per stage
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[level] <= 1'b0;
      end else begin
        stage_valid[level] <= stage_valid[level-1];
      end
    end

    for (genvar node = 0; node < (LEAVES >> level); node++) begin : g_node
      logic take_upper;

      assign take_upper = node_candidate[level-1][2*node+1]
                       && (!node_candidate[level-1][2*node]
                           || (node_sum[level-1][2*node+1] < node_sum[level-1][2*node]));

      always_ff @(posedge clk) begin
        node_candidate[level][node] <= node_candidate[level-1][2*node] || node_candidate[level-1][2*node+1];
        node_sum[level][node] <= take_upper ? node_sum[level-1][2*node+1] : node_sum[level-1][2*node];
        node_lane[level][node] <= take_upper ? node_lane[level-1][2*node+1] : node_lane[level-1][2*node];
        node_count[level][node] <= node_count[level-1][2*node] + node_count[level-1][2*node+1];
      end
    end

    for (genvar node = LEAVES >> level; node < LEAVES; node++) begin : g_unused
      assign node_candidate[level][node] = 1'b0;
      assign node_sum[level][node] = '0;
      assign node_lane[level][node] = '0;
      assign node_count[level][node] = '0;
    end
  end

  assign final_candidate = node_candidate[LEVELS][0];
  assign final_sum = node_sum[LEVELS][0];
  assign final_lane = node_lane[LEVELS][0];
  assign final_count = node_count[LEVELS][0];

  // event count
  // The entry's count is read one stage early to keep the table multiplexer and the
  // adder in separate cycles. The count saturates at 2^20-1 as specified, although
  // 4096 points of 60 pairs (245,760) never reach it.
  always_ff @(posedge clk) begin
    entry_count <= best_count[tag_entry];
  end

  assign count_sum = {1'b0, entry_count} + {12'd0, final_count};
  assign count_total = count_sum[20] ? 20'hFFFFF : count_sum[19:0];

  // table write-back and group start
  // The tag is read here without a copy: the sequencer holds it from this round's
  // last word to the next round's, at least 60 cycles, and the lane and tree latency
  // is far shorter.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (table_init && (table_init_half == entry[2])) begin
        best_sum[entry] <= '1;
        best_index[entry] <= 12'd0;
        best_count[entry] <= 20'd0;
      end else if (stage_valid[LEVELS] && (tag_entry == entry[2:0])) begin
        if (final_candidate) begin
          best_sum[entry] <= final_sum;
          best_index[entry] <= tag_base + 12'(final_lane);
        end
        best_count[entry] <= count_total;
      end
    end
  end

  // write-back notices
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_written <= 1'b0;
      group_done <= 1'b0;
    end else begin
      entry_written <= stage_valid[LEVELS];
      group_done <= stage_valid[LEVELS] && tag_group_last;
    end
    entry_written_index <= tag_entry;
    group_done_half <= tag_entry[2];
    group_done_events <= tag_events;
  end

  // table reads
  assign lookup_sum = best_sum[lookup_entry];
  assign drain_sum = best_sum[drain_entry];
  assign drain_index = best_index[drain_entry];
  assign drain_count = best_count[drain_entry];

endmodule
