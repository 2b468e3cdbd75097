// Register port

module lq_register_port (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            rp_clk,
  input  logic            rp_rst_sync_n,
  input  logic            rp_flag_n,
  input  logic            scan_en,

  input  logic            rp_req,
  input  logic            rp_write,
  input  logic [5:0]      rp_addr,
  input  logic [31:0]     rp_wdata,
  output logic            rp_ack,
  output logic [31:0]     rp_rdata,

  input  logic [1:0][2:0] clear_event,
  input  logic [1:0]      ecc_corrected,
  input  logic [1:0][7:0] occupancy,
  input  logic [1:0]      idle,

  output logic            ctrl_store_check,
  output logic            ctrl_snoop_check,
  output logic            ctrl_reread,
  output logic            gate_override
);

  // rp_clk side
  logic        request_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [3:0]  write_data_q;
  logic        ack_seen;
  logic        rp_ack_q;
  logic [31:0] rdata_q;

  // Only the control register keeps written bits
  logic        unused_write_data;
  assign unused_write_data = ^rp_wdata[31:4];

  // clk side
  logic        request_seen;
  logic        ack_q;
  logic        access;
  logic [31:0] register_data;
  logic [31:0] read_data_q;

  // Capture the port
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_sync_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= rp_req;
    end
  end

  always_ff @(posedge rp_clk) begin
    write_q <= rp_write;
    address_q <= rp_addr;
    write_data_q <= rp_wdata[3:0];
  end

  // Bring the request into clk
  lq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  // Perform one access for each request and acknowledge it.
  // The captured address, write and data are stable while the request is high.
  assign access = request_seen & !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!request_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= register_data;
    end
  end

  lq_register_file u_register_file (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .write_strobe     (access & write_q),
    .address          (address_q),
    .write_data       (write_data_q),
    .read_data        (register_data),
    .clear_event      (clear_event),
    .ecc_corrected    (ecc_corrected),
    .occupancy        (occupancy),
    .idle             (idle),
    .ctrl_store_check (ctrl_store_check),
    .ctrl_snoop_check (ctrl_snoop_check),
    .ctrl_reread      (ctrl_reread),
    .gate_override    (gate_override)
  );

  // Bring the acknowledge back into rp_clk
  lq_sync u_ack_sync (
    .clk      (rp_clk),
    .data_in  (ack_q),
    .data_out (ack_seen)
  );

  // Raise rp_ack only for a request that is still pending, and drop it with the synchronized ack
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_sync_n) begin
      rp_ack_q <= 1'b0;
    end else begin
      rp_ack_q <= ack_seen & rp_flag_n & (rp_ack_q | request_q);
    end
  end

  // Load the read data without the flag, so that rdata_q is whole at every edge at which rp_ack_q rises. rst_n
  // clears the flag asynchronously, and a flop that sees it fall at its edge can go either way.
  always_ff @(posedge rp_clk) begin
    if (ack_seen & request_q & !rp_ack_q) begin
      rdata_q <= read_data_q;
    end
  end

  // Gate rp_ack with rp_rst_n alone. The flag clears rp_ack_q at the next rp_clk edge, so a reset of clk never moves
  // rp_ack between edges.
  assign rp_ack = rp_ack_q & rp_rst_sync_n;
  assign rp_rdata = rdata_q;

endmodule
