// Ibaneta-LQ load ordering queue

// The size comes from the design description's define LQ_ENTRIES_PER_THREAD where one is given (the 96-entry
// derivative), and is 64 otherwise.
module ibaneta_lq #(
`ifdef LQ_ENTRIES_PER_THREAD
  parameter int ENTRIES_PER_THREAD = `LQ_ENTRIES_PER_THREAD
`else
  parameter int ENTRIES_PER_THREAD = 64
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        scan_en,
  // Scan inputs are only connected once the chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        wb0_valid,
  output logic        wb0_ready,
  input  logic        wb0_thread,
  input  logic [9:0]  wb0_tag,
  input  logic [45:0] wb0_line,
  input  logic [63:0] wb0_data,
  input  logic [7:0]  wb0_ecc,
  input  logic [5:0]  wb0_offset,
  input  logic [1:0]  wb0_size,
  input  logic [8:0]  wb0_rob,
  input  logic        wb0_snooped,

  input  logic        wb1_valid,
  output logic        wb1_ready,
  input  logic        wb1_thread,
  input  logic [9:0]  wb1_tag,
  input  logic [45:0] wb1_line,
  input  logic [63:0] wb1_data,
  input  logic [7:0]  wb1_ecc,
  input  logic [5:0]  wb1_offset,
  input  logic [1:0]  wb1_size,
  input  logic [8:0]  wb1_rob,
  input  logic        wb1_snooped,

  input  logic        wb2_valid,
  output logic        wb2_ready,
  input  logic        wb2_thread,
  input  logic [9:0]  wb2_tag,
  input  logic [45:0] wb2_line,
  input  logic [63:0] wb2_data,
  input  logic [7:0]  wb2_ecc,
  input  logic [5:0]  wb2_offset,
  input  logic [1:0]  wb2_size,
  input  logic [8:0]  wb2_rob,
  input  logic        wb2_snooped,

  output logic        rrq_valid,
  input  logic        rrq_ready,
  output logic        rrq_thread,
  output logic [9:0]  rrq_tag,
  output logic [45:0] rrq_line,
  output logic [5:0]  rrq_offset,
  output logic [1:0]  rrq_size,
  output logic [8:0]  rrq_rob,

  input  logic        rrs_valid,
  output logic        rrs_ready,
  input  logic        rrs_thread,
  input  logic [9:0]  rrs_tag,
  input  logic [63:0] rrs_data,

  input  logic        st0_valid,
  output logic        st0_ready,
  input  logic        st0_thread,
  input  logic [7:0]  st0_pos,
  input  logic [11:0] st0_line,
  input  logic [2:0]  st0_chunk,
  input  logic [7:0]  st0_mask,
  input  logic        st0_wide,

  input  logic        st1_valid,
  output logic        st1_ready,
  input  logic        st1_thread,
  input  logic [7:0]  st1_pos,
  input  logic [11:0] st1_line,
  input  logic [2:0]  st1_chunk,
  input  logic [7:0]  st1_mask,
  input  logic        st1_wide,

  input  logic        sn_valid,
  output logic        sn_ready,
  input  logic [11:0] sn_line,
  input  logic        sn_local,
  input  logic        sn_thread,

  input  logic        al0_valid,
  input  logic        al0_two,
  output logic        al0_ready,
  input  logic        al1_valid,
  input  logic        al1_two,
  output logic        al1_ready,

  input  logic        rt0_valid,
  input  logic        rt0_two,
  output logic        rt0_ready,
  input  logic        rt1_valid,
  input  logic        rt1_two,
  output logic        rt1_ready,

  input  logic        fl0_valid,
  output logic        fl0_ready,
  input  logic [7:0]  fl0_pos,
  input  logic        fl1_valid,
  output logic        fl1_ready,
  input  logic [7:0]  fl1_pos,

  output logic [7:0]  cr0_count,
  output logic [7:0]  cr1_count,

  output logic        cl0_valid,
  input  logic        cl0_ready,
  output logic [9:0]  cl0_tag,
  output logic [1:0]  cl0_cause,
  output logic        cl1_valid,
  input  logic        cl1_ready,
  output logic [9:0]  cl1_tag,
  output logic [1:0]  cl1_cause,

  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [5:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata
);

  localparam int EPT = ENTRIES_PER_THREAD;

  logic rst_sync_n;
  logic rp_rst_sync_n;
  logic rp_flag_n;

  logic ctrl_store_check;
  logic ctrl_snoop_check;
  logic ctrl_reread;
  logic gate_override;

  logic [2:0]       wbq_valid;
  logic [2:0]       wbq_thread;
  logic [2:0][9:0]  wbq_tag;
  logic [2:0][11:0] wbq_line;
  logic [2:0][5:0]  wbq_offset;
  logic [2:0][1:0]  wbq_size;
  logic [2:0]       wbq_snooped;
  logic [2:0]       wbq_keep;
  logic [1:0][2:0]  keep_by_thread;

  logic [1:0]      rd_start;
  logic [1:0]      rd_cancel;
  logic [1:0][6:0] rd_index;
  logic [1:0][9:0] rd_tag;
  logic [1:0]      rr_done;
  logic [1:0][9:0] rr_tag;
  logic [1:0][1:0] rr_result;
  logic [1:0]      ecc_corrected;

  logic [1:0]       search_st_valid;
  logic [1:0]       search_st_thread;
  logic [1:0][7:0]  search_st_pos;
  logic [1:0][11:0] search_st_line;
  logic [1:0][2:0]  search_st_chunk;
  logic [1:0][7:0]  search_st_mask;
  logic [1:0]       search_st_wide;
  logic             search_sn_valid;
  logic [11:0]      search_sn_line;
  logic             search_sn_local;
  logic             search_sn_thread;

  logic [1:0] al_valid;
  logic [1:0] al_two;
  logic [1:0] al_ready;
  logic [1:0] rt_valid;
  logic [1:0] rt_two;
  logic [1:0] rt_ready;
  logic [1:0] fl_valid;
  logic [1:0] fl_ready;
  logic [1:0][7:0] fl_pos;
  logic [1:0][7:0] cr_count;
  logic [1:0] cl_valid;
  logic [1:0] cl_ready;
  logic [1:0][9:0] cl_tag;
  logic [1:0][1:0] cl_cause;

  logic [1:0][2:0] clear_event;
  logic [1:0][7:0] occupancy;
  logic [1:0]      idle;
  logic [1:0]      empty;
  logic [1:0]      flush_pending;
  logic [1:0]      reread_busy;

  logic [1:0] slice_enable;
  logic       store_enable;
  logic       snoop_enable;
  logic [1:0] retire_enable;

  // Tie off scan outputs until stitching
  assign scan_out = 8'h00;

  // Synchronize resets
  lq_reset_sync u_rst_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (rst_sync_n)
  );

  lq_reset_sync u_rp_rst_sync (
    .clk           (rp_clk),
    .async_reset_n (rp_rst_n),
    .sync_reset_n  (rp_rst_sync_n)
  );

  // Hold rp_ack low on the rp_clk side until the clk domain has left reset
  lq_reset_sync u_rp_flag_sync (
    .clk           (rp_clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (rp_flag_n)
  );

  // Register port
  lq_register_port u_register_port (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .rp_clk           (rp_clk),
    .rp_rst_sync_n    (rp_rst_sync_n),
    .rp_flag_n        (rp_flag_n),
    .scan_en          (scan_en),
    .rp_req           (rp_req),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .ctrl_store_check (ctrl_store_check),
    .ctrl_snoop_check (ctrl_snoop_check),
    .ctrl_reread      (ctrl_reread),
    .gate_override    (gate_override),
    .clear_event      (clear_event),
    .ecc_corrected    (ecc_corrected),
    .occupancy        (occupancy),
    .idle             (idle)
  );

  // Writeback ports, banks and retire-check datapath
  lq_datapath #(
    .ENTRIES_PER_THREAD (EPT)
  ) u_datapath (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .gate_override (gate_override),
    .wb0_valid     (wb0_valid),
    .wb0_ready     (wb0_ready),
    .wb0_thread    (wb0_thread),
    .wb0_tag       (wb0_tag),
    .wb0_line      (wb0_line),
    .wb0_data      (wb0_data),
    .wb0_ecc       (wb0_ecc),
    .wb0_offset    (wb0_offset),
    .wb0_size      (wb0_size),
    .wb0_rob       (wb0_rob),
    .wb0_snooped   (wb0_snooped),
    .wb1_valid     (wb1_valid),
    .wb1_ready     (wb1_ready),
    .wb1_thread    (wb1_thread),
    .wb1_tag       (wb1_tag),
    .wb1_line      (wb1_line),
    .wb1_data      (wb1_data),
    .wb1_ecc       (wb1_ecc),
    .wb1_offset    (wb1_offset),
    .wb1_size      (wb1_size),
    .wb1_rob       (wb1_rob),
    .wb1_snooped   (wb1_snooped),
    .wb2_valid     (wb2_valid),
    .wb2_ready     (wb2_ready),
    .wb2_thread    (wb2_thread),
    .wb2_tag       (wb2_tag),
    .wb2_line      (wb2_line),
    .wb2_data      (wb2_data),
    .wb2_ecc       (wb2_ecc),
    .wb2_offset    (wb2_offset),
    .wb2_size      (wb2_size),
    .wb2_rob       (wb2_rob),
    .wb2_snooped   (wb2_snooped),
    .rrq_valid     (rrq_valid),
    .rrq_ready     (rrq_ready),
    .rrq_thread    (rrq_thread),
    .rrq_tag       (rrq_tag),
    .rrq_line      (rrq_line),
    .rrq_offset    (rrq_offset),
    .rrq_size      (rrq_size),
    .rrq_rob       (rrq_rob),
    .rrs_valid     (rrs_valid),
    .rrs_ready     (rrs_ready),
    .rrs_thread    (rrs_thread),
    .rrs_tag       (rrs_tag),
    .rrs_data      (rrs_data),
    .wbq_valid     (wbq_valid),
    .wbq_thread    (wbq_thread),
    .wbq_tag       (wbq_tag),
    .wbq_line      (wbq_line),
    .wbq_offset    (wbq_offset),
    .wbq_size      (wbq_size),
    .wbq_snooped   (wbq_snooped),
    .wbq_keep      (wbq_keep),
    .rd_start      (rd_start),
    .rd_cancel     (rd_cancel),
    .rd_index      (rd_index),
    .rd_tag        (rd_tag),
    .rr_done       (rr_done),
    .rr_tag        (rr_tag),
    .rr_result     (rr_result),
    .ecc_corrected (ecc_corrected)
  );

  // North input registers
  lq_search_input u_search_input (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .store_enable    (store_enable),
    .snoop_enable    (snoop_enable),
    .st0_valid       (st0_valid),
    .st0_ready       (st0_ready),
    .st0_thread      (st0_thread),
    .st0_pos         (st0_pos),
    .st0_line        (st0_line),
    .st0_chunk       (st0_chunk),
    .st0_mask        (st0_mask),
    .st0_wide        (st0_wide),
    .st1_valid       (st1_valid),
    .st1_ready       (st1_ready),
    .st1_thread      (st1_thread),
    .st1_pos         (st1_pos),
    .st1_line        (st1_line),
    .st1_chunk       (st1_chunk),
    .st1_mask        (st1_mask),
    .st1_wide        (st1_wide),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_line         (sn_line),
    .sn_local        (sn_local),
    .sn_thread       (sn_thread),
    .search_st_valid (search_st_valid),
    .search_st_thread(search_st_thread),
    .search_st_pos   (search_st_pos),
    .search_st_line  (search_st_line),
    .search_st_chunk (search_st_chunk),
    .search_st_mask  (search_st_mask),
    .search_st_wide  (search_st_wide),
    .search_sn_valid (search_sn_valid),
    .search_sn_line  (search_sn_line),
    .search_sn_local (search_sn_local),
    .search_sn_thread(search_sn_thread)
  );

  // Gate enables
  lq_clock_control u_gating (
    .rst_sync_n     (rst_sync_n),
    .gate_override  (gate_override),
    .empty          (empty),
    .flush_pending  (flush_pending),
    .reread_busy    (reread_busy),
    .slice_enable   (slice_enable),
    .store_enable   (store_enable),
    .snoop_enable   (snoop_enable),
    .retire_enable  (retire_enable)
  );

  // Group south ports by thread
  assign al_valid = {al1_valid, al0_valid};
  assign al_two   = {al1_two, al0_two};
  assign rt_valid = {rt1_valid, rt0_valid};
  assign rt_two   = {rt1_two, rt0_two};
  assign fl_valid = {fl1_valid, fl0_valid};
  assign fl_pos   = {fl1_pos, fl0_pos};
  assign cl_ready = {cl1_ready, cl0_ready};

  assign al0_ready = al_ready[0];
  assign al1_ready = al_ready[1];
  assign rt0_ready = rt_ready[0];
  assign rt1_ready = rt_ready[1];
  assign fl0_ready = fl_ready[0];
  assign fl1_ready = fl_ready[1];
  assign cr0_count = cr_count[0];
  assign cr1_count = cr_count[1];
  assign cl0_valid = cl_valid[0];
  assign cl1_valid = cl_valid[1];
  assign cl0_tag   = cl_tag[0];
  assign cl1_tag   = cl_tag[1];
  assign cl0_cause = cl_cause[0];
  assign cl1_cause = cl_cause[1];

  // Keep a writeback only in its own thread
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      wbq_keep[p] = wbq_thread[p] ? keep_by_thread[1][p] : keep_by_thread[0][p];
    end
  end

  // Per-thread queue
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [7:0]          head;
    logic                retire_fire;
    logic                retire_two;
    logic                flush_taken;
    logic [7:0]          flush_taken_pos;

    assign flush_pending[t] = flush_taken;
    logic                pending_valid;
    logic [6:0]          pending_index;
    logic                pending_two;
    logic [1:0]          pending_gen;
    logic                mark_clear_valid;
    logic                reread_valid;
    logic [6:0]          reread_index;
    logic                hold_valid;
    logic [6:0]          hold_index;
    logic [EPT-1:0]      retirable;
    logic [EPT-1:0]      marked;
    logic [EPT-1:0]      held;
    logic [EPT-1:0][1:0] entry_gen;
    logic [EPT-1:0]      hit;
    logic [EPT-1:0]      hit_upper;
    logic                hit_head_wrap;
    logic [EPT/8-1:0]    hit_group;
    logic [EPT/8-1:0]    hit_upper_group;
    logic                hit_use_upper;
    logic                candidate_valid;
    logic [7:0]          candidate_pos;
    logic [1:0]          candidate_gen;

    lq_thread #(
      .ENTRIES_PER_THREAD (EPT)
    ) u_thread (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .retire_enable    (retire_enable[t]),
      .ctrl_reread      (ctrl_reread),
      .al_valid         (al_valid[t]),
      .al_two           (al_two[t]),
      .al_ready         (al_ready[t]),
      .rt_valid         (rt_valid[t]),
      .rt_two           (rt_two[t]),
      .rt_ready         (rt_ready[t]),
      .fl_valid         (fl_valid[t]),
      .fl_pos           (fl_pos[t]),
      .fl_ready         (fl_ready[t]),
      .cr_count         (cr_count[t]),
      .cl_valid         (cl_valid[t]),
      .cl_ready         (cl_ready[t]),
      .cl_tag           (cl_tag[t]),
      .cl_cause         (cl_cause[t]),
      .head             (head),
      .retire_fire      (retire_fire),
      .retire_two       (retire_two),
      .flush_taken      (flush_taken),
      .flush_taken_pos  (flush_taken_pos),
      .pending_valid    (pending_valid),
      .pending_index    (pending_index),
      .pending_two      (pending_two),
      .pending_gen      (pending_gen),
      .mark_clear_valid (mark_clear_valid),
      .reread_valid     (reread_valid),
      .reread_index     (reread_index),
      .hold_valid       (hold_valid),
      .hold_index       (hold_index),
      .retirable        (retirable),
      .marked           (marked),
      .held           (held),
      .entry_gen        (entry_gen),
      .candidate_valid  (candidate_valid),
      .candidate_pos    (candidate_pos),
      .candidate_gen    (candidate_gen),
      .rd_start         (rd_start[t]),
      .rd_cancel        (rd_cancel[t]),
      .rd_index         (rd_index[t]),
      .rd_tag           (rd_tag[t]),
      .rr_done          (rr_done[t]),
      .rr_tag           (rr_tag[t]),
      .rr_result        (rr_result[t]),
      .clear_event      (clear_event[t]),
      .occupancy        (occupancy[t]),
      .empty            (empty[t]),
      .idle             (idle[t]),
      .reread_busy      (reread_busy[t])
    );

    lq_compare_slice #(
      .ENTRIES_PER_THREAD (EPT),
      .THREAD             (t)
    ) u_slice (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .slice_enable     (slice_enable[t]),
      .ctrl_store_check (ctrl_store_check),
      .ctrl_snoop_check (ctrl_snoop_check),
      .search_st_valid  (search_st_valid),
      .search_st_thread (search_st_thread),
      .search_st_pos    (search_st_pos),
      .search_st_line   (search_st_line),
      .search_st_chunk  (search_st_chunk),
      .search_st_mask   (search_st_mask),
      .search_st_wide   (search_st_wide),
      .search_sn_valid  (search_sn_valid),
      .search_sn_line   (search_sn_line),
      .search_sn_local  (search_sn_local),
      .search_sn_thread (search_sn_thread),
      .head             (head),
      .retire_fire      (retire_fire),
      .retire_two       (retire_two),
      .flush_taken      (flush_taken),
      .flush_taken_pos  (flush_taken_pos),
      .pending_valid    (pending_valid),
      .pending_index    (pending_index),
      .pending_two      (pending_two),
      .pending_gen      (pending_gen),
      .wbq_valid        (wbq_valid),
      .wbq_thread       (wbq_thread),
      .wbq_tag          (wbq_tag),
      .wbq_line         (wbq_line),
      .wbq_offset       (wbq_offset),
      .wbq_size         (wbq_size),
      .wbq_snooped      (wbq_snooped),
      .wbq_keep         (keep_by_thread[t]),
      .mark_clear_valid (mark_clear_valid),
      .reread_valid     (reread_valid),
      .reread_index     (reread_index),
      .hold_valid       (hold_valid),
      .hold_index       (hold_index),
      .retirable        (retirable),
      .marked_now       (marked),
      .held           (held),
      .entry_gen        (entry_gen),
      .hit              (hit),
      .hit_upper        (hit_upper),
      .hit_head_wrap    (hit_head_wrap),
      .hit_group        (hit_group),
      .hit_upper_group  (hit_upper_group),
      .hit_use_upper    (hit_use_upper)
    );

    lq_oldest_select #(
      .ENTRIES_PER_THREAD (EPT)
    ) u_select (
      .hit             (hit),
      .hit_upper       (hit_upper),
      .hit_head_wrap   (hit_head_wrap),
      .hit_group       (hit_group),
      .hit_upper_group (hit_upper_group),
      .hit_use_upper   (hit_use_upper),
      .entry_gen       (entry_gen),
      .candidate_valid (candidate_valid),
      .candidate_pos   (candidate_pos),
      .candidate_gen   (candidate_gen)
    );
  end

endmodule
