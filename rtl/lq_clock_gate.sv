// Clock gate

module lq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Written as a latch and an AND instead of the kit's ICG cell, because neither
  // simulator has a model of that cell. The latch opens on the falling edge, where
  // no register samples, so simulation and the netlist see the same value.
  always_latch begin
    if (!clk) begin
      enable_latched <= enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
