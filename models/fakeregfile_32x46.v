// Register file simulation model

module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] memory [0:31];

  // Both clocks are gated copies of one clock, so a clock that is high when the
  // other rises belongs to the same edge. A simulator may raise either first,
  // which is why one block serves both and tests the levels.
  always @(posedge rclk or posedge wclk) begin
    if (wclk && wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (rclk && ren_in) begin
      if (wclk && wen_in && waddr_in == raddr_in) begin
        rdata_out <= {46{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (rclk) begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
