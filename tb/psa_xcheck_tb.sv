`timescale 1ns / 1ps

// Four-state check: after a minimum-length reset from an all-X start, no control output is X or Z.
module psa_xcheck_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int RUN_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n;
  logic [63:0] evt_tdata;
  logic evt_tvalid;
  logic evt_tlast;
  logic evt_tready;
  logic [63:0] bas_tdata;
  logic bas_tvalid;
  logic bas_tlast;
  logic bas_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  psa dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_tdata(evt_tdata),
    .evt_tvalid(evt_tvalid),
    .evt_tlast(evt_tlast),
    .evt_tready(evt_tready),
    .bas_tdata(bas_tdata),
    .bas_tvalid(bas_tvalid),
    .bas_tlast(bas_tlast),
    .bas_tready(bas_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // event stream: grid size 24, a group of two events, a matrix packet, an unknown packet, one more event
  logic [64:0] evt_beats [$];
  int evt_index = 0;
  int bas_count = 0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int results = 0;
  bit checking = 1'b0;

  function automatic logic [63:0] samples();
    logic [63:0] word;
    for (int k = 0; k < 4; k++)
      word[16 * k +: 16] = 16'($signed(14'($urandom_range(0, 16383))));
    return word;
  endfunction

  task automatic add_event(logic [15:0] gain, bit group_end);
    evt_beats.push_back({1'b0, 4'h0, 43'd0, group_end, gain});
    for (int b = 0; b < 30; b++)
      evt_beats.push_back({b == 29, samples()});
  endtask

  initial begin
    evt_beats.push_back({1'b1, 4'h2, 48'd0, 12'd23});
    add_event(16'h1000, 1'b0);
    add_event(16'h0C00, 1'b1);
    evt_beats.push_back({1'b0, 4'h1, 60'd0});
    for (int b = 0; b < 9; b++)
      evt_beats.push_back({b == 8, 64'h0000_7FFF_0000_7FFF});
    evt_beats.push_back({1'b0, 4'h9, 60'd0});
    evt_beats.push_back({1'b1, 64'hFFFF_FFFF_FFFF_FFFF});
    add_event(16'h1000, 1'b1);
  end

  // all X until the first edge, then a reset of one edge
  initial begin
    rst_n = 1'bx;
    evt_tvalid = 1'bx;
    evt_tdata = 'x;
    evt_tlast = 1'bx;
    bas_tvalid = 1'bx;
    bas_tdata = 'x;
    bas_tlast = 1'bx;
    res_tready = 1'bx;
    @(negedge clk);
    rst_n = 1'b0;
    evt_tvalid = 1'b0;
    bas_tvalid = 1'b0;
    res_tready = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      checked_cycles++;
    end
    $display("%0d cycles checked, %0d event beats, %0d basis beats and %0d results transferred",
             checked_cycles, evt_index, bas_count, results);
    if (unknown_cycles == 0 && evt_index == evt_beats.size() && results > 0)
      $display("XCHECK PASS");
    else begin
      if (unknown_cycles == 0)
        $error("too little traffic: %0d of %0d event beats, %0d results", evt_index, evt_beats.size(), results);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // control outputs, read at the falling edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({evt_tready, bas_tready, res_tvalid, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $error("unknown control output: evt_tready %b bas_tready %b res_tvalid %b scan_out %b",
                 evt_tready, bas_tready, res_tvalid, scan_out);
      end
    end
  end

  // drivers: data is X whenever valid is low; a transfer is decided at the falling edge before it
  bit evt_taken = 1'b0;
  bit bas_taken = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      if (evt_tvalid !== 1'b1 || evt_taken) begin
        if (evt_index < evt_beats.size() && $urandom_range(0, 3) != 0) begin
          {evt_tlast, evt_tdata} = evt_beats[evt_index];
          evt_tvalid = 1'b1;
        end else begin
          evt_tvalid = 1'b0;
          evt_tdata = 'x;
          evt_tlast = 1'bx;
        end
      end

      if (bas_tvalid !== 1'b1 || bas_taken) begin
        if ($urandom_range(0, 4) != 0) begin
          bas_tdata = samples();
          bas_tlast = 1'b0;
          bas_tvalid = 1'b1;
        end else begin
          bas_tvalid = 1'b0;
          bas_tdata = 'x;
          bas_tlast = 1'bx;
        end
      end

      res_tready = $urandom_range(0, 2) != 0;

      evt_taken = evt_tvalid === 1'b1 && evt_tready === 1'b1;
      bas_taken = bas_tvalid === 1'b1 && bas_tready === 1'b1;
      if (evt_taken)
        evt_index++;
      if (bas_taken)
        bas_count++;
      if (res_tvalid === 1'b1 && res_tready === 1'b1)
        results++;
    end
  end

endmodule
