// Arming of the single-port memories' collision assertion, logged for tools/sim.mk collision
// The monitor is bound into every memory of the single-port build. It prints one line when the wrapper's
// assertion becomes armed and one when it is disarmed again, so that a passing run can be seen to have been
// checked. The condition is the assertion's own, taken from the wrapper's flags.
module psa_collision_monitor (
  input logic clk,
  input logic armed
);

  int edge_count = 0;
  logic was_armed = 1'b0;

  always @(posedge clk) begin
    if (armed === 1'b1 && was_armed !== 1'b1)
      $display("COLLISION CHECK ARMED %m at edge %0d", edge_count);
    else if (armed !== 1'b1 && was_armed === 1'b1)
      $display("COLLISION CHECK DISARMED %m at edge %0d", edge_count);
    was_armed <= armed;
    edge_count <= edge_count + 1;
  end

endmodule

`ifdef PSA_SRAM_SP
bind psa_sram psa_collision_monitor u_collision_monitor (
  .clk  (clk),
  .armed(write_reset_seen & read_reset_seen & ~scan_en)
);
`endif
