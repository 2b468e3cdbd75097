// North input registers

module lq_search_input (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             store_enable,
  input  logic             snoop_enable,

  input  logic             st0_valid,
  output logic             st0_ready,
  input  logic             st0_thread,
  input  logic [7:0]       st0_pos,
  input  logic [11:0]      st0_line,
  input  logic [2:0]       st0_chunk,
  input  logic [7:0]       st0_mask,
  input  logic             st0_wide,

  input  logic             st1_valid,
  output logic             st1_ready,
  input  logic             st1_thread,
  input  logic [7:0]       st1_pos,
  input  logic [11:0]      st1_line,
  input  logic [2:0]       st1_chunk,
  input  logic [7:0]       st1_mask,
  input  logic             st1_wide,

  input  logic             sn_valid,
  output logic             sn_ready,
  input  logic [11:0]      sn_line,
  input  logic             sn_local,
  input  logic             sn_thread,

  output logic [1:0]       search_st_valid,
  output logic [1:0]       search_st_thread,
  output logic [1:0][7:0]  search_st_pos,
  output logic [1:0][11:0] search_st_line,
  output logic [1:0][2:0]  search_st_chunk,
  output logic [1:0][7:0]  search_st_mask,
  output logic [1:0]       search_st_wide,
  output logic             search_sn_valid,
  output logic [11:0]      search_sn_line,
  output logic             search_sn_local,
  output logic             search_sn_thread
);

  logic store_clk;
  logic snoop_clk;
  logic st0_ready_q;
  logic st1_ready_q;
  logic sn_ready_q;

  // Gate the payload registers of each pipe
  lq_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  lq_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (snoop_enable),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  // Keep the readies high outside reset
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      st0_ready_q <= 1'b0;
      st1_ready_q <= 1'b0;
      sn_ready_q <= 1'b0;
    end else begin
      st0_ready_q <= 1'b1;
      st1_ready_q <= 1'b1;
      sn_ready_q <= 1'b1;
    end
  end

  assign st0_ready = st0_ready_q & rst_sync_n;
  assign st1_ready = st1_ready_q & rst_sync_n;
  assign sn_ready = sn_ready_q & rst_sync_n;

  // Capture valids on the free clock
  // A search taken while its pipe is stopped is dropped. The pipe stops only when both queues have been empty
  // since the previous edge, so no load can be executed before such a search would compare.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      search_st_valid <= 2'b00;
      search_sn_valid <= 1'b0;
    end else begin
      search_st_valid[0] <= st0_valid & st0_ready & store_enable;
      search_st_valid[1] <= st1_valid & st1_ready & store_enable;
      search_sn_valid <= sn_valid & sn_ready & snoop_enable;
    end
  end

  // Capture store payloads
  always_ff @(posedge store_clk) begin
    if (st0_valid) begin
      search_st_thread[0] <= st0_thread;
      search_st_pos[0] <= st0_pos;
      search_st_line[0] <= st0_line;
      search_st_chunk[0] <= st0_chunk;
      search_st_mask[0] <= st0_mask;
      search_st_wide[0] <= st0_wide;
    end
    if (st1_valid) begin
      search_st_thread[1] <= st1_thread;
      search_st_pos[1] <= st1_pos;
      search_st_line[1] <= st1_line;
      search_st_chunk[1] <= st1_chunk;
      search_st_mask[1] <= st1_mask;
      search_st_wide[1] <= st1_wide;
    end
  end

  // Capture snoop payload
  always_ff @(posedge snoop_clk) begin
    if (sn_valid) begin
      search_sn_line <= sn_line;
      search_sn_local <= sn_local;
      search_sn_thread <= sn_thread;
    end
  end

endmodule
