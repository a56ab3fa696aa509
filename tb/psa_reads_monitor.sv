// Access log of every SRAM and of the sequencer's round starts, for scripts/check_reads.py
// The monitors are bound into the design, so the locked top-level bench runs unchanged beside them. With
// +reads_log=PATH every macro port access and every round start goes to PATH, one line each:
//   memory ID PATH        one per SRAM macro, before its first access
//   R ID EDGE ADDRESS     B_MEN high at rising edge EDGE (read)
//   W ID EDGE ADDRESS     A_MEN high at rising edge EDGE (write)
//   X ID EDGE PORT        MEN unknown at rising edge EDGE
//   S EDGE                read_first of the sequencer's read stage seen at rising edge EDGE
//   end ID EDGE           written at the end of the run, ID "rounds" for the sequencer
// Edges are counted from the first rising edge of the clock, as 0.
// With PSA_SRAM_SP each memory is two single-port macros, one per half, and every macro is logged on its own:
// its path names the half (g_half[H].u_macro), ADDRESS is the macro's 8-bit address, a read is A_MEN and
// A_REN high, a write A_MEN and A_WEN high (MEN is tied high), and PORT is the enable that is unknown.

package psa_reads_log;

  int handle = 0;
  int memories = 0;
  bit tried = 1'b0;

  function automatic int open_log();
    string path;
    if (!tried) begin
      tried = 1'b1;
      if ($value$plusargs("reads_log=%s", path)) begin
        handle = $fopen(path, "w");
        if (handle == 0)
          $error("cannot write the access log %s", path);
      end
    end
    return handle;
  endfunction

  function automatic int next_memory();
    memories++;
    return memories - 1;
  endfunction

endpackage

module psa_sram_monitor #(
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk,
  input logic                    read,
  input logic [ADDRESS_BITS-1:0] read_addr,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] write_addr
);

  int handle;
  int id;
  int edge_count = 0;

  initial begin
    handle = psa_reads_log::open_log();
    id = psa_reads_log::next_memory();
    if (handle != 0)
      $fwrite(handle, "memory %0d %m\n", id);
  end

  always @(posedge clk) begin
    if (handle != 0) begin
      if (read === 1'b1)
        $fwrite(handle, "R %0d %0d %0d\n", id, edge_count, read_addr);
      else if (read !== 1'b0)
        $fwrite(handle, "X %0d %0d read\n", id, edge_count);
      if (write === 1'b1)
        $fwrite(handle, "W %0d %0d %0d\n", id, edge_count, write_addr);
      else if (write !== 1'b0)
        $fwrite(handle, "X %0d %0d write\n", id, edge_count);
    end
    edge_count <= edge_count + 1;
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "end %0d %0d\n", id, edge_count);
      $fflush(handle);
    end
  end

endmodule

module psa_round_monitor (
  input logic clk,
  input logic first
);

  int handle;
  int edge_count = 0;

  initial
    handle = psa_reads_log::open_log();

  always @(posedge clk) begin
    if (handle != 0) begin
      if (first === 1'b1)
        $fwrite(handle, "S %0d\n", edge_count);
      else if (first !== 1'b0)
        $fwrite(handle, "X rounds %0d first\n", edge_count);
    end
    edge_count <= edge_count + 1;
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "end rounds %0d\n", edge_count);
      $fflush(handle);
    end
  end

endmodule

// The enables are taken at the macro's own pins.
`ifdef PSA_SRAM_SP
bind RM_IHPSG13_1P_256x32_c2_bm_bist psa_sram_monitor #(.ADDRESS_BITS(8)) u_access_monitor (
  .clk       (A_CLK),
  .read      (A_MEN & A_REN),
  .read_addr (A_ADDR),
  .write     (A_MEN & A_WEN),
  .write_addr(A_ADDR)
);
`else
bind psa_sram psa_sram_monitor u_access_monitor (
  .clk       (clk),
  .read      (u_macro.B_MEN),
  .read_addr (u_macro.B_ADDR),
  .write     (u_macro.A_MEN),
  .write_addr(u_macro.A_ADDR)
);
`endif

bind psa_sequencer psa_round_monitor u_round_monitor (
  .clk  (clk),
  .first(read_first)
);
