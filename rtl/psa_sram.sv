// A 512x32 memory with one write port and one read port.
// The block's products build it from one two-port 512x32 SRAM, port A writing and port B reading. Each port
// has one changing enable, its MEN: REN and WEN are tied to the port's fixed role, so that a port's access
// depends on one net. A port whose MEN is low makes no access, whatever REN and WEN hold.
// The single-port derivative psa-sp defines PSA_SRAM_SP in its design description and builds the memory from
// two single-port 256x32 SRAMs instead, one per half (address bit 8); see the second body below.
module psa_sram (
  input  logic        clk,
`ifdef PSA_SRAM_SP
  // resets of the units that drive the write and the read port, and the scan enable: these arm the
  // collision assertion alone and reach no logic
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_write,
  input  logic        rst_read,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
`endif
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

`ifdef PSA_SRAM_SP
  // Two single-port 256x32 SRAMs, half 0 (addresses 0 to 255) and half 1 (256 to 511). The block never reads
  // and writes one half in the same cycle (ingest writes the trace-buffer half that no round reads, the loader
  // the bank half that no lane reads), so each macro is written, read or idle. MEN is tied high and WEN and
  // REN are the two changing enables: with neither, the macro makes no access. The address is the write
  // address in a cycle that writes the half, else the read address. The read data comes through a 2:1
  // multiplexer selected by the half of the last read, which a macro holds on its output until its next read.
  logic [1:0]  write_half;
  logic [1:0]  read_half;
  logic [31:0] half_dout [2];
  logic        dout_half;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign write_half[half] = write & (write_addr[8] == 1'(half));
    assign read_half[half] = read & (read_addr[8] == 1'(half));

    // The DLY input must be tied high for the macro's internal timing; the BIST port is held inactive.
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (1'b1),
      .A_WEN      (write_half[half]),
      .A_REN      (read_half[half]),
      .A_ADDR     (write_half[half] ? write_addr[7:0] : read_addr[7:0]),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (half_dout[half]),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (32'd0),
      .A_BIST_BM  (32'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk) begin
    if (read)
      dout_half <= read_addr[8];
  end

  assign read_data = dout_half ? half_dout[1] : half_dout[0];

`ifndef SYNTHESIS
  // Collision assertion: a macro is never read and written in the same cycle. Before the reset has reached
  // the units that drive the two ports, their enables and address halves are arbitrary (unknown in the
  // four-state run) and such a pair means nothing, so the check is armed from the first edge after both
  // units have seen their reset. A scan shift leaves the state arbitrary again: it disarms the check until
  // the next reset, and no cycle with scan_en high is checked.
  logic write_reset_seen = 1'b0;
  logic read_reset_seen = 1'b0;

  // Once armed, an unknown enable counts as a fault too, since it could be either.
  always @(posedge clk) begin
    if (write_reset_seen && read_reset_seen && !scan_en) begin
      if ($isunknown({write_half, read_half}))
        $error("psa_sram %m: unknown enable after reset (write %b, read %b)", write_half, read_half);
      for (int half = 0; half < 2; half++) begin
        if (write_half[half] && read_half[half])
          $error("psa_sram %m: half %0d read and written in one cycle (write address %0d, read address %0d)",
                 half, write_addr, read_addr);
      end
    end
    if (scan_en) begin
      write_reset_seen <= 1'b0;
      read_reset_seen <= 1'b0;
    end else begin
      if (rst_write)
        write_reset_seen <= 1'b1;
      if (rst_read)
        read_reset_seen <= 1'b1;
    end
  end
`endif

`else
  // The DLY inputs must be tied high for the macro's internal timing.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write),
    .A_WEN      (1'b1),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (read),
    .B_WEN      (1'b0),
    .B_REN      (1'b1),
    .B_ADDR     (read_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */
`endif

endmodule
