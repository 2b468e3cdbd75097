// Clock gate cell simulation model

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_latched;

  // The latch is open only while CLK is low, so it never changes at the rising
  // edge that registers behind GCLK sample, and a blocking update is safe.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
