// Scan shift through all six chains of the layout netlist
`timescale 1ns/1ps

module psa_scan_tb;

  localparam int CHAINS = 6;
  localparam real PERIOD = 40.0;
  localparam int EXTRA = 400;
  localparam int ALTERNATING = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;
  logic        evt_tready;
  logic        bas_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;

  psa dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_tdata (64'd0),
    .evt_tvalid(1'b0),
    .evt_tlast (1'b0),
    .evt_tready(evt_tready),
    .bas_tdata (64'd0),
    .bas_tvalid(1'b0),
    .bas_tlast (1'b0),
    .bas_tready(bas_tready),
    .res_tdata (res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Bit t of a chain's stream: alternating at first, then single ones at
  // gaps that grow by one each time. No shift of that stream matches itself,
  // so a chain one flop too long or too short fails, and the offset per
  // chain tells crossed chains apart.
  function automatic logic pattern(int chain, int index);
    int position;
    int gap;
    if (index < 0)
      return 1'bx;
    if (index < ALTERNATING)
      return logic'((index + chain) % 2);
    position = 0;
    gap = 1;
    while (position < index - ALTERNATING + 2 * chain) begin
      position += gap;
      gap++;
    end
    return logic'(position == index - ALTERNATING + 2 * chain);
  endfunction

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];

  // chain lengths
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1, "no chain length");
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end
  end

  // shift
  // Inputs change and outputs are read at the falling edge, half a period
  // away from the capturing edge. The bit driven in cycle c leaves chain k
  // in cycle c + length[k].
  initial begin
    int failed;
    @(posedge clk);
    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]);
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] == 0)
              $display("chain %0d: scan_out is X in cycle %0d", chain, cycle);
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d: scan_out %b in cycle %0d, %b expected", chain, scan_out[chain], cycle, expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], compared[chain], errors[chain], unknown[chain]);
      if (errors[chain] || unknown[chain] || compared[chain] < EXTRA)
        failed++;
    end
    if (failed) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
