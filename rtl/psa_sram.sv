// Two-port 512x32 SRAM, port A writes and port B reads
// Each port has one changing enable, its MEN: REN and WEN are tied to the port's fixed role, so that a port's
// access depends on one net. A port whose MEN is low makes no access, whatever REN and WEN hold.
module psa_sram (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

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

endmodule
