// The result formatter drains finished groups from the best table, one beat per event
// in event order, into a single output stage. The output flops load a new entry when
// they are empty or when the current beat is taken, so res_tready steers their next
// state without a register and a full beat can go out every cycle. A group's table
// half is released as soon as its last entry is in the output stage.
module psa_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        port_enable,

  // finished groups
  input  logic        group_done,
  input  logic        group_done_half,
  input  logic [2:0]  group_done_events,

  // best-table read
  output logic [2:0]  drain_entry,
  input  logic [31:0] drain_sum,
  input  logic [11:0] drain_index,
  input  logic [19:0] drain_count,
  output logic        table_release,
  output logic        table_release_half,

  // result stream
  output logic        res_tvalid,
  output logic [63:0] res_tdata,
  input  logic        res_tready
);

  // finished-group queue, two deep like the table
  logic       queue_half [2];
  logic [1:0] queue_last [2];
  logic       queue_write_pointer;
  logic       queue_read_pointer;
  logic [1:0] queue_count;

  logic [1:0] event_index;
  logic       available;
  logic       load;
  logic       group_last;

  assign available = queue_count != 2'd0;
  assign load = available && (!res_tvalid || res_tready);
  assign group_last = event_index == queue_last[queue_read_pointer];
  assign drain_entry = {queue_half[queue_read_pointer], event_index};

  // queue, holding each group's last event index to keep res_tready's paths short
  always_ff @(posedge clk) begin
    if (group_done) begin
      queue_half[queue_write_pointer] <= group_done_half;
      queue_last[queue_write_pointer] <= 2'(group_done_events - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      event_index <= 2'd0;
      table_release <= 1'b0;
    end else begin
      if (group_done) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (load && group_last) begin
        queue_read_pointer <= ~queue_read_pointer;
        event_index <= 2'd0;
      end else if (load) begin
        event_index <= event_index + 2'd1;
      end
      queue_count <= queue_count + {1'b0, group_done} - {1'b0, load && group_last};
      table_release <= load && group_last;
    end
    table_release_half <= queue_half[queue_read_pointer];
  end

  // output stage
  // The valid flop is cleared from the raw reset pin and held low until the whole
  // reset tree has released, like the tready flops.
  always_ff @(posedge clk) begin
    res_tvalid <= rst_n && port_enable && (load || (res_tvalid && !res_tready));
    if (load) begin
      res_tdata <= {drain_index, drain_sum, drain_count};
    end
  end

endmodule
