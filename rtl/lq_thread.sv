// Queue control of one thread

module lq_thread #(
  parameter int ENTRIES_PER_THREAD = 96
) (
  input  logic                               clk,
  input  logic                               rst_sync_n,
  input  logic                               scan_en,
  input  logic                               retire_enable,
  input  logic                               ctrl_reread,

  input  logic                               al_valid,
  input  logic                               al_two,
  output logic                               al_ready,
  input  logic                               rt_valid,
  input  logic                               rt_two,
  output logic                               rt_ready,
  input  logic                               fl_valid,
  input  logic [7:0]                         fl_pos,
  output logic                               fl_ready,
  output logic [7:0]                         cr_count,
  output logic                               cl_valid,
  input  logic                               cl_ready,
  output logic [9:0]                         cl_tag,
  output logic [1:0]                         cl_cause,

  output logic [7:0]                         head,
  output logic                               retire_fire,
  output logic                               retire_two,
  output logic                               flush_taken,
  output logic [7:0]                         flush_taken_pos,
  output logic                               pending_valid,
  output logic [6:0]                         pending_index,
  output logic                               pending_two,
  output logic [1:0]                         pending_gen,
  output logic                               mark_clear_valid,
  output logic                               reread_valid,
  output logic [6:0]                         reread_index,
  output logic                               hold_valid,
  output logic [6:0]                         hold_index,

  input  logic [ENTRIES_PER_THREAD-1:0]      retirable,
  input  logic [ENTRIES_PER_THREAD-1:0]      marked,
  input  logic [ENTRIES_PER_THREAD-1:0]      held,
  input  logic [ENTRIES_PER_THREAD-1:0][1:0] entry_gen,
  input  logic                               candidate_valid,
  input  logic [7:0]                         candidate_pos,
  input  logic [1:0]                         candidate_gen,

  output logic                               rd_start,
  output logic                               rd_cancel,
  output logic [6:0]                         rd_index,
  output logic [9:0]                         rd_tag,
  input  logic                               rr_done,
  input  logic [9:0]                         rr_tag,
  input  logic [1:0]                         rr_result,

  output logic [2:0]                         clear_event,
  output logic [7:0]                         occupancy,
  output logic                               empty,
  output logic                               idle,
  output logic                               reread_busy
);

  localparam int EPT = ENTRIES_PER_THREAD;

  logic       retire_clk;

  logic [7:0] head_q;
  logic [7:0] tail_start_q;
  logic [7:0] tail;
  logic [7:0] tail_lap;
  logic [1:0] gen_q;
  logic       al_ready_q;
  logic       rt_ready_q;
  logic       fl_ready_q;
  logic [7:0] cr_count_q;
  logic       cl_valid_q;
  logic [7:0] cl_pos_q;
  logic [1:0] cl_gen_q;
  logic [1:0] cl_cause_q;
  logic       sent_valid_q;
  logic [7:0] sent_pos_q;
  logic [2:0] clear_event_q;

  logic       rt_wait_q;
  logic       rt_wait_two_q;
  logic       inflight_q;
  logic       local_fail_q;
  logic [7:0] inflight_pos_q;
  logic [1:0] inflight_gen_q;
  logic       rd_start_q;
  logic       rd_cancel_q;

  logic       alloc_fire;
  logic [7:0] tail_base;
  logic [1:0] retire_count;
  logic [1:0] gen_next;
  logic [7:0] flush_count;

  logic       flush_fire;
  logic [7:0] head_plus_1;
  logic [6:0] head_plus_2;
  logic [6:0] head_plus_3;
  logic       ok_0;
  logic       ok_1;
  logic       ok_2;
  logic       ok_3;
  logic [3:0] flush_at;
  logic       rt_ready_next;

  logic       marked_0;
  logic       marked_1;
  logic       held_0;
  logic       held_1;
  logic [1:0] gen_0;
  logic [1:0] gen_1;
  logic       target_first;
  logic       target_second;
  logic [7:0] target_pos;
  logic [1:0] target_gen;
  logic       start;
  logic       done;
  logic       reread_fail;
  logic       inflight_freed;

  logic       fail_valid;
  logic [1:0] fail_cause;
  logic       pick_fail;
  logic [7:0] new_pos;
  logic [1:0] new_gen;
  logic [1:0] new_cause;
  logic       cl_transfer;
  logic       take_hit;
  logic       take_fail;
  logic       take_new;

  // Position after a number of steps
  function automatic logic [7:0] advance(input logic [7:0] pos, input logic [1:0] steps);
    logic [7:0] index;
    index = {1'b0, pos[6:0]} + {6'd0, steps};
    if (index >= 8'(EPT)) begin
      return {~pos[7], 7'(index - 8'(EPT))};
    end
    return {pos[7], index[6:0]};
  endfunction

  // Index after a number of steps
  function automatic logic [6:0] advance_index(input logic [6:0] index, input logic [1:0] steps);
    logic [7:0] sum;
    sum = {1'b0, index} + {6'd0, steps};
    if (sum >= 8'(EPT)) begin
      sum = sum - 8'(EPT);
    end
    return sum[6:0];
  endfunction

  // Distance in positions from one position forward to another
  function automatic logic [7:0] distance(input logic [7:0] to_pos, input logic [7:0] from_pos);
    logic       behind;
    logic       crossed;
    logic [7:0] steps;
    behind = to_pos[6:0] < from_pos[6:0];
    crossed = to_pos[7] ^ from_pos[7] ^ behind;
    steps = {1'b0, to_pos[6:0]} - {1'b0, from_pos[6:0]};
    if (behind) begin
      steps = steps + 8'(EPT);
    end
    if (crossed) begin
      steps = steps + 8'(EPT);
    end
    return steps;
  endfunction

  // Age order of two positions that are both in the queue, or of a queued position and the tail
  // Equal indexes on different laps occur only for the head against the tail of a full queue, and the head is older.
  function automatic logic older(input logic [7:0] first, input logic [7:0] second);
    if (first[7] == second[7]) begin
      return first[6:0] < second[6:0];
    end
    return first[6:0] >= second[6:0];
  endfunction

  // Handshakes of this edge
  assign retire_fire = rt_valid & rt_ready;
  assign retire_two = rt_two;
  assign flush_fire = fl_valid & fl_ready;
  assign alloc_fire = al_valid & al_ready;
  assign cl_transfer = cl_valid & cl_ready;

  assign retire_count = retire_fire ? (rt_two ? 2'd2 : 2'd1) : 2'd0;
  assign gen_next = gen_q + {1'b0, flush_fire};
  assign tail_base = flush_fire ? fl_pos : tail;

  // Count the entries that a flush frees
  // The flush position lies between head and tail, so the count needs one subtraction and no wrap correction.
  assign tail_lap = {1'b0, tail[6:0]} + 8'(EPT);
  assign flush_count = ((tail[7] ^ fl_pos[7]) ? tail_lap : {1'b0, tail[6:0]}) - {1'b0, fl_pos[6:0]};

  // Advance head, tail and generation
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_q <= 8'd0;
      tail_start_q <= 8'd0;
      gen_q <= 2'd0;
      pending_valid <= 1'b0;
      pending_two <= 1'b0;
      pending_gen <= 2'd0;
      cr_count_q <= 8'd0;
    end else begin
      head_q <= advance(head_q, retire_count);
      gen_q <= gen_next;
      tail_start_q <= tail_base;
      pending_valid <= alloc_fire;
      pending_two <= al_two;
      pending_gen <= gen_next;
      cr_count_q <= 8'(retire_count) + (flush_fire ? flush_count : 8'd0);
    end
  end

  // Hand the flush to the slice one edge later
  // Head, tail, generation, credits, rt ready, the clear and the re-read act on the flush at once. The slice clears its
  // entries one edge later, so the flush position never decodes into every entry straight from the pins. Until then
  // the slice hides the flushed entries from retirement and writebacks, and the clear select skips them.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_taken <= 1'b0;
      flush_taken_pos <= 8'd0;
    end else begin
      flush_taken <= flush_fire;
      flush_taken_pos <= fl_pos;
    end
  end

  // Add last cycle's allocation to the tail
  // The tail register holds where that allocation started, which keeps the adder off the south inputs.
  assign tail = pending_valid ? advance(tail_start_q, pending_two ? 2'd2 : 2'd1) : tail_start_q;
  assign pending_index = tail_start_q[6:0];

  assign head = head_q;
  assign empty = head_q == tail;
  assign occupancy = distance(tail, head_q);
  assign idle = empty & ~reread_busy;

  // Look at the four oldest entries
  assign head_plus_1 = advance(head_q, 2'd1);
  assign head_plus_2 = advance_index(head_q[6:0], 2'd2);
  assign head_plus_3 = advance_index(head_q[6:0], 2'd3);

  always_comb begin
    ok_0 = 1'b0;
    ok_1 = 1'b0;
    ok_2 = 1'b0;
    ok_3 = 1'b0;
    marked_0 = 1'b0;
    marked_1 = 1'b0;
    held_0 = 1'b0;
    held_1 = 1'b0;
    gen_0 = 2'd0;
    gen_1 = 2'd0;
    for (int i = 0; i < EPT; i++) begin
      if (head_q[6:0] == 7'(i)) begin
        ok_0 = retirable[i];
        marked_0 = marked[i];
        held_0 = held[i];
        gen_0 = entry_gen[i];
      end
      if (head_plus_1[6:0] == 7'(i)) begin
        ok_1 = retirable[i];
        marked_1 = marked[i];
        held_1 = held[i];
        gen_1 = entry_gen[i];
      end
      if (head_plus_2 == 7'(i)) begin
        ok_2 = retirable[i];
      end
      if (head_plus_3 == 7'(i)) begin
        ok_3 = retirable[i];
      end
    end
  end

  // Locate this edge's flush among the four oldest entries
  // Ready must leave out the entries that the flush frees, because the slice clears them one edge later and a load
  // allocated at this edge lands in them. The flush position lies between head and tail, so past the head its index
  // alone locates it.
  assign flush_at[0] = flush_fire & (fl_pos == head_q);
  assign flush_at[1] = flush_fire & (fl_pos[6:0] == head_plus_1[6:0]);
  assign flush_at[2] = flush_fire & (fl_pos[6:0] == head_plus_2);
  assign flush_at[3] = flush_fire & (fl_pos[6:0] == head_plus_3);

  // Decide rt ready for the next edge
  // After a transfer the next request is unknown, so two loads are assumed.
  always_comb begin
    if (retire_fire) begin
      rt_ready_next = rt_two ? (ok_2 & ok_3 & ~|flush_at) : (ok_1 & ok_2 & ~|flush_at[2:0]);
    end else begin
      rt_ready_next = ok_0 & ~flush_at[0] & ((ok_1 & ~flush_at[1]) | (rt_valid & ~rt_two));
    end
  end

  // Load the port readies
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      al_ready_q <= 1'b0;
      fl_ready_q <= 1'b0;
      rt_ready_q <= 1'b0;
    end else begin
      al_ready_q <= 1'b1;
      fl_ready_q <= 1'b1;
      rt_ready_q <= rt_ready_next;
    end
  end

  assign al_ready = al_ready_q & rst_sync_n;
  assign fl_ready = fl_ready_q & rst_sync_n;
  assign rt_ready = rt_ready_q & rst_sync_n;
  assign cr_count = cr_count_q & {8{rst_sync_n}};

  // Gate the retire check
  lq_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_enable),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  // Choose the oldest marked load that the waiting request covers
  assign target_first = marked_0 & ~held_0;
  assign target_second = ~marked_0 & ~held_0 & rt_wait_two_q & marked_1 & ~held_1;
  assign target_pos = target_first ? head_q : head_plus_1;
  assign target_gen = target_first ? gen_0 : gen_1;
  // A request that transfers at this edge is no longer waiting, so a mark written since its ready was loaded starts
  // nothing: that load is retired by then.
  assign start = rt_wait_q & ~rt_ready & ~inflight_q & (target_first | target_second)
                 & ~(flush_fire & ~older(target_pos, fl_pos));

  // Judge the returned re-read
  assign done = inflight_q & ~local_fail_q & rr_done & (rr_tag == {inflight_gen_q, inflight_pos_q});
  assign reread_fail = done & (rr_result != 2'd0);
  assign inflight_freed = inflight_q & flush_fire & ~older(inflight_pos_q, fl_pos);

  // Clear the mark one edge after the re-read starts
  // A search that marks the load later sets the mark again, because the L1 may read its data before that search, so a
  // matching response then leaves the load marked for another re-read. The slice keeps the load in flight from retiring.
  assign mark_clear_valid = rd_start_q;
  assign reread_valid = inflight_q;
  assign reread_index = inflight_pos_q[6:0];
  assign hold_valid = reread_fail | local_fail_q;
  assign hold_index = inflight_pos_q[6:0];

  // Track the re-read in flight
  // With re-reads disabled the start becomes a local failure one cycle later, so the load is held as for a mismatch.
  always_ff @(posedge retire_clk) begin
    if (!rst_sync_n) begin
      rt_wait_q <= 1'b0;
      rt_wait_two_q <= 1'b0;
      inflight_q <= 1'b0;
      local_fail_q <= 1'b0;
      rd_start_q <= 1'b0;
      rd_cancel_q <= 1'b0;
      inflight_pos_q <= 8'd0;
      inflight_gen_q <= 2'd0;
    end else begin
      rt_wait_q <= rt_valid & ~rt_ready;
      rt_wait_two_q <= rt_two;
      rd_start_q <= start & ctrl_reread;
      local_fail_q <= start & ~ctrl_reread;
      rd_cancel_q <= inflight_freed & ~local_fail_q;
      if (start) begin
        inflight_q <= 1'b1;
        inflight_pos_q <= target_pos;
        inflight_gen_q <= target_gen;
      end else if (inflight_freed || done || local_fail_q) begin
        inflight_q <= 1'b0;
      end
    end
  end

  assign rd_start = rd_start_q;
  assign rd_cancel = rd_cancel_q;
  assign rd_index = inflight_pos_q[6:0];
  assign rd_tag = {inflight_gen_q, inflight_pos_q};
  assign reread_busy = inflight_q | rd_start_q | rd_cancel_q;

  // Pick the older of the store hit and the re-read failure
  assign fail_valid = hold_valid;
  assign fail_cause = local_fail_q ? 2'd1 : rr_result;
  assign pick_fail = fail_valid & (~candidate_valid | older(inflight_pos_q, candidate_pos));
  assign new_pos = pick_fail ? inflight_pos_q : candidate_pos;
  assign new_gen = pick_fail ? inflight_gen_q : candidate_gen;
  assign new_cause = pick_fail ? fail_cause : 2'd0;

  // Replace a held or departing clear only by an older load, and skip loads younger than a clear already sent
  // A load hit less than four edges before its retirement may retire at this edge, so its hit is dropped here.
  // Each source is judged on its own and the choice comes last, which keeps the select off the comparators.
  assign take_hit = candidate_valid
                    & ~(retire_fire & (candidate_pos == head_q))
                    & ~(retire_fire & rt_two & (candidate_pos == head_plus_1))
                    & ~(flush_fire & ~older(candidate_pos, fl_pos))
                    & ~(flush_taken & ~older(candidate_pos, flush_taken_pos))
                    & ~(sent_valid_q & ~older(candidate_pos, sent_pos_q))
                    & (~cl_valid_q | older(candidate_pos, cl_pos_q));
  assign take_fail = fail_valid
                     & ~(flush_fire & ~older(inflight_pos_q, fl_pos))
                     & ~(sent_valid_q & ~older(inflight_pos_q, sent_pos_q))
                     & (~cl_valid_q | older(inflight_pos_q, cl_pos_q));
  assign take_new = pick_fail ? take_fail : take_hit;

  // Load the clear register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cl_valid_q <= 1'b0;
      cl_pos_q <= 8'd0;
      cl_gen_q <= 2'd0;
      cl_cause_q <= 2'd0;
      sent_valid_q <= 1'b0;
      sent_pos_q <= 8'd0;
      clear_event_q <= 3'b000;
    end else begin
      if (take_new) begin
        cl_valid_q <= 1'b1;
        cl_pos_q <= new_pos;
        cl_gen_q <= new_gen;
        cl_cause_q <= new_cause;
      end else if (cl_transfer || (flush_fire && !older(cl_pos_q, fl_pos))) begin
        cl_valid_q <= 1'b0;
      end
      if (cl_transfer && !(flush_fire && !older(cl_pos_q, fl_pos))) begin
        sent_valid_q <= 1'b1;
        sent_pos_q <= cl_pos_q;
      end else if (flush_fire && !older(sent_pos_q, fl_pos)) begin
        sent_valid_q <= 1'b0;
      end
      for (int c = 0; c < 3; c++) begin
        clear_event_q[c] <= cl_transfer & (cl_cause_q == 2'(c));
      end
    end
  end

  assign cl_valid = cl_valid_q & rst_sync_n;
  assign cl_tag = {cl_gen_q, cl_pos_q};
  assign cl_cause = cl_cause_q;
  assign clear_event = clear_event_q;

endmodule
