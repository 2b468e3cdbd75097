// Clock gate and bank read checks

`timescale 1ns/1ps

package lq_gating_pkg;

  localparam int THREADS = 2;
  localparam int PORTS = 3;
  localparam int BANKS = lq_tb_pkg::BANKS;
  localparam int BANK_COUNT = THREADS * BANKS;

  // Gate numbers
  localparam int SLICE = 0;
  localparam int STORE = SLICE + THREADS;
  localparam int SNOOP = STORE + 1;
  localparam int RETIRE = SNOOP + 1;
  localparam int PORT = RETIRE + THREADS;
  localparam int CHECK = PORT + PORTS;
  localparam int WRITE = CHECK + 1;
  localparam int READ = WRITE + BANK_COUNT;
  localparam int COUNTER = READ + BANK_COUNT;
  localparam int GATES = COUNTER + 1;

  string gate_path [GATES];
  bit gate_enable [GATES];
  int gates_found = 0;
  string stray_gates = "";

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Name each gate after the specification's instance names and the wrappers' own
  function automatic int gate_number(string path);
    for (int t = 0; t < THREADS; t++) begin
      if (contains(path, $sformatf("g_thread[%0d].u_slice.u_clock_gate.", t))) return SLICE + t;
      if (contains(path, $sformatf("g_thread[%0d].u_thread.u_retire_gate.", t))) return RETIRE + t;
      for (int b = 0; b < BANKS; b++) begin
        if (contains(path, $sformatf("u_datapath.g_thread[%0d].g_bank[%0d].u_bank.u_write_gate.", t, b))) begin
          return WRITE + t * BANKS + b;
        end
        if (contains(path, $sformatf("u_datapath.g_thread[%0d].g_bank[%0d].u_bank.u_read_gate.", t, b))) begin
          return READ + t * BANKS + b;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (contains(path, $sformatf("u_datapath.g_port[%0d].u_port_gate.", p))) return PORT + p;
    end
    if (contains(path, "u_search_input.u_store_gate.")) return STORE;
    if (contains(path, "u_search_input.u_snoop_gate.")) return SNOOP;
    if (contains(path, "u_datapath.u_check_gate.")) return CHECK;
    if (contains(path, "u_register_port.u_register_file.u_counter_gate.")) return COUNTER;
    return -1;
  endfunction

  function automatic void enrol(string probe, output int number);
    string path;
    path = probe;
    for (int i = probe.len() - 1; i > 0; i--) begin
      if (probe[i] == ".") begin
        path = probe.substr(0, i - 1);
        break;
      end
    end
    number = gate_number({path, "."});
    if (number < 0) begin
      stray_gates = {stray_gates, " ", path};
    end else if (gate_path[number] != "") begin
      stray_gates = {stray_gates, " ", path, " (twice)"};
      number = -1;
    end else begin
      gate_path[number] = path;
      gates_found++;
    end
  endfunction

endpackage


// Enable of one clock gate cell, as the cell samples it
module lq_gate_probe (
  input wire CLK,
  input wire ENA
);

  int number = -1;

  initial lq_gating_pkg::enrol($sformatf("%m"), number);

  always @(posedge CLK) begin
    if (number >= 0) lq_gating_pkg::gate_enable[number] <= ENA;
  end

endmodule


module lq_gating_check (
  input wire        clk,
  input wire        rst_n,
  input wire        rp_clk,
  input wire        rp_rst_n,
  input wire        wb0_valid,
  input wire        wb0_ready,
  input wire        wb0_thread,
  input wire [9:0]  wb0_tag,
  input wire        wb1_valid,
  input wire        wb1_ready,
  input wire        wb1_thread,
  input wire [9:0]  wb1_tag,
  input wire        wb2_valid,
  input wire        wb2_ready,
  input wire        wb2_thread,
  input wire [9:0]  wb2_tag,
  input wire        rrq_valid,
  input wire        rrq_ready,
  input wire        rrq_thread,
  input wire [9:0]  rrq_tag,
  input wire        al0_valid,
  input wire        al0_two,
  input wire        al0_ready,
  input wire        al1_valid,
  input wire        al1_two,
  input wire        al1_ready,
  input wire        rt0_valid,
  input wire        rt0_two,
  input wire        rt0_ready,
  input wire        rt1_valid,
  input wire        rt1_two,
  input wire        rt1_ready,
  input wire        fl0_valid,
  input wire        fl0_ready,
  input wire [7:0]  fl0_pos,
  input wire        fl1_valid,
  input wire        fl1_ready,
  input wire [7:0]  fl1_pos,
  input wire        cl0_valid,
  input wire        cl0_ready,
  input wire        cl1_valid,
  input wire        cl1_ready,
  input wire        rp_req,
  input wire        rp_write,
  input wire [5:0]  rp_addr,
  input wire [31:0] rp_wdata,
  input wire        rp_ack
);
  import lq_gating_pkg::*;

  localparam int ENTRIES = lq_tb_pkg::ENTRIES;

  // A read waits for its word to leave the crossbar, which takes a few cycles at most. The window
  // is wider than that, because it only bounds when a read may come.
  localparam int READ_WAIT = 12;
  localparam int IDLE_EDGES = 2000;

  typedef enum int {FREE, MUST_OPEN, MUST_CLOSE} demand_t;

  typedef enum int {
    WHY_NONE,
    WHY_OVERRIDE,
    WHY_RESET,
    WHY_SLICE,
    WHY_SEARCH,
    WHY_RETIRE,
    WHY_PORT,
    WHY_CHECK,
    WHY_WRITE,
    WHY_READ,
    WHY_COUNTER
  } reason_t;

  // Override CTRL[3] as far as the register port shows it
  typedef enum int {OVERRIDE_OFF, OVERRIDE_ON, OVERRIDE_UNKNOWN} override_t;

  typedef enum int {RP_IDLE, RP_BUSY, RP_ACKED, RP_ABANDONED} rp_phase_t;

  string test_name = "";

  // Reset synchronizer, rebuilt from rst_n
  logic reset_first;
  logic reset_n_model;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_first <= 1'b0;
      reset_n_model <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      reset_n_model <= reset_first;
    end
  end

  // Register writes seen on rp_clk
  rp_phase_t rp_phase = RP_IDLE;
  bit rp_to_control = 1'b0;
  bit rp_control_bit = 1'b0;
  bit rp_closed = 1'b0;
  bit rp_reset_in_write = 1'b0;

  // A write whose rp_ack is high when rst_n falls was performed before the reset, which clears CTRL, and a short
  // reset can let the clk side perform it again. Its acknowledge then leaves CTRL[3] unknown.
  always @(negedge rst_n) begin
    if (rp_phase != RP_IDLE) rp_reset_in_write = 1'b1;
  end

  always @(posedge rp_clk) begin
    case (rp_phase)
      RP_IDLE: begin
        if (rp_rst_n && rp_req && rp_write) begin
          rp_phase = RP_BUSY;
          rp_to_control = rp_addr == 6'd0;
          rp_control_bit = rp_wdata[3];
          rp_reset_in_write = 1'b0;
        end
      end
      RP_BUSY: begin
        if (!rp_rst_n) rp_phase = RP_ABANDONED;
        else if (rp_ack) rp_phase = RP_ACKED;
      end
      RP_ACKED: begin
        if (!rp_rst_n || (!rp_ack && !rp_req)) begin
          rp_phase = RP_IDLE;
          rp_closed = 1'b1;
        end
      end
      default: begin
        if (rp_rst_n && !rp_req) begin
          rp_phase = RP_IDLE;
          rp_closed = 1'b1;
        end
      end
    endcase
  end

  // Port state
  logic [THREADS-1:0]      al_valid;
  logic [THREADS-1:0]      al_two;
  logic [THREADS-1:0]      al_ready;
  logic [THREADS-1:0]      rt_valid;
  logic [THREADS-1:0]      rt_two;
  logic [THREADS-1:0]      rt_ready;
  logic [THREADS-1:0]      fl_valid;
  logic [THREADS-1:0]      fl_ready;
  logic [THREADS-1:0][7:0] fl_pos;
  logic [PORTS-1:0]        wb_valid;
  logic [PORTS-1:0]        wb_ready;
  logic [PORTS-1:0]        wb_thread;
  logic [PORTS-1:0][9:0]   wb_tag;

  assign al_valid = {al1_valid, al0_valid};
  assign al_two = {al1_two, al0_two};
  assign al_ready = {al1_ready, al0_ready};
  assign rt_valid = {rt1_valid, rt0_valid};
  assign rt_two = {rt1_two, rt0_two};
  assign rt_ready = {rt1_ready, rt0_ready};
  assign fl_valid = {fl1_valid, fl0_valid};
  assign fl_ready = {fl1_ready, fl0_ready};
  assign fl_pos = {fl1_pos, fl0_pos};
  assign wb_valid = {wb2_valid, wb1_valid, wb0_valid};
  assign wb_ready = {wb2_ready, wb1_ready, wb0_ready};
  assign wb_thread = {wb2_thread, wb1_thread, wb0_thread};
  assign wb_tag = {wb2_tag, wb1_tag, wb0_tag};

  // Model state, updated at every edge from the ports
  bit started = 1'b0;
  int edge_count = 0;
  bit was_in_reset = 1'b0;
  logic [7:0] head [THREADS];
  logic [7:0] tail [THREADS];
  bit flush_before [THREADS];
  bit accept_before [PORTS];
  logic [BANK_COUNT-1:0] port_banks [PORTS];
  bit clear_before = 1'b0;
  longint retire_waits [THREADS];
  override_t override_state = OVERRIDE_UNKNOWN;
  bit override_known_off = 1'b0;
  int write_tail = 0;
  bit write_acked = 1'b0;
  bit write_abandoned = 1'b0;
  bit request_before = 1'b0;
  bit request_thread_before = 1'b0;
  logic [9:0] request_tag_before = '0;
  bit request_taken_before = 1'b0;

  // Bank reads waiting for their request
  bit read_open [THREADS];
  int read_bank [THREADS];
  int read_edge [THREADS];
  int read_last [THREADS];
  int flush_edge [THREADS];
  bit read_blind [THREADS];

  // Demands of this edge, compared at the falling edge
  demand_t demand [GATES];
  reason_t reason [GATES];
  bit compare_now = 1'b0;
  bit announced = 1'b0;
  int compare_edge = 0;

  // Counts for the progress lines
  longint compared = 0;
  longint opened = 0;
  longint closed = 0;
  longint reads_matched = 0;
  longint reads_repeated = 0;
  int idle_closed_edges = 0;

  function automatic logic [7:0] advance(logic [7:0] position, int steps);
    int index;
    index = int'(position[6:0]) + steps;
    if (index >= ENTRIES) return {~position[7], 7'(index - ENTRIES)};
    return {position[7], 7'(index)};
  endfunction

  function automatic string why(reason_t code);
    case (code)
      WHY_OVERRIDE: return "CTRL[3] is set";
      WHY_RESET: return "the clk domain is in reset";
      WHY_SLICE: return "runs when the thread's queue holds a load or a flush is being applied";
      WHY_SEARCH: return "runs when either queue holds a load";
      WHY_RETIRE: return "runs when the thread's queue holds a load or a re-read is open, stopped when the queue is empty with no flush at the last edge";
      WHY_PORT: return "runs when a writeback is presented or the port holds a word (taken at the last edge, or buffered while ready is low)";
      WHY_CHECK: return "runs while rrq_valid is high, stopped when both queues are empty with no flush at the last edge";
      WHY_WRITE: return "stopped when no port holds a word for the bank";
      WHY_READ: return "stopped unless a retirement of the thread met a low rt ready 2 to 14 edges earlier";
      WHY_COUNTER: return "runs after a clear transfer, stopped when no clear, register write or corrected re-read can be counted";
      default: return "no rule";
    endcase
  endfunction

  bit failed = 1'b0;

  task automatic fail(string text);
    failed = 1'b1;
    $display("BENCH FAIL gate check at edge %0d (%0.1f ns): %s", edge_count, $realtime, text);
    $fatal(1, "gate check: %s", text);
  endtask

  task automatic demand_gate(int gate, bit open, bit close, reason_t code);
    if (open) demand[gate] = MUST_OPEN;
    else if (close) demand[gate] = MUST_CLOSE;
    else demand[gate] = FREE;
    reason[gate] = code;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int t = 0; t < THREADS; t++) begin
      head[t] = '0;
      tail[t] = '0;
      flush_before[t] = 1'b0;
      retire_waits[t] = 0;
      read_open[t] = 1'b0;
      read_last[t] = 0;
      flush_edge[t] = 0;
      read_blind[t] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      accept_before[p] = 1'b0;
      port_banks[p] = '0;
    end
    for (int g = 0; g < GATES; g++) begin
      demand[g] = FREE;
      reason[g] = WHY_NONE;
    end
  end

  // Compute this edge's demands from the ports, then step the model
  always @(posedge clk) begin
    bit in_reset;
    bit first_reset_cycle;
    bit override_on;
    bit override_off;
    bit [THREADS-1:0] empty;
    bit both_empty;
    bit no_flush;
    bit [PORTS-1:0] holding;
    logic [BANK_COUNT-1:0] possible;
    bit write_window;
    bit reread_window;
    bit clear_now;
    bit request_loaded;

    edge_count++;
    in_reset = !reset_n_model;
    first_reset_cycle = in_reset && !was_in_reset;

    // Follow register writes: CTRL[3] is known once the write is acknowledged, and the clk side may
    // still repeat a write after a reset until it has seen the request fall
    if (rp_phase == RP_BUSY) begin
      write_acked = 1'b0;
      write_abandoned = 1'b0;
    end
    if (rp_phase == RP_ABANDONED) write_abandoned = 1'b1;
    if (rp_phase == RP_ACKED && !write_acked) begin
      write_acked = 1'b1;
      if (rp_to_control && rp_reset_in_write) override_state = OVERRIDE_UNKNOWN;
      else if (rp_to_control) override_state = rp_control_bit ? OVERRIDE_ON : OVERRIDE_OFF;
    end
    if (rp_closed) begin
      rp_closed = 1'b0;
      write_tail = 4;
    end else if (write_tail > 0) begin
      write_tail--;
      if (write_tail == 0 && rp_to_control && write_abandoned
          && override_state != (rp_control_bit ? OVERRIDE_ON : OVERRIDE_OFF)) begin
        override_state = OVERRIDE_UNKNOWN;
      end
    end
    write_window = rp_phase != RP_IDLE || write_tail > 0;
    override_on = override_state == OVERRIDE_ON;
    override_off = override_state == OVERRIDE_OFF;
    if (write_window && rp_to_control && !write_acked && rp_control_bit != override_on) begin
      override_on = 1'b0;
      override_off = 1'b0;
    end
    override_known_off = override_off;

    for (int t = 0; t < THREADS; t++) empty[t] = head[t] == tail[t];
    both_empty = &empty;
    no_flush = !flush_before[0] && !flush_before[1];

    for (int p = 0; p < PORTS; p++) begin
      holding[p] = accept_before[p] || (in_reset ? first_reset_cycle : !wb_ready[p]);
    end
    possible = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (holding[p]) possible |= port_banks[p];
    end

    reread_window = 1'b0;
    for (int k = 3; k <= 3 + READ_WAIT; k++) begin
      if (retire_waits[0][k] || retire_waits[1][k]) reread_window = 1'b1;
    end

    // Demands
    for (int t = 0; t < THREADS; t++) begin
      demand_gate(SLICE + t, !empty[t] || flush_before[t] || in_reset || override_on,
                  empty[t] && !flush_before[t] && !in_reset && override_off, WHY_SLICE);
      demand_gate(RETIRE + t, !empty[t] || in_reset || override_on,
                  empty[t] && !flush_before[t] && !in_reset && override_off, WHY_RETIRE);
    end
    demand_gate(STORE, !both_empty || in_reset || override_on, both_empty && !in_reset && override_off, WHY_SEARCH);
    demand_gate(SNOOP, !both_empty || in_reset || override_on, both_empty && !in_reset && override_off, WHY_SEARCH);
    for (int p = 0; p < PORTS; p++) begin
      demand_gate(PORT + p, wb_valid[p] || accept_before[p] || (!in_reset && !wb_ready[p]) || override_on,
                  !wb_valid[p] && !holding[p] && override_off, WHY_PORT);
    end
    demand_gate(CHECK, rrq_valid || override_on, both_empty && no_flush && override_off, WHY_CHECK);
    for (int k = 0; k < BANK_COUNT; k++) begin
      int thread;
      bit wait_seen;
      thread = k / BANKS;
      wait_seen = 1'b0;
      for (int d = 1; d <= 1 + READ_WAIT; d++) begin
        if (retire_waits[thread][d]) wait_seen = 1'b1;
      end
      demand_gate(WRITE + k, override_on, !possible[k] && override_off, WHY_WRITE);
      demand_gate(READ + k, override_on, !wait_seen && override_off, WHY_READ);
    end
    demand_gate(COUNTER, clear_before || in_reset || override_on,
                !clear_before && !in_reset && !write_window && !reread_window && override_off, WHY_COUNTER);
    for (int g = 0; g < GATES; g++) begin
      if (demand[g] == FREE) reason[g] = WHY_NONE;
      else if (in_reset && demand[g] == MUST_OPEN) reason[g] = WHY_RESET;
      else if (override_on) reason[g] = WHY_OVERRIDE;
    end
    if (started && !announced) begin
      announced = 1'b1;
      $display("GATE CHECK %0d of %0d clock gates found, compared from edge %0d", gates_found, GATES, edge_count);
    end
    compare_now = started;
    compare_edge = edge_count;

    // Bank reads against the requests that follow them
    request_loaded = rrq_valid && (!request_before || request_taken_before || rrq_thread != request_thread_before
                                   || rrq_tag != request_tag_before);
    if (started && !in_reset) begin
      if (request_loaded) begin
        int thread;
        int bank;
        thread = int'(rrq_thread);
        bank = int'(rrq_tag[6:0]) % BANKS;
        if (read_blind[thread]) begin
          read_blind[thread] = 1'b0;
        end else if (!read_open[thread]) begin
          fail($sformatf("rrq request of thread %0d tag %03h without a read of its bank %0d", thread, rrq_tag, bank));
        end else if (read_bank[thread] != bank) begin
          fail($sformatf("rrq request of thread %0d tag %03h (bank %0d), but bank %0d was read at edge %0d",
                         thread, rrq_tag, bank, read_bank[thread], read_edge[thread]));
        end else if (read_last[thread] != edge_count - 1) begin
          // The macro gives unknown data after a read clock edge with ren_in low, so the word that rrq takes
          // must come from a read at the edge before.
          fail($sformatf("rrq request of thread %0d tag %03h loaded at edge %0d, but bank %0d was last read at edge %0d",
                         thread, rrq_tag, edge_count - 1, bank, read_last[thread]));
        end else begin
          reads_matched++;
        end
        read_open[thread] = 1'b0;
      end
    end
    request_before = rrq_valid;
    request_thread_before = rrq_thread;
    request_tag_before = rrq_tag;
    request_taken_before = rrq_valid && rrq_ready;

    // Step the model
    if (in_reset) begin
      for (int t = 0; t < THREADS; t++) begin
        head[t] = '0;
        tail[t] = '0;
        flush_before[t] = 1'b0;
        read_open[t] = 1'b0;
        read_blind[t] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        accept_before[p] = 1'b0;
        port_banks[p] = '0;
      end
      clear_before = 1'b0;
      override_state = write_window && rp_to_control ? OVERRIDE_UNKNOWN : OVERRIDE_OFF;
      started = 1'b1;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        bit flush;
        flush = fl_valid[t] && fl_ready[t];
        if (rt_valid[t] && rt_ready[t]) head[t] = advance(head[t], rt_two[t] ? 2 : 1);
        tail[t] = advance(flush ? fl_pos[t] : tail[t], al_valid[t] && al_ready[t] ? (al_two[t] ? 2 : 1) : 0);
        flush_before[t] = flush;
        if (flush) flush_edge[t] = edge_count;
      end
      for (int p = 0; p < PORTS; p++) begin
        bit accept;
        accept = wb_valid[p] && wb_ready[p];
        if (!holding[p]) port_banks[p] = '0;
        if (accept) port_banks[p][int'(wb_thread[p]) * BANKS + int'(wb_tag[p][6:0]) % BANKS] = 1'b1;
        accept_before[p] = accept;
      end
      clear_before = (cl0_valid && cl0_ready) || (cl1_valid && cl1_ready);
    end
    for (int t = 0; t < THREADS; t++) retire_waits[t] = {retire_waits[t][62:0], rt_valid[t] && !rt_ready[t]};
    was_in_reset = in_reset;
  end

  // Compare the enables that the cells took at the rising edge
  always @(negedge clk) begin
    bit idle_all_closed;
    if (compare_now) begin
      compare_now = 1'b0;
      if (gates_found != GATES || stray_gates != "") begin
        fail($sformatf("found %0d of %0d clock gates; unexpected:%s", gates_found, GATES, stray_gates));
      end
      idle_all_closed = 1'b1;
      for (int g = 0; g < GATES; g++) begin
        if (demand[g] == MUST_OPEN && !gate_enable[g]) begin
          fail($sformatf("%s enable low where the clock must run (%s)", gate_path[g], why(reason[g])));
        end
        if (demand[g] == MUST_CLOSE && gate_enable[g]) begin
          fail($sformatf("%s enable high where the clock must stop (%s)", gate_path[g], why(reason[g])));
        end
        if (demand[g] == MUST_OPEN) opened++;
        if (demand[g] == MUST_CLOSE) closed++;
        if (demand[g] != FREE) compared++;
        if ((g < STORE || g >= WRITE && g < COUNTER) && demand[g] != MUST_CLOSE) idle_all_closed = 1'b0;
      end
      if (idle_all_closed) begin
        idle_closed_edges++;
        if (test_name == "idle" && idle_closed_edges == IDLE_EDGES) begin
          $display("GATE CHECK every slice and bank gate stopped at %0d edges of the idle run", IDLE_EDGES);
        end
      end

      // One read a thread, repeated at every edge until its request or a flush
      if (override_known_off && reset_n_model) begin
        for (int t = 0; t < THREADS; t++) begin
          int reads;
          int bank;
          reads = 0;
          bank = 0;
          for (int b = 0; b < BANKS; b++) begin
            if (gate_enable[READ + t * BANKS + b]) begin
              reads++;
              bank = b;
            end
          end
          if (reads > 1) fail($sformatf("%0d banks of thread %0d read at one edge", reads, t));
          if (reads == 1 && read_open[t] && flush_edge[t] < read_edge[t]) begin
            if (bank != read_bank[t]) begin
              fail($sformatf("thread %0d bank %0d read at edge %0d while bank %0d waits for the request of its read at edge %0d",
                             t, bank, compare_edge, read_bank[t], read_edge[t]));
            end else if (read_last[t] != compare_edge - 1) begin
              fail($sformatf("thread %0d bank %0d read again at edge %0d before a request for its read at edge %0d",
                             t, bank, compare_edge, read_edge[t]));
            end
            read_last[t] = compare_edge;
            reads_repeated++;
          end else if (reads == 1) begin
            read_open[t] = 1'b1;
            read_bank[t] = bank;
            read_edge[t] = compare_edge;
            read_last[t] = compare_edge;
            read_blind[t] = 1'b0;
          end
        end
      end else begin
        for (int t = 0; t < THREADS; t++) begin
          read_open[t] = 1'b0;
          read_blind[t] = reset_n_model;
        end
      end
    end
    if (edge_count % 5000 == 0 && started) begin
      $display("GATE CHECK edge %0d: %0d enables compared (%0d open, %0d stopped as required), %0d bank reads matched to their requests, %0d repeated reads",
               edge_count, compared, opened, closed, reads_matched, reads_repeated);
    end
  end

  // Judge at the end of the run, when the bench asks
  // The bench prints its verdict after this answer, so a failure here ends the run on BENCH FAIL.
  bit judged = 1'b0;

  class end_guards extends lq_tb_pkg::end_check;
    virtual function void report(ref string failures[$]);
      judged = 1'b1;
      if (!started || compared == 0) begin
        failures.push_back("gate check compared no enable");
      end else if (test_name == "idle" && idle_closed_edges < IDLE_EDGES) begin
        failures.push_back($sformatf("gate check: slice and bank gates stopped at %0d edges of the idle run, fewer than %0d",
                                     idle_closed_edges, IDLE_EDGES));
      end
      for (int t = 0; t < THREADS; t++) begin
        if (read_open[t] && flush_edge[t] < read_edge[t]) begin
          failures.push_back($sformatf("gate check: thread %0d bank %0d read at edge %0d, and no request or flush followed",
                                       t, read_bank[t], read_edge[t]));
        end
      end
    endfunction
  endclass

  initial begin
    end_guards guards;
    guards = new();
    lq_tb_pkg::end_checks.push_back(guards);
  end

  // Fail a run whose bench never asked, since the guards above would then go unjudged
  final begin
    if (!judged && !failed) $display("BENCH FAIL gate check: the bench ended without asking for the end-of-run checks");
  end

endmodule


bind ICGx1_ASAP7_75t_R lq_gate_probe gate_probe (.CLK(CLK), .ENA(ENA));

bind ibaneta_lq lq_gating_check gating_check (.*);
