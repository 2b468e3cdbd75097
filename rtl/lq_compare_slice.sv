// Compare slice of one thread

module lq_compare_slice #(
  parameter int ENTRIES_PER_THREAD = 96,
  parameter int THREAD = 0
) (
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                scan_en,
  input  logic                                slice_enable,
  input  logic                                ctrl_store_check,
  input  logic                                ctrl_snoop_check,

  input  logic [1:0]                          search_st_valid,
  input  logic [1:0]                          search_st_thread,
  input  logic [1:0][7:0]                     search_st_pos,
  input  logic [1:0][11:0]                    search_st_line,
  input  logic [1:0][2:0]                     search_st_chunk,
  input  logic [1:0][7:0]                     search_st_mask,
  input  logic [1:0]                          search_st_wide,
  input  logic                                search_sn_valid,
  input  logic [11:0]                         search_sn_line,
  input  logic                                search_sn_local,
  input  logic                                search_sn_thread,

  input  logic [7:0]                          head,
  input  logic                                retire_fire,
  input  logic                                retire_two,
  input  logic                                flush_taken,
  input  logic [7:0]                          flush_taken_pos,
  input  logic                                pending_valid,
  input  logic [6:0]                          pending_index,
  input  logic                                pending_two,
  input  logic [1:0]                          pending_gen,

  input  logic [2:0]                          wbq_valid,
  input  logic [2:0]                          wbq_thread,
  input  logic [2:0][9:0]                     wbq_tag,
  input  logic [2:0][11:0]                    wbq_line,
  input  logic [2:0][5:0]                     wbq_offset,
  input  logic [2:0][1:0]                     wbq_size,
  input  logic [2:0]                          wbq_snooped,
  output logic [2:0]                          wbq_keep,

  input  logic                                mark_clear_valid,
  input  logic                                reread_valid,
  input  logic [6:0]                          reread_index,
  input  logic                                hold_valid,
  input  logic [6:0]                          hold_index,

  output logic [ENTRIES_PER_THREAD-1:0]       retirable,
  output logic [ENTRIES_PER_THREAD-1:0]       marked_now,
  output logic [ENTRIES_PER_THREAD-1:0]       held,
  output logic [ENTRIES_PER_THREAD-1:0][1:0]  entry_gen,
  output logic [ENTRIES_PER_THREAD-1:0]       hit,
  output logic [ENTRIES_PER_THREAD-1:0]       hit_upper,
  output logic                                hit_head_wrap,
  output logic [ENTRIES_PER_THREAD/8-1:0]     hit_group,
  output logic [ENTRIES_PER_THREAD/8-1:0]     hit_upper_group,
  output logic                                hit_use_upper
);

  localparam int EPT = ENTRIES_PER_THREAD;
  localparam int GROUP = 8;
  localparam int GROUPS = EPT / GROUP;

  logic slice_clk;

  logic [1:0]       bc_st_valid;
  logic [1:0][7:0]  bc_st_pos;
  logic [1:0][11:0] bc_st_line;
  logic [1:0][2:0]  bc_st_chunk;
  logic [1:0][7:0]  bc_st_mask;
  logic [1:0]       bc_st_wide;
  logic             bc_sn_valid;
  logic [11:0]      bc_sn_line;

  logic [EPT-1:0]        allocated;
  logic [EPT-1:0]        executed;
  logic [EPT-1:0]        settled;
  logic [EPT-1:0]        wide;
  logic [EPT-1:0]        split;
  logic [EPT-1:0][11:0]  line;
  logic [EPT-1:0][2:0]   chunk;
  logic [EPT-1:0][7:0]   mask;

  logic [EPT-1:0]        at_or_after_head;
  logic [EPT-1:0]        head_onehot;
  logic [EPT-1:0]        before_flush_pos;
  logic [EPT-1:0]        flush_keeps;
  logic [EPT-1:0]        flushing;
  logic [EPT-1:0]        marked;
  logic [EPT-1:0]        free;
  logic [EPT-1:0]        pending_write;
  logic [1:0][EPT-1:0]   before_store_pos;
  logic [1:0][EPT-1:0]   store_range;
  logic [1:0][EPT-1:0]   store_hit;
  logic [EPT-1:0]        any_store_hit;
  logic [EPT-1:0]        hit_next;
  logic [EPT-1:0]        hit_upper_next;
  logic [EPT-1:0]        snoop_hit;
  logic [EPT-1:0]        mark_clear;
  logic [EPT-1:0]        in_reread;
  logic [EPT-1:0]        mark_set;
  logic [EPT-1:0]        hold_set;

  logic [2:0]            wb_write;
  logic [2:0][6:0]       wb_index;
  logic [2:0][7:0]       wb_mask;
  logic [2:0]            wb_wide;
  logic [2:0]            wb_split;

  // Age order of two positions that are both in the queue, or of a queued position and the tail
  // Equal indexes on different laps occur only for the head against the tail of a full queue, and the head is older.
  function automatic logic older(input logic [7:0] first, input logic [7:0] second);
    if (first[7] == second[7]) begin
      return first[6:0] < second[6:0];
    end
    return first[6:0] >= second[6:0];
  endfunction

  // Byte mask of a load within its chunk
  function automatic logic [7:0] byte_mask(input logic [2:0] first, input logic [1:0] size);
    logic [7:0] bytes;
    for (int b = 0; b < 8; b++) begin
      bytes[b] = (4'(b) >= {1'b0, first}) & (4'(b) < ({1'b0, first} + (4'd1 << size)));
    end
    return bytes;
  endfunction

  // Gate the slice clock
  lq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Decode head and the flush boundary
  always_comb begin
    for (int i = 0; i < EPT; i++) begin
      at_or_after_head[i] = 7'(i) >= head[6:0];
      head_onehot[i] = 7'(i) == head[6:0];
      before_flush_pos[i] = 7'(i) < flush_taken_pos[6:0];
    end
  end

  // Free retired entries now and flushed entries one edge after the flush
  // Entries outside the queue are cleared as well, which is harmless because they hold nothing. An entry allocated at
  // the flush edge is in the flushed range, so its allocation is written over the clear.
  always_comb begin
    for (int i = 0; i < EPT; i++) begin
      if (head[7] == flush_taken_pos[7]) begin
        flush_keeps[i] = at_or_after_head[i] & before_flush_pos[i];
      end else begin
        flush_keeps[i] = at_or_after_head[i] | before_flush_pos[i];
      end
      flushing[i] = flush_taken & ~flush_keeps[i];
      free[i] = (retire_fire & head_onehot[i]) | flushing[i];
    end
    for (int i = 1; i < EPT; i++) begin
      free[i] = free[i] | (retire_fire & retire_two & head_onehot[i-1]);
    end
    free[0] = free[0] | (retire_fire & retire_two & head_onehot[EPT-1]);
  end

  // Decode the generation write of last cycle's allocation
  always_comb begin
    for (int i = 0; i < EPT; i++) begin
      pending_write[i] = pending_valid & (7'(i) == pending_index);
    end
    for (int i = 1; i < EPT; i++) begin
      pending_write[i] = pending_write[i] | (pending_valid & pending_two & (7'(i - 1) == pending_index));
    end
    pending_write[0] = pending_write[0] | (pending_valid & pending_two & (7'(EPT - 1) == pending_index));
  end

  // Decode the re-read mark clear and hold
  always_comb begin
    for (int i = 0; i < EPT; i++) begin
      in_reread[i] = reread_valid & (7'(i) == reread_index);
      mark_clear[i] = mark_clear_valid & (7'(i) == reread_index);
      hold_set[i] = hold_valid & (7'(i) == hold_index);
    end
  end

  // Answer writeback notices
  // The wrap bit of an allocated entry follows from its index and the head, so a tag from the other lap is dropped.
  // An entry allocated at the last edge is still being written, but no writeback can name it yet.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [1:0] gen_now;
      logic       allocated_now;
      logic       wrap_now;
      logic       flushed_now;
      wb_index[p] = wbq_tag[p][6:0];
      gen_now = 2'b00;
      allocated_now = 1'b0;
      for (int i = 0; i < EPT; i++) begin
        if (wb_index[p] == 7'(i)) begin
          gen_now = entry_gen[i];
          allocated_now = allocated[i];
        end
      end
      wrap_now = (wb_index[p] >= head[6:0]) ? head[7] : ~head[7];
      flushed_now = flush_taken & ~older(wbq_tag[p][7:0], flush_taken_pos);
      wbq_keep[p] = (wbq_thread[p] == 1'(THREAD)) & allocated_now & (wrap_now == wbq_tag[p][7])
                    & (gen_now == wbq_tag[p][9:8]) & ~flushed_now;
      wb_write[p] = wbq_valid[p] & wbq_keep[p];
      wb_mask[p] = byte_mask(wbq_offset[p][2:0], wbq_size[p]);
      wb_wide[p] = (4'(wbq_offset[p][2:0]) + (4'd1 << wbq_size[p])) > 4'd8;
      wb_split[p] = (7'(wbq_offset[p]) + (7'd1 << wbq_size[p])) > 7'd64;
    end
  end

  // Load broadcast registers
  always_ff @(posedge slice_clk) begin
    if (!rst_sync_n) begin
      bc_st_valid <= 2'b00;
      bc_sn_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        bc_st_valid[s] <= search_st_valid[s] & (search_st_thread[s] == 1'(THREAD)) & ctrl_store_check;
      end
      bc_sn_valid <= search_sn_valid & ctrl_snoop_check & (~search_sn_local | (search_sn_thread != 1'(THREAD)));
    end
  end

  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (search_st_valid[s]) begin
        bc_st_pos[s] <= search_st_pos[s];
        bc_st_line[s] <= search_st_line[s];
        bc_st_chunk[s] <= search_st_chunk[s];
        bc_st_mask[s] <= search_st_mask[s];
        bc_st_wide[s] <= search_st_wide[s];
      end
    end
    if (search_sn_valid) begin
      bc_sn_line <= search_sn_line;
    end
  end

  // Decode each store range from its position to the tail
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < EPT; i++) begin
        before_store_pos[s][i] = 7'(i) < bc_st_pos[s][6:0];
        if (head[7] == bc_st_pos[s][7]) begin
          store_range[s][i] = ~(at_or_after_head[i] & before_store_pos[s][i]);
        end else begin
          store_range[s][i] = ~(at_or_after_head[i] | before_store_pos[s][i]);
        end
      end
    end
  end

  // Compare every entry
  always_comb begin
    for (int i = 0; i < EPT; i++) begin
      for (int s = 0; s < 2; s++) begin
        logic line_equal;
        logic overlap;
        line_equal = line[i] == bc_st_line[s];
        overlap = (chunk[i] == bc_st_chunk[s]) & (|(mask[i] & bc_st_mask[s]));
        store_hit[s][i] = bc_st_valid[s] & executed[i] & store_range[s][i]
                          & (split[i] | (line_equal & (wide[i] | bc_st_wide[s] | overlap)));
      end
      any_store_hit[i] = store_hit[0][i] | store_hit[1][i];
      hit_next[i] = any_store_hit[i] & ~free[i];
      hit_upper_next[i] = hit_next[i] & at_or_after_head[i];
      snoop_hit[i] = bc_sn_valid & executed[i] & (split[i] | (line[i] == bc_sn_line));
      mark_set[i] = snoop_hit[i] & ~head_onehot[i];
    end
  end

  // Update entry state
  always_ff @(posedge slice_clk) begin
    if (!rst_sync_n) begin
      allocated <= '0;
      executed <= '0;
      settled <= '0;
      marked <= '0;
      held <= '0;
      hit <= '0;
      hit_upper <= '0;
      hit_head_wrap <= 1'b0;
      hit_group <= '0;
      hit_upper_group <= '0;
      hit_use_upper <= 1'b0;
    end else begin
      hit_head_wrap <= head[7];
      hit_use_upper <= |hit_upper_next;
      for (int g = 0; g < GROUPS; g++) begin
        hit_group[g] <= |hit_next[g * GROUP +: GROUP];
        hit_upper_group[g] <= |hit_upper_next[g * GROUP +: GROUP];
      end
      for (int i = 0; i < EPT; i++) begin
        hit[i] <= hit_next[i];
        hit_upper[i] <= hit_upper_next[i];
        allocated[i] <= pending_write[i] | (allocated[i] & ~free[i]);
        if (free[i]) begin
          executed[i] <= 1'b0;
          settled[i] <= 1'b0;
          marked[i] <= 1'b0;
          held[i] <= 1'b0;
        end else begin
          settled[i] <= executed[i];
          held[i] <= held[i] | any_store_hit[i] | hold_set[i];
          marked[i] <= (marked[i] & ~mark_clear[i]) | mark_set[i];
          for (int p = 0; p < 3; p++) begin
            if (wb_write[p] && wb_index[p] == 7'(i)) begin
              executed[i] <= 1'b1;
              marked[i] <= wbq_snooped[p];
            end
          end
        end
      end
    end
  end

  // Write compare fields and generations
  always_ff @(posedge slice_clk) begin
    for (int i = 0; i < EPT; i++) begin
      if (pending_write[i]) begin
        entry_gen[i] <= pending_gen;
      end
      for (int p = 0; p < 3; p++) begin
        if (wb_write[p] && wb_index[p] == 7'(i)) begin
          line[i] <= wbq_line[p];
          chunk[i] <= wbq_offset[p][5:3];
          mask[i] <= wb_mask[p];
          wide[i] <= wb_wide[p];
          split[i] <= wb_split[p];
        end
      end
    end
  end

  // Show the thread only entries that stay
  // Entries that the last flush freed are cleared at this edge, and the load being re-read may not retire.
  assign retirable = settled & ~marked & ~held & ~in_reread & ~flushing;
  assign marked_now = marked & ~flushing;

endmodule
