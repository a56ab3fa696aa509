// Reset tree: pin flop, second stage and one active-high reset flop per unit
module psa_reset #(
  parameter int UNITS = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [UNITS-1:0] rst,
  output logic             port_enable
);

  logic released_pin;
  logic released_stage;
  logic rst_top;

  always_ff @(posedge clk) begin
    released_pin <= rst_n;
    released_stage <= released_pin;
    rst_top <= ~released_stage;
  end

  // one flop per unit so that each sits with the unit it resets
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    always_ff @(posedge clk) begin
      rst[unit] <= ~released_stage;
    end
  end

  assign port_enable = released_pin & released_stage & ~rst_top;

endmodule
