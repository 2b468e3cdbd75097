// Writeback and re-read datapath

module lq_datapath #(
  parameter int ENTRIES_PER_THREAD = 96
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             gate_override,

  input  logic             wb0_valid,
  output logic             wb0_ready,
  input  logic             wb0_thread,
  input  logic [9:0]       wb0_tag,
  input  logic [45:0]      wb0_line,
  input  logic [63:0]      wb0_data,
  input  logic [7:0]       wb0_ecc,
  input  logic [5:0]       wb0_offset,
  input  logic [1:0]       wb0_size,
  input  logic [8:0]       wb0_rob,
  input  logic             wb0_snooped,

  input  logic             wb1_valid,
  output logic             wb1_ready,
  input  logic             wb1_thread,
  input  logic [9:0]       wb1_tag,
  input  logic [45:0]      wb1_line,
  input  logic [63:0]      wb1_data,
  input  logic [7:0]       wb1_ecc,
  input  logic [5:0]       wb1_offset,
  input  logic [1:0]       wb1_size,
  input  logic [8:0]       wb1_rob,
  input  logic             wb1_snooped,

  input  logic             wb2_valid,
  output logic             wb2_ready,
  input  logic             wb2_thread,
  input  logic [9:0]       wb2_tag,
  input  logic [45:0]      wb2_line,
  input  logic [63:0]      wb2_data,
  input  logic [7:0]       wb2_ecc,
  input  logic [5:0]       wb2_offset,
  input  logic [1:0]       wb2_size,
  input  logic [8:0]       wb2_rob,
  input  logic             wb2_snooped,

  output logic             rrq_valid,
  input  logic             rrq_ready,
  output logic             rrq_thread,
  output logic [9:0]       rrq_tag,
  output logic [45:0]      rrq_line,
  output logic [5:0]       rrq_offset,
  output logic [1:0]       rrq_size,
  output logic [8:0]       rrq_rob,

  input  logic             rrs_valid,
  output logic             rrs_ready,
  input  logic             rrs_thread,
  input  logic [9:0]       rrs_tag,
  input  logic [63:0]      rrs_data,

  output logic [2:0]       wbq_valid,
  output logic [2:0]       wbq_thread,
  output logic [2:0][9:0]  wbq_tag,
  output logic [2:0][11:0] wbq_line,
  output logic [2:0][5:0]  wbq_offset,
  output logic [2:0][1:0]  wbq_size,
  output logic [2:0]       wbq_snooped,
  input  logic [2:0]       wbq_keep,

  input  logic [1:0]       rd_start,
  input  logic [1:0][6:0]  rd_index,
  input  logic [1:0][9:0]  rd_tag,
  input  logic [1:0]       rd_cancel,
  output logic [1:0]       rr_done,
  output logic [1:0][9:0]  rr_tag,
  output logic [1:0][1:0]  rr_result,
  output logic [1:0]       ecc_corrected
);

  localparam int PORTS = 3;
  localparam int THREADS = 2;
  localparam int BANKS = ENTRIES_PER_THREAD / 32;
  localparam int BANK_COUNT = THREADS * BANKS;
  localparam int BANK_BITS = $clog2(BANK_COUNT);
  localparam int SELECT_BITS = $clog2(BANKS);
  localparam int WORD_BITS = 135;

  // Bank word fields
  localparam int LINE_LOW = 0;
  localparam int DATA_LOW = 46;
  localparam int ECC_LOW = 110;
  localparam int OFFSET_LOW = 118;
  localparam int SIZE_LOW = 124;
  localparam int ROB_LOW = 126;

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_WAIT,
    CHECK_READ,
    CHECK_SENT
  } check_state_t;

  function automatic logic [SELECT_BITS-1:0] bank_of(input logic [6:0] index);
    return SELECT_BITS'(int'(index) % BANKS);
  endfunction

  function automatic logic [4:0] word_of(input logic [6:0] index);
    return 5'(int'(index) / BANKS);
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_id(input int thread, input logic [SELECT_BITS-1:0] bank);
    return BANK_BITS'(thread * BANKS + int'(bank));
  endfunction

  // Writeback ports

  logic [PORTS-1:0]                      wb_valid;
  logic [PORTS-1:0]                      wb_ready;
  logic [PORTS-1:0]                      wb_thread;
  logic [PORTS-1:0][9:0]                 wb_tag;
  logic [PORTS-1:0][WORD_BITS-1:0]       wb_payload;
  logic [PORTS-1:0]                      wb_snooped;

  assign wb_valid = {wb2_valid, wb1_valid, wb0_valid};
  assign wb_thread = {wb2_thread, wb1_thread, wb0_thread};
  assign wb_tag = {wb2_tag, wb1_tag, wb0_tag};
  assign wb_snooped = {wb2_snooped, wb1_snooped, wb0_snooped};
  assign wb_payload[0] = {wb0_rob, wb0_size, wb0_offset, wb0_ecc, wb0_data, wb0_line};
  assign wb_payload[1] = {wb1_rob, wb1_size, wb1_offset, wb1_ecc, wb1_data, wb1_line};
  assign wb_payload[2] = {wb2_rob, wb2_size, wb2_offset, wb2_ecc, wb2_data, wb2_line};
  assign wb0_ready = wb_ready[0];
  assign wb1_ready = wb_ready[1];
  assign wb2_ready = wb_ready[2];

  logic [PORTS-1:0]                      port_valid;
  logic [PORTS-1:0]                      port_new;
  logic [PORTS-1:0]                      port_thread;
  logic [PORTS-1:0][9:0]                 port_tag;
  logic [PORTS-1:0]                      port_snooped;
  logic [PORTS-1:0][BANK_BITS-1:0]       port_bank;
  logic [PORTS-1:0][4:0]                 port_word;
  logic [PORTS-1:0][WORD_BITS-1:0]       port_payload;

  logic [PORTS-1:0]                      buffer_valid;
  logic [PORTS-1:0][BANK_BITS-1:0]       buffer_bank;
  logic [PORTS-1:0]                      buffer_thread;
  logic [PORTS-1:0][6:0]                 buffer_index;
  logic [PORTS-1:0][4:0]                 buffer_word;
  logic [PORTS-1:0][WORD_BITS-1:0]       buffer_payload;

  logic [PORTS-1:0]                      ready_q;
  logic [3:0]                            stamp_count;
  logic [PORTS-1:0][3:0]                 port_stamp;
  logic [PORTS-1:0][3:0]                 buffer_stamp;
  logic [PORTS-1:0][3:0]                 port_age;
  logic [PORTS-1:0][3:0]                 buffer_age;
  logic [2:0]                            buffer_order;
  logic [2:0]                            buffer_order_next;

  logic [PORTS-1:0]                      accept;
  logic [PORTS-1:0]                      port_kept;
  logic [PORTS-1:0]                      port_grant;
  logic [PORTS-1:0]                      port_write;
  logic [PORTS-1:0]                      port_hold;
  logic [PORTS-1:0]                      buffer_grant;
  logic [PORTS-1:0]                      buffer_load;
  logic [PORTS-1:0]                      buffer_valid_next;
  logic [PORTS-1:0]                      port_clk;

  assign wb_ready = ready_q & {PORTS{rst_sync_n}};
  assign accept = wb_valid & wb_ready;

  // Age of each word since its acceptance, counted in cycles in which a port is busy. A word
  // waits far fewer than 16 edges, so the four-bit difference never wraps.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_age[p] = stamp_count - port_stamp[p];
      buffer_age[p] = stamp_count - buffer_stamp[p];
    end
  end

  // Order of the buffered words, bit 0 for buffers 0 and 1, bit 1 for 0 and 2, bit 2 for 1 and 2.
  // A set bit gives the lower port first. The order is worked out as words enter the buffers,
  // which keeps the age compare off the arbitration path.
  function automatic logic buffer_first(input int first, input int second, input logic [2:0] order);
    logic result;
    result = 1'b0;
    if (first == 0 && second == 1) result = order[0];
    if (first == 1 && second == 0) result = !order[0];
    if (first == 0 && second == 2) result = order[1];
    if (first == 2 && second == 0) result = !order[1];
    if (first == 1 && second == 2) result = order[2];
    if (first == 2 && second == 1) result = !order[2];
    return result;
  endfunction

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      int low;
      int high;
      low = pair == 2 ? 1 : 0;
      high = pair == 0 ? 1 : 2;
      buffer_order_next[pair] = buffer_order[pair];
      if (buffer_load[low] && buffer_load[high]) begin
        buffer_order_next[pair] = port_age[low] >= port_age[high];
      end else if (buffer_load[high]) begin
        buffer_order_next[pair] = buffer_age[low] >= port_age[high];
      end else if (buffer_load[low]) begin
        buffer_order_next[pair] = port_age[low] >= buffer_age[high];
      end
    end
  end

  // Arbitrate each bank: buffered words oldest first, then words in the port registers by port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      buffer_grant[p] = buffer_valid[p];
      port_grant[p] = port_valid[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && buffer_valid[q] && buffer_bank[q] == buffer_bank[p] && buffer_first(q, p, buffer_order)) begin
          buffer_grant[p] = 1'b0;
        end
        if (buffer_valid[q] && buffer_bank[q] == port_bank[p]) begin
          port_grant[p] = 1'b0;
        end
        if (q < p && port_valid[q] && port_bank[q] == port_bank[p]) begin
          port_grant[p] = 1'b0;
        end
      end
    end
  end

  // A new word that the queue does not keep still takes its bank slot, but writes nothing.
  // This keeps the answer from the queue off the arbitration path.
  assign port_kept = ~port_new | wbq_keep;
  assign port_write = port_grant & port_kept;
  assign buffer_load = port_valid & ~port_grant & port_kept & (~buffer_valid | buffer_grant);
  assign port_hold = port_valid & ~port_grant & port_kept & buffer_valid & ~buffer_grant;
  assign buffer_valid_next = buffer_load | (buffer_valid & ~buffer_grant);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid <= '0;
      port_new <= '0;
      buffer_valid <= '0;
      ready_q <= '1;
      stamp_count <= '0;
      buffer_order <= '1;
    end else begin
      port_valid <= accept | port_hold;
      port_new <= accept;
      buffer_valid <= buffer_valid_next;
      ready_q <= ~buffer_valid_next;
      if (wb_valid != '0 || port_valid != '0 || buffer_valid != '0) begin
        stamp_count <= stamp_count + 4'd1;
      end
      buffer_order <= buffer_order_next;
    end
  end

  // Port registers and buffers, one clock gate per port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lq_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (wb_valid[p] | port_valid[p] | buffer_valid[p] | gate_override),
      .test_enable (scan_en),
      .gated_clk   (port_clk[p])
    );

    logic                 thread_q;
    logic [9:0]           tag_q;
    logic                 snooped_q;
    logic [BANK_BITS-1:0] bank_q;
    logic [4:0]           word_q;
    logic [WORD_BITS-1:0] payload_q;
    logic [3:0]           stamp_q;
    logic [3:0]           buffer_stamp_q;
    logic [BANK_BITS-1:0] buffer_bank_q;
    logic                 buffer_thread_q;
    logic [6:0]           buffer_index_q;
    logic [4:0]           buffer_word_q;
    logic [WORD_BITS-1:0] buffer_payload_q;

    always_ff @(posedge port_clk[p]) begin
      if (accept[p]) begin
        thread_q <= wb_thread[p];
        tag_q <= wb_tag[p];
        stamp_q <= stamp_count;
        snooped_q <= wb_snooped[p];
        bank_q <= bank_id(int'(wb_thread[p]), bank_of(wb_tag[p][6:0]));
        word_q <= word_of(wb_tag[p][6:0]);
        payload_q <= wb_payload[p];
      end
      if (buffer_load[p]) begin
        buffer_bank_q <= bank_q;
        buffer_stamp_q <= stamp_q;
        buffer_thread_q <= thread_q;
        buffer_index_q <= tag_q[6:0];
        buffer_word_q <= word_q;
        buffer_payload_q <= payload_q;
      end
    end

    assign port_thread[p] = thread_q;
    assign port_tag[p] = tag_q;
    assign port_snooped[p] = snooped_q;
    assign port_bank[p] = bank_q;
    assign port_word[p] = word_q;
    assign port_payload[p] = payload_q;
    assign port_stamp[p] = stamp_q;
    assign buffer_stamp[p] = buffer_stamp_q;
    assign buffer_bank[p] = buffer_bank_q;
    assign buffer_thread[p] = buffer_thread_q;
    assign buffer_index[p] = buffer_index_q;
    assign buffer_word[p] = buffer_word_q;
    assign buffer_payload[p] = buffer_payload_q;
  end

  // Notice to the queue in the first cycle of each word
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      wbq_valid[p] = port_new[p];
      wbq_thread[p] = port_thread[p];
      wbq_tag[p] = port_tag[p];
      wbq_line[p] = port_payload[p][LINE_LOW +: 12];
      wbq_offset[p] = port_payload[p][OFFSET_LOW +: 6];
      wbq_size[p] = port_payload[p][SIZE_LOW +: 2];
      wbq_snooped[p] = port_snooped[p];
    end
  end

  // Bank writes

  logic [BANK_COUNT-1:0]                 bank_write_enable;
  logic [BANK_COUNT-1:0][4:0]            bank_write_address;
  logic [BANK_COUNT-1:0][WORD_BITS-1:0]  bank_write_word;
  logic [BANK_COUNT-1:0]                 bank_read_enable;
  logic [BANK_COUNT-1:0][4:0]            bank_read_address;
  logic [BANK_COUNT-1:0][WORD_BITS-1:0]  bank_read_word;

  // Select the granted word of each bank
  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      bank_write_enable[k] = 1'b0;
      bank_write_address[k] = '0;
      bank_write_word[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (buffer_grant[p] && buffer_bank[p] == BANK_BITS'(k)) begin
          bank_write_enable[k] = 1'b1;
          bank_write_address[k] = bank_write_address[k] | buffer_word[p];
          bank_write_word[k] = bank_write_word[k] | buffer_payload[p];
        end
        if (port_write[p] && port_bank[p] == BANK_BITS'(k)) begin
          bank_write_enable[k] = 1'b1;
          bank_write_address[k] = bank_write_address[k] | port_word[p];
          bank_write_word[k] = bank_write_word[k] | port_payload[p];
        end
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam int K = t * BANKS + b;

      lq_bank u_bank (
        .clk            (clk),
        .test_enable    (scan_en),
        .clock_override (gate_override),
        .write_enable   (bank_write_enable[K]),
        .write_address  (bank_write_address[K]),
        .write_word     (bank_write_word[K]),
        .read_enable    (bank_read_enable[K]),
        .read_address   (bank_read_address[K]),
        .read_word      (bank_read_word[K])
      );
    end
  end

  // Retire check

  check_state_t [THREADS-1:0]            check_state;
  logic [THREADS-1:0]                    capture;
  logic [THREADS-1:0][SELECT_BITS-1:0]   read_bank;
  logic [THREADS-1:0][63:0]              corrected_data;
  logic [THREADS-1:0]                    uncorrectable;
  logic [THREADS-1:0]                    page_crossing;

  logic [THREADS-1:0][SELECT_BITS-1:0]   target_bank;
  logic [THREADS-1:0][4:0]               target_word;
  logic [THREADS-1:0]                    read_request;
  logic [THREADS-1:0]                    read_blocked;
  logic [THREADS-1:0]                    read_launch;
  logic [THREADS-1:0][WORD_BITS-1:0]     thread_word;
  logic [THREADS-1:0][63:0]              decoded_data;
  logic [THREADS-1:0]                    single_error;
  logic [THREADS-1:0]                    double_error;
  logic [THREADS-1:0]                    split_at_page_end;

  logic [THREADS-1:0]                    candidate;
  logic [THREADS-1:0]                    offer;
  logic [THREADS-1:0]                    take;
  logic                                  thread1_first;
  logic                                  rrq_valid_q;
  logic                                  rrq_free;

  logic                                  rrs_ready_q;
  logic                                  response_valid;
  logic                                  response_thread;
  logic [9:0]                            response_tag;
  logic [63:0]                           response_data;
  logic [THREADS-1:0]                    response_match;
  logic [THREADS-1:0]                    answer_in;
  logic [THREADS-1:0]                    answer_owed;
  logic [THREADS-1:0]                    cancel_taken;
  logic [THREADS-1:0]                    done_q;
  logic [THREADS-1:0]                    corrected_q;
  logic                                  check_clk;

  // Find the bank word of each request, and hold the read while the entry is still in a port.
  // The queue holds rd_index and rd_tag from rd_start until the result or the cancel, so the
  // read address comes from its register and no copy is kept here.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      target_bank[t] = bank_of(rd_index[t]);
      target_word[t] = word_of(rd_index[t]);
      read_request[t] = (rd_start[t] | check_state[t] == CHECK_WAIT) & !rd_cancel[t];
      read_blocked[t] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_valid[p] && port_thread[p] == 1'(t) && port_tag[p][6:0] == rd_index[t]) begin
          read_blocked[t] = 1'b1;
        end
        if (buffer_valid[p] && buffer_thread[p] == 1'(t) && buffer_index[p] == rd_index[t]) begin
          read_blocked[t] = 1'b1;
        end
      end
      read_launch[t] = read_request[t] & !read_blocked[t];
    end
  end

  // Read the word again at every edge until the rrq register takes it. The macro gives unknown data after a read
  // clock edge with its read enable low, and the gating override and scan_en run the read clock at every edge.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_read_enable[t * BANKS + b] = (read_launch[t] | candidate[t]) && target_bank[t] == SELECT_BITS'(b);
        bank_read_address[t * BANKS + b] = target_word[t];
      end
    end
  end

  // Keep the bank of each read beside the output multiplexer, away from the queue's register
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (read_launch[t]) begin
        read_bank[t] <= target_bank[t];
      end
    end
  end

  // Select the word that each thread read
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_word[t] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank[t] == SELECT_BITS'(b)) begin
          thread_word[t] = bank_read_word[t * BANKS + b];
        end
      end
      split_at_page_end[t] = thread_word[t][LINE_LOW +: 6] == 6'h3f
        && 7'(thread_word[t][OFFSET_LOW +: 6]) + (7'd1 << thread_word[t][SIZE_LOW +: 2]) > 7'd64;
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_check
    lq_secded u_secded (
      .data_in      (thread_word[t][DATA_LOW +: 64]),
      .check_in     (thread_word[t][ECC_LOW +: 8]),
      .data_out     (decoded_data[t]),
      .single_error (single_error[t]),
      .double_error (double_error[t])
    );
  end

  // Share the re-read request register, oldest request first and thread 0 on a tie
  // A thread that owes the L1 an answer to a cancelled request offers nothing until that answer is in, so the L1
  // has at most one unanswered request of a thread and the next answer is always known to be stale or not. The
  // bank read goes on at every edge meanwhile.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      candidate[t] = check_state[t] == CHECK_READ && !rd_cancel[t];
      offer[t] = candidate[t] && !answer_owed[t];
    end
    rrq_free = !rrq_valid_q | rrq_ready | rd_cancel[rrq_thread];
    take[1] = rrq_free & offer[1] & (!offer[0] | thread1_first);
    take[0] = rrq_free & offer[0] & (!offer[1] | !thread1_first);
  end

  assign rrs_ready = rrs_ready_q & rst_sync_n;
  assign rrq_valid = rrq_valid_q & rst_sync_n;

  // Match a response to the request of its thread
  // The L1 answers the requests of a thread in the order that it took them, so an answer that arrives while one is
  // owed to a cancelled request is that answer, whatever its tag.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      answer_in[t] = response_valid && response_thread == 1'(t);
      response_match[t] = answer_in[t] && !answer_owed[t] && check_state[t] == CHECK_SENT
        && response_tag == rd_tag[t] && !rd_cancel[t];
    end
  end

  // Note a cancelled request that the L1 took before the cancel, or takes at the last edge that shows it
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      cancel_taken[t] = rd_cancel[t] && check_state[t] == CHECK_SENT
        && (rrq_ready || !(rrq_valid_q && rrq_thread == 1'(t))) && !answer_in[t];
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check_state <= {THREADS{CHECK_IDLE}};
      thread1_first <= 1'b0;
      rrq_valid_q <= 1'b0;
      rrs_ready_q <= 1'b0;
      response_valid <= 1'b0;
      done_q <= '0;
      corrected_q <= '0;
      capture <= '0;
      response_thread <= 1'b0;
      answer_owed <= '0;
    end else begin
      capture <= read_launch;
      for (int t = 0; t < THREADS; t++) begin
        if (rd_cancel[t]) begin
          check_state[t] <= CHECK_IDLE;
        end else begin
          case (check_state[t])
            CHECK_IDLE, CHECK_WAIT: begin
              if (read_launch[t]) begin
                check_state[t] <= CHECK_READ;
              end else if (read_request[t]) begin
                check_state[t] <= CHECK_WAIT;
              end
            end
            CHECK_READ: begin
              if (take[t]) begin
                check_state[t] <= CHECK_SENT;
              end
            end
            CHECK_SENT: begin
              if (response_match[t]) begin
                check_state[t] <= CHECK_IDLE;
              end
            end
          endcase
        end
      end
      if (offer[0] != offer[1]) begin
        thread1_first <= offer[1];
      end else if (!offer[0]) begin
        thread1_first <= 1'b0;
      end
      rrq_valid_q <= (rrq_valid_q & !rrq_free) | take[0] | take[1];
      rrs_ready_q <= 1'b1;
      response_valid <= rrs_valid & rrs_ready;
      if (rrs_valid & rrs_ready) begin
        response_thread <= rrs_thread;
      end
      for (int t = 0; t < THREADS; t++) begin
        if (cancel_taken[t]) begin
          answer_owed[t] <= 1'b1;
        end else if (answer_in[t]) begin
          answer_owed[t] <= 1'b0;
        end
      end
      done_q <= response_match;
      for (int t = 0; t < THREADS; t++) begin
        corrected_q[t] <= capture[t] && single_error[t];
      end
    end
  end

  assign rr_done = done_q;
  assign ecc_corrected = corrected_q;
  assign rr_tag = rd_tag;

  // One gate for the retire-check registers. A response that arrives with no check in flight
  // is dropped, so its tag and data registers need not load then. Its thread register runs on clk,
  // because it settles an owed answer with no check in flight.
  lq_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_state[0] != CHECK_IDLE || check_state[1] != CHECK_IDLE || gate_override),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (capture[t]) begin
        corrected_data[t] <= decoded_data[t];
        uncorrectable[t] <= double_error[t];
        page_crossing[t] <= split_at_page_end[t];
      end
      if (response_match[t]) begin
        rr_result[t][1] <= uncorrectable[t];
        rr_result[t][0] <= !uncorrectable[t] && (page_crossing[t] || response_data != corrected_data[t]);
      end
    end
    if (take[0] | take[1]) begin
      rrq_thread <= take[1];
      rrq_tag <= rd_tag[take[1]];
      rrq_line <= thread_word[take[1]][LINE_LOW +: 46];
      rrq_offset <= thread_word[take[1]][OFFSET_LOW +: 6];
      rrq_size <= thread_word[take[1]][SIZE_LOW +: 2];
      rrq_rob <= thread_word[take[1]][ROB_LOW +: 9];
    end
    if (rrs_valid & rrs_ready) begin
      response_tag <= rrs_tag;
      response_data <= rrs_data;
    end
  end

endmodule
