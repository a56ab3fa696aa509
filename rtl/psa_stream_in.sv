// The input stage holds a beat taken at the pins for one cycle in the pin flops and then writes it into a
// four-entry FIFO. The tready flop is set only when the FIFO will have room for two more beats after this cycle,
// one for the beat in the pin flops and one that may be taken while the new tready is high, so the FIFO never
// overflows.
module psa_stream_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  logic        tready_q;
  logic        take_q;
  logic [63:0] pin_data;
  logic        pin_last;
  logic [64:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;
  logic [2:0]  count_next;

  // pin flops
  always_ff @(posedge clk) begin
    pin_data <= tdata;
    pin_last <= tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= tvalid & tready_q;
    end
  end

  // FIFO
  assign pop = out_valid & out_ready;
  assign count_next = count + {2'b00, take_q} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (take_q) begin
      entry[write_pointer] <= {pin_last, pin_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, take_q};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
    end
  end

  assign out_valid = count != 3'd0;
  assign out_data = entry[read_pointer][63:0];
  assign out_last = entry[read_pointer][64];

  // Cleared from the raw pin so that no beat is taken while the unit behind is in reset.
  always_ff @(posedge clk) begin
    tready_q <= rst_n & port_enable & (count_next <= 3'd2);
  end

  assign tready = tready_q;

endmodule
