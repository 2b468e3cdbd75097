// Control registers and clear counters

module lq_register_file (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            scan_en,

  input  logic            write_strobe,
  input  logic [5:0]      address,
  input  logic [3:0]      write_data,
  output logic [31:0]     read_data,

  input  logic [1:0][2:0] clear_event,
  input  logic [1:0]      ecc_corrected,
  input  logic [1:0][7:0] occupancy,
  input  logic [1:0]      idle,

  output logic            ctrl_store_check,
  output logic            ctrl_snoop_check,
  output logic            ctrl_reread,
  output logic            gate_override
);

  localparam int COUNTERS = 7;

  logic [3:0]                  control;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0][1:0]    increment;
  logic                        counter_clk;

  assign ctrl_store_check = control[0];
  assign ctrl_snoop_check = control[1];
  assign ctrl_reread = control[2];
  assign gate_override = control[3];

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      control <= 4'h7;
    end else if (write_strobe && address == 6'd0) begin
      control <= write_data;
    end
  end

  // Counter events: thread 0 causes, thread 1 causes, corrected errors
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 3; c++) begin
        increment[t * 3 + c] = {1'b0, clear_event[t][c]};
      end
    end
    increment[6] = 2'(ecc_corrected[0]) + 2'(ecc_corrected[1]);
  end

  // Run the counters only on an event, a write or the reset
  lq_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (clear_event != '0 || ecc_corrected != '0 || write_strobe || !rst_sync_n || gate_override),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // A write clears its counter and wins over an event at the same edge
  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_sync_n) begin
        counter[i] <= '0;
      end else if (write_strobe && address == 6'(i + 2)) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    if (address == 6'd0) begin
      read_data = {28'd0, control};
    end
    if (address == 6'd1) begin
      read_data = {14'd0, idle[1], idle[0], occupancy[1], occupancy[0]};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (address == 6'(i + 2)) begin
        read_data = counter[i];
      end
    end
  end

endmodule
