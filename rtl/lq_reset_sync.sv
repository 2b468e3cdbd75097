// Reset synchronizer

module lq_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic first_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_reset_n <= first_stage;
    end
  end

endmodule
