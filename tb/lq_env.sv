// Ibaneta-LQ testbench environment

`timescale 1ns/1ps

import lq_tb_pkg::*;

class lq_env;

  // Copies of the ports: outputs as sampled at the edge, inputs as driven
  logic rst_n;
  logic rp_rst_n;
  logic [2:0] wb_valid;
  logic [2:0] wb_ready;
  logic [2:0] wb_thread;
  logic [2:0][9:0] wb_tag;
  logic [2:0][45:0] wb_line;
  logic [2:0][63:0] wb_data;
  logic [2:0][7:0] wb_ecc;
  logic [2:0][5:0] wb_offset;
  logic [2:0][1:0] wb_size;
  logic [2:0][8:0] wb_rob;
  logic [2:0] wb_snooped;
  logic rrq_valid;
  logic rrq_ready;
  logic rrq_thread;
  logic [9:0] rrq_tag;
  logic [45:0] rrq_line;
  logic [5:0] rrq_offset;
  logic [1:0] rrq_size;
  logic [8:0] rrq_rob;
  logic rrs_valid;
  logic rrs_ready;
  logic rrs_thread;
  logic [9:0] rrs_tag;
  logic [63:0] rrs_data;
  logic [1:0] st_valid;
  logic [1:0] st_ready;
  logic [1:0] st_thread;
  logic [1:0][7:0] st_pos;
  logic [1:0][11:0] st_line;
  logic [1:0][2:0] st_chunk;
  logic [1:0][7:0] st_mask;
  logic [1:0] st_wide;
  logic sn_valid;
  logic sn_ready;
  logic [11:0] sn_line;
  logic sn_local;
  logic sn_thread;
  logic [1:0] al_valid;
  logic [1:0] al_two;
  logic [1:0] al_ready;
  logic [1:0] rt_valid;
  logic [1:0] rt_two;
  logic [1:0] rt_ready;
  logic [1:0] fl_valid;
  logic [1:0][7:0] fl_pos;
  logic [1:0] fl_ready;
  logic [1:0][7:0] cr_count;
  logic [1:0] cl_valid;
  logic [1:0] cl_ready;
  logic [1:0][9:0] cl_tag;
  logic [1:0][1:0] cl_cause;
  logic rp_req;
  logic rp_write;
  logic [5:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;

  string run_name = "random";
  bit trace_on = 1'b0;

  // Bench random numbers, restartable for the gating replay
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function void random_seed(int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0) random_state = 1;
    repeat (4) void'(random_word());
  endfunction

  // Errors and progress
  int error_count = 0;
  int edge_count = 0;
  string first_error = "";

  function void bench_error(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("ERROR edge %0d (%0.1f ns): %s", edge_count, $realtime, message);
  endfunction

  function void progress(string message);
    $display("[%10.1f ns] %s: %s", $realtime, run_name, message);
  endfunction

  // Knobs set by each run
  bit auto_program = 1'b0;
  bit auto_pipe = 1'b0;
  bit auto_store = 1'b0;
  bit auto_rob = 1'b0;
  bit auto_write = 1'b0;
  bit auto_remote = 1'b0;
  bit auto_flush = 1'b0;
  bit auto_cl_ready = 1'b0;
  bit auto_rrq_ready = 1'b0;
  bit workload_mode = 1'b0;
  bit coalesce_writes = 1'b0;
  bit check_crossbar = 1'b1;
  bit tso_expect_violation = 1'b0;
  int allocate_percent = 60;
  int retire_percent = 70;
  int pick_percent = 40;
  int store_percent = 30;
  int store_check_percent = 40;
  int remote_percent = 8;
  int eviction_percent = 3;
  int workload_eviction_percent = 2;
  int unseen_percent = 3;
  int flush_percent = 0;
  int cl_hold_percent = 5;
  int rrq_stall_percent = 20;
  int miss_percent = 20;
  int split_percent = 4;
  int error_percent = 0;
  int response_latency_min = 2;
  int response_latency_max = 8;
  int rob_limit = 200;
  int pool_lines = 16;
  int response_corrupt_percent = 0;
  bit [1:0] thread_enable = 2'b11;

  // Register view of the design
  bit ctrl_store_check = 1'b1;
  bit ctrl_snoop_check = 1'b1;
  bit ctrl_reread = 1'b1;
  bit ctrl_override = 1'b0;
  longint clear_counter [2][3];
  int clear_total [2][3];
  int last_clear_edge [2];
  bit sent_clear_valid [2];
  int sent_clear_index [2];
  int sent_clear_serial [2];
  int sent_clear_edge [2];
  bit held_clear_valid [2];
  int held_clear_index [2];
  int held_clear_serial [2];
  longint corrected_expected = 0;
  longint corrected_undecided = 0;
  int undecided_events = 0;

  // Operations in program order
  bit op_is_store [OP_POOL];
  bit op_thread [OP_POOL];
  logic [45:0] op_line [OP_POOL];
  logic [5:0] op_offset [OP_POOL];
  logic [1:0] op_size [OP_POOL];
  logic [63:0] op_data [OP_POOL];
  int op_index [OP_POOL];
  int op_seq [OP_POOL];
  logic [7:0] op_pos [OP_POOL];
  int op_parts [OP_POOL];
  int op_check_edge [OP_POOL][2];
  int op_ready_edge [OP_POOL];
  int op_state [OP_POOL];
  bit [1:0] op_written [OP_POOL];
  bit op_on_port [OP_POOL];
  int op_error_bits [OP_POOL];
  bit op_force_snooped [OP_POOL];
  int next_op = 0;
  int next_seq [2];

  int program_queue [2][$];
  int rob_ops [2][$];
  int write_queue [2][$];

  // Queue model, one slot per entry index
  bit ld_live [2][ENTRIES];
  int ld_op [2][ENTRIES];
  int ld_serial [2][ENTRIES];
  logic [9:0] ld_tag [2][ENTRIES];
  int ld_phase [2][ENTRIES];
  int ld_read_edge [2][ENTRIES];
  int ld_present_edge [2][ENTRIES];
  logic [63:0] ld_snapshot [2][ENTRIES];
  bit ld_snooped_seen [2][ENTRIES];
  int ld_wb_edge [2][ENTRIES];
  logic [63:0] ld_true_data [2][ENTRIES];
  logic [63:0] ld_wb_data [2][ENTRIES];
  logic [7:0] ld_wb_ecc [2][ENTRIES];
  bit ld_wb_snooped [2][ENTRIES];
  bit ld_may_mark [2][ENTRIES];
  int ld_must_reread [2][ENTRIES];
  int ld_reread_ok [2][ENTRIES];
  int ld_hit_edge [2][ENTRIES];
  int ld_rr_cause [2][ENTRIES];
  int ld_rr_edge [2][ENTRIES];
  bit ld_rr_inflight [2][ENTRIES];
  logic [9:0] ld_old_tag [2][ENTRIES];
  int ld_old_op [2][ENTRIES];
  int ld_freed_edge [2][ENTRIES];
  bit ld_freed_by_flush [2][ENTRIES];
  int ld_history_count [2][ENTRIES];
  int ld_cleared_serial [2][ENTRIES];
  int ld_history_edge [2][ENTRIES][HISTORY];
  logic [63:0] ld_history_view [2][ENTRIES][HISTORY];
  int serial_counter = 0;

  logic [7:0] head_pos [2];
  logic [7:0] tail_pos [2];
  logic [1:0] generation [2];
  int credits [2];
  int freed_now [2];
  int expected_cr [2];
  int tso_floor [2];
  int last_retire_edge [2];
  int last_flush_edge [2];
  logic [7:0] last_flush_pos [2];

  // Pending mark checks, resolved two edges after the snoop
  int mark_check_edge [$];
  int mark_check_thread [$];
  int mark_check_index [$];
  int mark_check_serial [$];

  // Port slots
  bit al_slot [2];
  bit al_slot_two [2];
  bit rt_slot [2];
  bit rt_slot_two [2];
  int rt_slot_edge [2];
  bit rt_keep_on_flush [2];
  bit fl_slot [2];
  logic [7:0] fl_slot_pos [2];
  int fl_slot_seq [2];
  int fl_slot_edge [2];
  int fl_driven_seq [2];
  bit wb_slot [3];
  int wb_slot_thread [3];
  int wb_slot_index [3];
  int wb_slot_serial [3];
  bit wb_slot_frozen [3];
  int wb_wait [3];
  int wb_longest_wait = 0;
  bit st_slot [2];
  int st_slot_op [2];
  int st_slot_part [2];
  bit sn_slot = 1'b0;
  int sn_slot_kind = 0;
  int sn_slot_line = 0;
  logic [11:0] sn_slot_line12 = '0;
  bit sn_slot_local = 1'b0;
  bit sn_slot_thread = 1'b0;
  int sn_slot_ops [$];
  int sn_slot_part = 0;
  int sn_slot_offset = 0;
  int sn_slot_length = 0;
  logic [63:0] sn_slot_bytes = '0;
  bit rrs_slot = 1'b0;
  bit rrs_slot_thread = 1'b0;
  logic [9:0] rrs_slot_tag = '0;
  logic [63:0] rrs_slot_data = '0;
  int rrs_slot_data_edge = 0;
  int response_due [$];
  bit response_thread [$];
  logic [9:0] response_tag [$];
  logic [63:0] response_data [$];
  int response_data_edge [$];
  int response_serial [$];
  localparam int UNASKED = -2;
  int rrs_slot_serial = 0;
  int cl_hold [2];
  int rrq_hold = 0;

  // Memory of the L1 model
  logic [45:0] pool_line [LINES];
  bit pool_present [LINES];
  logic [7:0] memory [LINES][64];
  int delayed_write_edge = NEVER;
  int delayed_write_line = 0;
  logic [63:0] delayed_write_bytes = '0;

  // Statistics and figures
  int count_wb = 0;
  int count_st = 0;
  int count_sn = 0;
  int count_rt = 0;
  int count_cl = 0;
  int count_rrq = 0;
  int count_fl = 0;
  int count_al = 0;
  int count_stale_wb = 0;
  int count_tso_checked = 0;
  int tso_violations_seen = 0;
  int store_clear_largest = -1;
  int reread_request_largest = -1;
  int store_clear_bank [2][BANKS];
  int reread_request_bank [2][BANKS];
  bit measure_latency = 1'b0;
  int last_progress_edge = 0;
  bit in_reset = 1'b1;
  int reset_release_edge = 0;
  bit prev_rst_n = 1'b0;
  bit prev_rp_rst_n = 1'b0;

  // Gating replay record
  bit record_on = 1'b0;
  bit compare_on = 1'b0;
  int record_index = 0;
  logic [255:0] recorded [RECORD_CYCLES];
  int compare_mismatches = 0;

  // Addresses and the memory pool
  function logic [51:0] op_address(int op, int byte_index);
    return {op_line[op], op_offset[op]} + 52'(byte_index);
  endfunction

  function int op_bytes(int op);
    return 1 << op_size[op];
  endfunction

  function int find_line(logic [45:0] line);
    for (int slot = 0; slot < pool_lines; slot++) begin
      if (pool_line[slot] == line) return slot;
    end
    return -1;
  endfunction

  function logic [7:0] memory_read(logic [51:0] address);
    int slot;
    slot = find_line(address[51:6]);
    if (slot < 0) return 8'h00;
    return memory[slot][address[5:0]];
  endfunction

  function bit op_split(int op);
    return crosses_line(op_offset[op], op_size[op]);
  endfunction

  function bit op_wide(int op);
    return crosses_chunk(op_offset[op], op_size[op]);
  endfunction

  function bit op_touches(int op, logic [11:0] line_low);
    logic [45:0] next_line;
    next_line = op_line[op] + 46'd1;
    if (op_line[op][11:0] == line_low) return 1'b1;
    return op_split(op) && (next_line[11:0] == line_low);
  endfunction

  function bit op_touches_slot(int op, int slot);
    if (op_line[op] == pool_line[slot]) return 1'b1;
    return op_split(op) && (op_line[op] + 46'd1 == pool_line[slot]);
  endfunction

  function logic [7:0] slot_pos(int thread, int index);
    return ld_tag[thread][index][7:0];
  endfunction

  function int occupancy(int thread);
    return pos_distance(head_pos[thread], tail_pos[thread]);
  endfunction

  // Age of an entry, 0 for the head
  function int age_of(int thread, int index);
    return pos_distance(head_pos[thread], slot_pos(thread, index));
  endfunction

  // Store byte that covers an address, if its part is still unwritten
  function bit store_covers(int store, logic [51:0] address, bit need_checked, int at_edge,
                                      output logic [7:0] value);
    logic [51:0] base;
    int offset_in_store;
    int part;
    base = {op_line[store], op_offset[store]};
    value = 8'h00;
    if (address < base) return 1'b0;
    if (address >= base + 52'(op_bytes(store))) return 1'b0;
    offset_in_store = int'(address - base);
    part = (address[51:6] != op_line[store]) ? 1 : 0;
    if (op_written[store][part]) return 1'b0;
    if (need_checked && (op_check_edge[store][part] == NEVER || op_check_edge[store][part] > at_edge)) return 1'b0;
    value = op_data[store][8*offset_in_store +: 8];
    return 1'b1;
  endfunction

  int rob_stores [2][$];

  // Own-thread view: memory overlaid with every older store not yet written
  function logic [63:0] load_view(int thread, int op);
    logic [63:0] view;
    logic [7:0] value;
    view = '0;
    for (int byte_index = 0; byte_index < op_bytes(op); byte_index++) begin
      logic [51:0] address;
      address = op_address(op, byte_index);
      view[8*byte_index +: 8] = memory_read(address);
      for (int k = 0; k < write_queue[thread].size(); k++) begin
        if (store_covers(write_queue[thread][k], address, 1'b0, 0, value)) view[8*byte_index +: 8] = value;
      end
      for (int k = 0; k < rob_stores[thread].size(); k++) begin
        int store;
        store = rob_stores[thread][k];
        if (op_seq[store] < op_seq[op] && store_covers(store, address, 1'b0, 0, value)) begin
          view[8*byte_index +: 8] = value;
        end
      end
    end
    return view;
  endfunction

  // Load pipe data: bytes read at the pick, then forwarding from checked older stores
  function logic [63:0] load_pipe_data(int thread, int index);
    logic [63:0] data;
    logic [7:0] value;
    int op;
    op = ld_op[thread][index];
    data = ld_snapshot[thread][index];
    for (int byte_index = 0; byte_index < op_bytes(op); byte_index++) begin
      logic [51:0] address;
      address = op_address(op, byte_index);
      for (int k = 0; k < write_queue[thread].size(); k++) begin
        if (store_covers(write_queue[thread][k], address, 1'b1, edge_count, value)) data[8*byte_index +: 8] = value;
      end
      for (int k = 0; k < rob_stores[thread].size(); k++) begin
        int store;
        store = rob_stores[thread][k];
        if (op_seq[store] < op_seq[op] && store_covers(store, address, 1'b1, edge_count, value)) begin
          data[8*byte_index +: 8] = value;
        end
      end
    end
    return data;
  endfunction

  function logic [63:0] memory_bytes(int op);
    logic [63:0] data;
    data = '0;
    for (int byte_index = 0; byte_index < op_bytes(op); byte_index++) begin
      data[8*byte_index +: 8] = memory_read(op_address(op, byte_index));
    end
    return data;
  endfunction

  // TSO history of every load that has read, after a memory change at this edge
  function void history_update(int slot);
    for (int thread = 0; thread < 2; thread++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (ld_live[thread][index] && ld_phase[thread][index] >= 1 && ld_read_edge[thread][index] < edge_count) begin
          int op;
          op = ld_op[thread][index];
          if (op_touches_slot(op, slot)) history_push(thread, index, load_view(thread, op));
        end
      end
    end
  endfunction

  function void history_push(int thread, int index, logic [63:0] view);
    int count;
    count = ld_history_count[thread][index];
    if (count > 0 && ld_history_view[thread][index][count-1] == view) return;
    if (count > 0 && ld_history_edge[thread][index][count-1] == edge_count) begin
      ld_history_view[thread][index][count-1] = view;
      return;
    end
    if (count == HISTORY) begin
      // Drop the oldest segment; this only makes the order check stricter.
      for (int k = 1; k < HISTORY; k++) begin
        ld_history_edge[thread][index][k-1] = ld_history_edge[thread][index][k];
        ld_history_view[thread][index][k-1] = ld_history_view[thread][index][k];
      end
      count--;
    end
    ld_history_edge[thread][index][count] = edge_count;
    ld_history_view[thread][index][count] = view;
    ld_history_count[thread][index] = count + 1;
  endfunction

  // Write bytes into the L1 model and update the views of loads in flight
  function void memory_store_bytes(int store, int part);
    int slot;
    for (int byte_index = 0; byte_index < op_bytes(store); byte_index++) begin
      logic [51:0] address;
      address = op_address(store, byte_index);
      if ((address[51:6] != op_line[store]) == (part == 1)) begin
        slot = find_line(address[51:6]);
        if (slot >= 0) memory[slot][address[5:0]] = op_data[store][8*byte_index +: 8];
      end
    end
  endfunction

  // Every write of the L1 model changes each byte it writes. A byte equal to the one it overwrites,
  // or to the byte of a store not yet written there, is moved on to another value.
  function bit store_byte_equal(int store, logic [51:0] address, logic [7:0] value);
    logic [7:0] stored;
    return store_covers(store, address, 1'b0, 0, stored) && stored == value;
  endfunction

  function bit byte_taken(logic [51:0] address, logic [7:0] value);
    if (memory_read(address) == value) return 1'b1;
    for (int thread = 0; thread < 2; thread++) begin
      for (int k = 0; k < program_queue[thread].size(); k++) begin
        if (op_is_store[program_queue[thread][k]] && store_byte_equal(program_queue[thread][k], address, value)) return 1'b1;
      end
      for (int k = 0; k < rob_stores[thread].size(); k++) begin
        if (store_byte_equal(rob_stores[thread][k], address, value)) return 1'b1;
      end
      for (int k = 0; k < write_queue[thread].size(); k++) begin
        if (store_byte_equal(write_queue[thread][k], address, value)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function logic [7:0] fresh_byte(logic [51:0] address, logic [7:0] value);
    for (int tries = 0; tries < 256 && byte_taken(address, value); tries++) value = value + 8'd1;
    return value;
  endfunction

  // Operations
  function int new_op(bit thread, bit is_store, logic [45:0] line, logic [5:0] offset, logic [1:0] size,
                                logic [63:0] data);
    int op;
    op = next_op;
    next_op = (next_op + 1) % OP_POOL;
    if (op_state[op] != 9) bench_error($sformatf("operation pool overflow at op %0d", op));
    op_is_store[op] = is_store;
    op_thread[op] = thread;
    op_line[op] = line;
    op_offset[op] = offset;
    op_size[op] = size;
    op_data[op] = data;
    op_index[op] = -1;
    op_seq[op] = -1;
    op_pos[op] = '0;
    op_parts[op] = (is_store && crosses_line(offset, size)) ? 2 : 1;
    op_check_edge[op][0] = NEVER;
    op_check_edge[op][1] = NEVER;
    op_ready_edge[op] = 0;
    op_state[op] = 0;
    op_written[op] = '0;
    op_on_port[op] = 1'b0;
    op_error_bits[op] = 0;
    op_force_snooped[op] = 1'b0;
    return op;
  endfunction

  function int add_load(bit thread, logic [45:0] line, logic [5:0] offset, logic [1:0] size);
    int op;
    op = new_op(thread, 1'b0, line, offset, size, '0);
    program_queue[thread].push_back(op);
    return op;
  endfunction

  function int add_store(bit thread, logic [45:0] line, logic [5:0] offset, logic [1:0] size,
                                   logic [63:0] data);
    int op;
    op = new_op(thread, 1'b1, line, offset, size, data);
    for (int byte_index = 0; byte_index < op_bytes(op); byte_index++) begin
      op_data[op][8*byte_index +: 8] = fresh_byte(op_address(op, byte_index), op_data[op][8*byte_index +: 8]);
    end
    program_queue[thread].push_back(op);
    return op;
  endfunction

  int workload_pattern [2];

  // Random program for one thread
  function void random_program_op(bit thread);
    bit is_store;
    int pair;
    int slot;
    logic [5:0] offset;
    logic [1:0] size;
    logic [63:0] data;
    is_store = chance(store_percent);
    if (workload_mode) begin
      is_store = (workload_pattern[thread] % 5 == 1) || (workload_pattern[thread] % 5 == 3);
      workload_pattern[thread]++;
    end
    size = 2'(random_below(4));
    offset = 6'(random_below(64));
    data = {random_word(), random_word()};
    if (workload_mode) begin
      offset = offset & ~6'((1 << size) - 1);
      if (is_store) slot = pool_lines - 2 + int'(thread);
      else slot = random_below(pool_lines - 4);
      if (is_store) void'(add_store(thread, pool_line[slot], offset, size, data));
      else void'(add_load(thread, pool_line[slot], offset, size));
      return;
    end
    pair = random_below(pool_lines / 2);
    slot = 2 * pair + (chance(50) ? 1 : 0);
    if (crosses_line(offset, size) && (slot % 2 == 1 || !chance(split_percent * 8))) begin
      offset = offset & ~6'((1 << size) - 1);
    end else if (crosses_chunk(offset, size) && !chance(30)) begin
      offset = offset & ~6'((1 << size) - 1);
    end
    if (is_store) void'(add_store(thread, pool_line[slot], offset, size, data));
    else begin
      int op;
      op = add_load(thread, pool_line[slot], offset, size);
      if (error_percent > 0 && chance(error_percent) && !op_split(op)) op_error_bits[op] = chance(50) ? 1 : 2;
    end
  endfunction

  // Allocation, renaming and freeing
  function void rename_store(bit thread, int op);
    op_seq[op] = next_seq[thread]++;
    op_pos[op] = tail_pos[thread];
    op_state[op] = 1;
    op_check_edge[op][0] = NEVER;
    op_check_edge[op][1] = NEVER;
    op_written[op] = '0;
    op_ready_edge[op] = edge_count + (workload_mode ? 0 : random_below(chance(10) ? 16 : 3));
    rob_ops[thread].push_back(op);
    rob_stores[thread].push_back(op);
  endfunction

  function void allocate_load(bit thread, int op);
    int index;
    index = int'(tail_pos[thread][6:0]);
    if (ld_live[thread][index]) bench_error($sformatf("bench allocated thread %0d entry %0d twice", thread, index));
    ld_live[thread][index] = 1'b1;
    ld_op[thread][index] = op;
    ld_serial[thread][index] = ++serial_counter;
    ld_tag[thread][index] = {generation[thread], tail_pos[thread]};
    ld_phase[thread][index] = 0;
    ld_read_edge[thread][index] = NEVER;
    ld_present_edge[thread][index] = NEVER;
    ld_snooped_seen[thread][index] = 1'b0;
    ld_wb_edge[thread][index] = NEVER;
    ld_wb_snooped[thread][index] = 1'b0;
    ld_may_mark[thread][index] = 1'b0;
    ld_must_reread[thread][index] = NEVER;
    ld_reread_ok[thread][index] = NEVER;
    ld_hit_edge[thread][index] = NEVER;
    ld_rr_cause[thread][index] = 0;
    ld_rr_edge[thread][index] = NEVER;
    ld_rr_inflight[thread][index] = 1'b0;
    ld_request_pending[thread][index] = 1'b0;
    ld_read_possible_edge[thread][index] = NEVER;
    ld_single_error[thread][index] = 1'b0;
    ld_history_count[thread][index] = 0;
    rt_seen_edge[thread][index] = NEVER;
    timeout_reported[thread][index] = 1'b0;
    op_index[op] = index;
    op_seq[op] = next_seq[thread]++;
    op_state[op] = 1;
    if (mark_second_lap && allocation_count[thread] >= ENTRIES && allocation_count[thread] < ENTRIES + 2 * BANKS) begin
      op_force_snooped[op] = 1'b1;
    end
    allocation_count[thread]++;
    rob_ops[thread].push_back(op);
    tail_pos[thread] = pos_add(tail_pos[thread], 1);
  endfunction

  int rt_seen_edge [2][ENTRIES];
  bit timeout_reported [2][ENTRIES];

  // Corrected-error count: a re-read counts when it reads its stored word, so every request
  // that enters the rrq register counts. A flush can cancel a re-read after its read and before
  // its request is loaded, which no port shows, so such a flush is counted as undecided.
  int ld_read_possible_edge [2][ENTRIES];
  bit ld_request_pending [2][ENTRIES];
  bit rrq_previous_valid = 1'b0;
  bit rrq_previous_thread = 1'b0;
  logic [9:0] rrq_previous_tag = '0;
  bit rrq_previous_taken = 1'b0;
  int count_rrq_loaded = 0;

  bit ld_single_error [2][ENTRIES];
  bit ld_old_single_error [2][ENTRIES];

  // Count a request as it enters the rrq register
  function void note_reread_request(bit taken);
    if (rrq_valid === 1'b1 && (!rrq_previous_valid || rrq_previous_taken || rrq_thread !== rrq_previous_thread ||
                               rrq_tag !== rrq_previous_tag)) begin
      int thread;
      int index;
      thread = int'(rrq_thread);
      index = int'(rrq_tag[6:0]);
      count_rrq_loaded++;

      // With this re-read in flight no other load of the thread has a read outstanding
      for (int other = 0; other < ENTRIES; other++) ld_read_possible_edge[thread][other] = NEVER;
      if (index < ENTRIES && ld_live[thread][index] && ld_tag[thread][index] == rrq_tag) begin
        if (ld_single_error[thread][index]) corrected_expected++;
        ld_request_pending[thread][index] = 1'b1;
      end else if (index < ENTRIES && ld_old_tag[thread][index] == rrq_tag) begin
        if (ld_old_single_error[thread][index]) corrected_expected++;
      end
    end
    rrq_previous_valid = rrq_valid === 1'b1;
    rrq_previous_thread = rrq_thread;
    rrq_previous_tag = rrq_tag;
    rrq_previous_taken = taken;
  endfunction

  // One re-read a thread is in flight, so none starts while a request is pending
  function bit request_pending(int thread);
    for (int index = 0; index < ENTRIES; index++) begin
      if (ld_live[thread][index] && ld_request_pending[thread][index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A flush may cancel a re-read whose word was read, with no request seen
  function void note_flushed_reread(bit thread, int index);
    if (!ld_single_error[thread][index] || ld_request_pending[thread][index]) return;
    if (ld_read_possible_edge[thread][index] == NEVER || ld_read_possible_edge[thread][index] + 2 > edge_count) return;
    corrected_undecided++;
    undecided_events++;
    progress($sformatf("flush at edge %0d may cancel a read re-read of thread %0d tag %03h: corrected count undecided by one",
                       edge_count, thread, ld_tag[thread][index]));
  endfunction

  // A directed test that knows the outcome settles the flush itself
  function void settle_flushed_reread(bit thread, int index, bit counted);
    ld_read_possible_edge[thread][index] = NEVER;
    if (counted) corrected_expected++;
  endfunction

  function void free_slot(bit thread, int index, bit by_flush);
    ld_live[thread][index] = 1'b0;
    ld_old_tag[thread][index] = ld_tag[thread][index];
    ld_old_op[thread][index] = ld_op[thread][index];
    ld_old_single_error[thread][index] = ld_single_error[thread][index];
    ld_freed_edge[thread][index] = edge_count;
    ld_freed_by_flush[thread][index] = by_flush;
    ld_rr_inflight[thread][index] = 1'b0;
    for (int port = 0; port < 3; port++) begin
      if (wb_slot[port] && !wb_slot_frozen[port] && wb_slot_thread[port] == int'(thread) &&
          wb_slot_index[port] == index && wb_slot_serial[port] == ld_serial[thread][index]) begin
        wb_slot[port] = 1'b0;
      end
    end
    freed_now[thread]++;
  endfunction

  function void retire_store(bit thread, int op);
    if (rob_stores[thread].size() == 0 || rob_stores[thread][0] != op) begin
      bench_error($sformatf("bench store order broken in thread %0d", thread));
    end else begin
      void'(rob_stores[thread].pop_front());
    end
    op_state[op] = 2;
    write_queue[thread].push_back(op);
  endfunction

  function bit store_eligible(int op, int at_edge);
    int last;
    last = NEVER;
    for (int part = 0; part < op_parts[op]; part++) begin
      if (op_check_edge[op][part] == NEVER) return 1'b0;
      if (op_check_edge[op][part] > last) last = op_check_edge[op][part];
    end
    return last + 4 <= at_edge;
  endfunction

  // Model reset, as the design sees a reset of clk
  function void model_reset();
    for (int thread = 0; thread < 2; thread++) begin
      for (int k = 0; k < program_queue[thread].size(); k++) op_state[program_queue[thread][k]] = 9;
      for (int k = 0; k < rob_ops[thread].size(); k++) op_state[rob_ops[thread][k]] = 9;
      for (int k = 0; k < write_queue[thread].size(); k++) op_state[write_queue[thread][k]] = 9;
      program_queue[thread].delete();
      rob_ops[thread].delete();
      rob_stores[thread].delete();
      write_queue[thread].delete();
      for (int index = 0; index < ENTRIES; index++) begin
        ld_live[thread][index] = 1'b0;
        ld_old_tag[thread][index] = 10'h3ff;
        ld_old_single_error[thread][index] = 1'b0;
        ld_single_error[thread][index] = 1'b0;
        ld_freed_edge[thread][index] = NEVER;
        ld_freed_by_flush[thread][index] = 1'b0;
        ld_rr_inflight[thread][index] = 1'b0;
      end
      head_pos[thread] = '0;
      tail_pos[thread] = '0;
      generation[thread] = '0;
      credits[thread] = ENTRIES;
      freed_now[thread] = 0;
      expected_cr[thread] = 0;
      tso_floor[thread] = 0;
      next_seq[thread] = 0;
      al_slot[thread] = 1'b0;
      rename_hold[thread] = 1'b0;
      sent_clear_valid[thread] = 1'b0;
      held_clear_valid[thread] = 1'b0;
      rt_slot[thread] = 1'b0;
      rt_keep_on_flush[thread] = 1'b0;
      fl_slot[thread] = 1'b0;
      last_flush_edge[thread] = NEVER;
      st_slot[thread] = 1'b0;
      cl_hold[thread] = 0;
      last_retire_edge[thread] = edge_count;
      for (int cause = 0; cause < 3; cause++) clear_counter[thread][cause] = 0;
    end
    for (int port = 0; port < 3; port++) begin
      wb_slot[port] = 1'b0;
      wb_slot_frozen[port] = 1'b0;
      wb_wait[port] = 0;
      crossbar_reset(port);
    end
    crossbar_open = 1'b0;
    sn_slot = 1'b0;
    sn_slot_ops.delete();
    rrs_slot = 1'b0;
    response_due.delete();
    response_thread.delete();
    response_tag.delete();
    response_data.delete();
    response_data_edge.delete();
    response_serial.delete();
    mark_check_edge.delete();
    mark_check_thread.delete();
    mark_check_index.delete();
    mark_check_serial.delete();
    delayed_write_edge = NEVER;
    agent_cycle = 0;
    rrq_hold = 0;
    ctrl_store_check = 1'b1;
    ctrl_snoop_check = 1'b1;
    ctrl_reread = 1'b1;
    ctrl_override = 1'b0;
    corrected_expected = 0;
    corrected_undecided = 0;
    rrq_previous_valid = 1'b0;
    rrq_previous_taken = 1'b0;
  endfunction

  // Memory pool: pairs of consecutive lines, one pair at a page end, one pair aliasing pair 0
  function void memory_init();
    for (int pair = 0; pair < LINES / 2; pair++) begin
      logic [45:0] base;
      base = {random_word(), random_word()};
      base[0] = 1'b0;
      if (pair == 1) base[5:0] = 6'h3f;
      if (pair == 2) base[11:0] = pool_line[0][11:0];
      if (pair > 2 && base[11:0] == pool_line[0][11:0]) base[11] = ~base[11];
      pool_line[2 * pair] = base;
      pool_line[2 * pair + 1] = base + 46'd1;
    end
    for (int slot = 0; slot < LINES; slot++) begin
      pool_present[slot] = 1'b1;
      for (int offset = 0; offset < 64; offset++) memory[slot][offset] = 8'(random_word());
    end
  endfunction

  function void op_pool_init();
    for (int op = 0; op < OP_POOL; op++) op_state[op] = 9;
    next_op = 0;
  endfunction

  // Checks of one transfer each
  function void take_clear(bit thread, logic [9:0] tag, logic [1:0] cause);
    int index;
    int age;
    bit reason;
    index = int'(tag[6:0]);
    last_clear_edge[thread] = edge_count;
    count_cl++;
    if (cause < 3) begin
      clear_counter[thread][cause]++;
      clear_total[thread][cause]++;
    end
    if (index >= ENTRIES) begin
      bench_error($sformatf("cl%0d names index %0d beyond the queue", thread, index));
      return;
    end
    if (!ld_live[thread][index] || ld_tag[thread][index] != tag) begin
      if (!(ld_old_tag[thread][index] == tag && ld_freed_by_flush[thread][index] &&
            ld_freed_edge[thread][index] >= edge_count - 1)) begin
        bench_error($sformatf("cl%0d tag %03h cause %0d names no load in the queue", thread, tag, cause));
      end
      return;
    end
    case (cause)
      2'd0: reason = ld_hit_edge[thread][index] != NEVER;
      2'd1: reason = ld_rr_cause[thread][index] == 1 || (!ctrl_reread && ld_may_mark[thread][index]);
      2'd2: reason = ld_rr_cause[thread][index] == 2;
      default: reason = 1'b0;
    endcase
    if (!reason) begin
      bench_error($sformatf("cl%0d tag %03h cause %0d has no reason (hit %0d, re-read result %0d)", thread, tag,
                            cause, ld_hit_edge[thread][index], ld_rr_cause[thread][index]));
    end
    age = age_of(thread, index);
    for (int other = 0; other < ENTRIES; other++) begin
      if (ld_live[thread][other] && age_of(thread, other) < age && ld_hit_edge[thread][other] != NEVER &&
          ld_hit_edge[thread][other] + 4 <= edge_count) begin
        bench_error($sformatf("cl%0d names tag %03h while older tag %03h has a store hit from edge %0d", thread, tag,
                              ld_tag[thread][other], ld_hit_edge[thread][other]));
      end
    end
    // After a clear has transferred, none may name its load or a younger one until a flush frees it
    if (sent_clear_valid[thread] && ld_live[thread][sent_clear_index[thread]] &&
        ld_serial[thread][sent_clear_index[thread]] == sent_clear_serial[thread]) begin
      if (age >= age_of(thread, sent_clear_index[thread])) begin
        bench_error($sformatf("cl%0d names tag %03h, not older than tag %03h whose clear transferred at edge %0d", thread,
                              tag, ld_tag[thread][sent_clear_index[thread]], sent_clear_edge[thread]));
      end
    end
    ld_cleared_serial[thread][index] = ld_serial[thread][index];
    sent_clear_valid[thread] = 1'b1;
    sent_clear_index[thread] = index;
    sent_clear_serial[thread] = ld_serial[thread][index];
    sent_clear_edge[thread] = edge_count;

    if (measure_latency && cause == 0 && ld_hit_edge[thread][index] != NEVER) begin
      int latency;
      latency = edge_count - ld_hit_edge[thread][index];
      if (latency > store_clear_largest) store_clear_largest = latency;
      if (latency > store_clear_bank[thread][bank_of(index)]) store_clear_bank[thread][bank_of(index)] = latency;
    end

    // Flush from the named load, unless an older flush is already waiting
    if (!fl_slot[thread] || fl_slot_seq[thread] > op_seq[ld_op[thread][index]]) begin
      fl_slot[thread] = 1'b1;
      fl_slot_pos[thread] = slot_pos(thread, index);
      fl_slot_seq[thread] = op_seq[ld_op[thread][index]];
      fl_slot_edge[thread] = edge_count + (auto_rob ? random_below(3) : 0);
    end
  endfunction

  function void take_reread_request();
    int thread;
    int index;
    int op;
    thread = int'(rrq_thread);
    index = int'(rrq_tag[6:0]);
    count_rrq++;

    // A request withdrawn by a flush can still be taken, and is answered like any other. The new load at its entry
    // may carry the same tag, but cannot be asked for this soon.
    if (index < ENTRIES && ld_old_tag[thread][index] == rrq_tag && ld_freed_by_flush[thread][index] &&
        ld_freed_edge[thread][index] >= edge_count - 2) begin
      schedule_response(bit'(thread), rrq_tag, 1'b0, -1, ld_old_op[thread][index]);
      return;
    end
    if (index >= ENTRIES || !ld_live[thread][index] || ld_tag[thread][index] != rrq_tag) begin
      bench_error($sformatf("rrq tag %03h thread %0d names no load in the queue (retired or stale)", rrq_tag,
                            thread));
      return;
    end

    // A thread owes the L1 no answer to a cancelled request when its next request is taken
    if (stale_answers(bit'(thread)) > 0) begin
      bench_error($sformatf("rrq tag %03h thread %0d taken while %0d answers to cancelled requests of the thread are owed",
                            rrq_tag, thread, stale_answers(bit'(thread))));
    end
    op = ld_op[thread][index];
    if (rrq_line !== op_line[op] || rrq_offset !== op_offset[op] || rrq_size !== op_size[op] ||
        rrq_rob !== 9'(op_seq[op])) begin
      bench_error($sformatf("rrq tag %03h fields line %012h offset %0d size %0d rob %03h, expected %012h %0d %0d %03h",
                            rrq_tag, rrq_line, rrq_offset, rrq_size, rrq_rob, op_line[op], op_offset[op],
                            op_size[op], 9'(op_seq[op])));
    end
    if (!ld_may_mark[thread][index]) begin
      bench_error($sformatf("rrq tag %03h thread %0d for a load that no snoop could have marked", rrq_tag, thread));
    end
    if (!ctrl_reread) bench_error("rrq while re-reads are disabled");
    if (age_of(thread, index) > 1) begin
      bench_error($sformatf("rrq tag %03h for a load %0d places from the head", rrq_tag, age_of(thread, index)));
    end

    // The oldest marked load of a pair goes first
    if (age_of(thread, index) == 1) begin
      int head;
      head = int'(head_pos[thread][6:0]);
      if (ld_live[thread][head] && ld_must_reread[thread][head] != NEVER &&
          ld_must_reread[thread][head] <= edge_count - 6 &&
          ld_reread_ok[thread][head] < ld_must_reread[thread][head] && !ld_rr_inflight[thread][head]) begin
        bench_error($sformatf("rrq tag %03h for the second load while the head %03h, marked at %0d, waits", rrq_tag,
                              ld_tag[thread][head], ld_must_reread[thread][head]));
      end
    end
    for (int other = 0; other < ENTRIES; other++) begin
      if (other != index && ld_rr_inflight[thread][other]) begin
        bench_error($sformatf("rrq tag %03h while tag %03h of thread %0d is still in flight", rrq_tag,
                              ld_tag[thread][other], thread));
      end
    end
    ld_rr_inflight[thread][index] = 1'b1;
    rrq_thread_order.push_back(thread);
    if (measure_latency && rt_seen_edge[thread][index] != NEVER) begin
      int latency;
      latency = edge_count - rt_seen_edge[thread][index];
      if (latency > reread_request_largest) reread_request_largest = latency;
      if (latency > reread_request_bank[thread][bank_of(index)]) reread_request_bank[thread][bank_of(index)] = latency;
    end
    schedule_response(bit'(thread), rrq_tag, chance(response_corrupt_percent), ld_serial[thread][index],
                      ld_op[thread][index]);
  endfunction

  int rrq_thread_order [$];

  // The L1 reads the data when it takes the request, before this edge's snoop changes memory. Every request taken
  // is answered once, in the order taken, and the serial names the load whose re-read the answer belongs to.
  function void schedule_response(bit thread, logic [9:0] tag, bit corrupt, int serial, int op);
    logic [63:0] data;
    data = load_view(thread, op);
    if (corrupt) data[7:0] = ~data[7:0];
    response_due.push_back(edge_count + response_latency_min +
                           random_below(response_latency_max - response_latency_min + 1));
    response_thread.push_back(thread);
    response_tag.push_back(tag);
    response_data.push_back(data);
    response_data_edge.push_back(edge_count - 1);
    response_serial.push_back(serial);
  endfunction

  // Answers still owed for requests whose load a flush freed. A directed test may also send a response that answers
  // no request (serial UNASKED), which is not owed.
  function int stale_answers(bit thread);
    int count;
    count = 0;
    for (int k = 0; k < response_due.size(); k++) begin
      if (response_thread[k] == thread && response_serial[k] != UNASKED && !serial_live(thread, response_serial[k])) begin
        count++;
      end
    end
    if (rrs_slot && rrs_slot_thread == thread && rrs_slot_serial != UNASKED && !serial_live(thread, rrs_slot_serial)) begin
      count++;
    end
    return count;
  endfunction

  function bit serial_live(bit thread, int serial);
    for (int index = 0; index < ENTRIES; index++) begin
      if (ld_live[thread][index] && ld_serial[thread][index] == serial) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Order check: the load's data must be the view at some time no earlier than the previous load's
  function bit tso_check(bit thread, int index);
    int count;
    int floor;
    count = ld_history_count[thread][index];
    floor = tso_floor[thread];
    for (int k = 0; k < count; k++) begin
      if (ld_history_view[thread][index][k] == ld_true_data[thread][index]) begin
        int start;
        int finish;
        start = ld_history_edge[thread][index][k] > floor ? ld_history_edge[thread][index][k] : floor;
        finish = (k + 1 < count) ? ld_history_edge[thread][index][k+1] : 32'h7fffffff;
        if (start < finish && start <= edge_count) begin
          tso_floor[thread] = start;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function void retire_one(bit thread);
    int index;
    int op;
    index = int'(head_pos[thread][6:0]);
    if (!ld_live[thread][index] || occupancy(thread) == 0) begin
      bench_error($sformatf("rt%0d retired from an empty queue", thread));
      return;
    end
    op = ld_op[thread][index];

    // Retire the stores ahead of it in the ROB
    while (rob_ops[thread].size() > 0 && op_is_store[rob_ops[thread][0]]) begin
      if (!store_eligible(rob_ops[thread][0], edge_count)) begin
        bench_error($sformatf("bench ROB retired thread %0d past a store not yet eligible", thread));
      end
      retire_store(thread, rob_ops[thread].pop_front());
    end
    if (rob_ops[thread].size() == 0 || rob_ops[thread][0] != op) begin
      bench_error($sformatf("bench ROB out of step with the queue head in thread %0d", thread));
    end else begin
      void'(rob_ops[thread].pop_front());
    end

    if (ld_phase[thread][index] != 3) begin
      bench_error($sformatf("rt%0d retired tag %03h that was never written back", thread, ld_tag[thread][index]));
    end else if (ld_wb_edge[thread][index] > edge_count - 4) begin
      bench_error($sformatf("rt%0d retired tag %03h at %0d, written back at %0d", thread, ld_tag[thread][index],
                            edge_count, ld_wb_edge[thread][index]));
    end
    if (ld_hit_edge[thread][index] != NEVER) begin
      bench_error($sformatf("rt%0d retired tag %03h that a store hit at edge %0d", thread, ld_tag[thread][index],
                            ld_hit_edge[thread][index]));
    end
    if (ld_rr_cause[thread][index] != 0) begin
      bench_error($sformatf("rt%0d retired tag %03h after a failing re-read", thread, ld_tag[thread][index]));
    end
    if (ld_must_reread[thread][index] != NEVER && ld_must_reread[thread][index] <= edge_count - 4 &&
        ld_reread_ok[thread][index] < ld_must_reread[thread][index]) begin
      bench_error($sformatf("rt%0d retired marked tag %03h without a re-read (marked at %0d)", thread,
                            ld_tag[thread][index], ld_must_reread[thread][index]));
    end
    if (ld_phase[thread][index] == 3) begin
      count_tso_checked++;
      if (!tso_check(thread, index)) begin
        tso_violations_seen++;
        if (!tso_expect_violation) begin
          bench_error($sformatf("order: rt%0d tag %03h line %012h offset %0d returned %016h, never the view after %0d",
                                thread, ld_tag[thread][index], op_line[op], op_offset[op],
                                ld_true_data[thread][index], tso_floor[thread]));
        end
      end
    end
    op_state[op] = 9;
    free_slot(thread, index, 1'b0);
    head_pos[thread] = pos_add(head_pos[thread], 1);
  endfunction

  function void take_flush(bit thread, logic [7:0] position);
    int count;
    int boundary;
    int kept [$];
    int undone [$];
    count = pos_distance(position, tail_pos[thread]);
    if (pos_distance(head_pos[thread], position) > occupancy(thread)) begin
      bench_error($sformatf("bench flushed thread %0d at %02h outside [%02h, %02h]", thread, position,
                            head_pos[thread], tail_pos[thread]));
      return;
    end
    for (int k = 0; k < count; k++) begin
      int index;
      index = int'(pos_add(position, k)[6:0]);
      if (ld_live[thread][index]) begin
        op_state[ld_op[thread][index]] = 0;
        op_index[ld_op[thread][index]] = -1;
        note_flushed_reread(thread, index);
        free_slot(thread, index, 1'b1);
      end
    end
    tail_pos[thread] = position;
    generation[thread] = generation[thread] + 2'd1;
    last_flush_edge[thread] = edge_count;
    last_flush_pos[thread] = position;
    count_fl++;

    // Rewind the ROB: everything from the boundary is fetched again
    boundary = fl_driven_seq[thread];
    while (rob_ops[thread].size() > 0 && op_seq[rob_ops[thread][rob_ops[thread].size()-1]] >= boundary) begin
      undone.push_front(rob_ops[thread].pop_back());
    end
    foreach (undone[k]) begin
      int op;
      op = undone[k];
      if (op_is_store[op]) begin
        for (int s = rob_stores[thread].size() - 1; s >= 0; s--) begin
          if (rob_stores[thread][s] == op) rob_stores[thread].delete(s);
        end
        for (int port = 0; port < 2; port++) begin
          if (st_slot[port] && st_slot_op[port] == op) st_slot[port] = 1'b0;
        end
        op_check_edge[op][0] = NEVER;
        op_check_edge[op][1] = NEVER;
      end
      op_state[op] = 0;
      op_index[op] = -1;
      op_seq[op] = -1;
    end
    for (int k = undone.size() - 1; k >= 0; k--) program_queue[thread].push_front(undone[k]);

    // Withdraw a retirement that covers a freed load, unless a directed case holds it
    if (rt_slot[thread] && !rt_keep_on_flush[thread]) begin
      int covered;
      covered = rt_slot_two[thread] ? 2 : 1;
      if (pos_distance(head_pos[thread], position) < covered) rt_slot[thread] = 1'b0;
    end
    fl_slot[thread] = 1'b0;
  endfunction

  // Returns whether the queue keeps the writeback
  function bit take_writeback(int port, bit thread, int index, int serial, bit frozen);
    logic [63:0] corrected;
    count_wb++;
    if (frozen || !ld_live[thread][index] || ld_serial[thread][index] != serial) begin
      count_stale_wb++;
      return 1'b0;
    end
    ld_phase[thread][index] = 3;
    ld_wb_edge[thread][index] = edge_count;
    ld_wb_data[thread][index] = wb_data[port];
    ld_wb_ecc[thread][index] = wb_ecc[port];
    ld_wb_snooped[thread][index] = wb_snooped[port];
    ld_true_data[thread][index] = wb_true[port];
    ld_single_error[thread][index] = ecc_decode(wb_data[port], wb_ecc[port], corrected) == 1;
    if (wb_snooped[port]) begin
      ld_may_mark[thread][index] = 1'b1;
      ld_must_reread[thread][index] = edge_count;
    end
    return 1'b1;
  endfunction

  logic [63:0] wb_true [3];

  function void take_snoop();
    int slot;
    count_sn++;
    slot = sn_slot_line;
    case (sn_slot_kind)
      0: begin
        for (int k = 0; k < sn_slot_length; k++) begin
          memory[slot][sn_slot_offset + k] = fresh_byte({pool_line[slot], 6'(sn_slot_offset + k)}, sn_slot_bytes[8*k +: 8]);
        end
        pool_present[slot] = 1'b0;
        history_update(slot);
      end
      1: pool_present[slot] = 1'b0;
      2: begin
        foreach (sn_slot_ops[k]) begin
          int store;
          store = sn_slot_ops[k];
          memory_store_bytes(store, sn_slot_part);
          op_written[store][sn_slot_part] = 1'b1;
          if (op_written[store] == (op_parts[store] == 2 ? 2'b11 : 2'b01)) begin
            op_state[store] = 9;
            if (write_queue[sn_slot_thread].size() > 0 && write_queue[sn_slot_thread][0] == store) begin
              void'(write_queue[sn_slot_thread].pop_front());
            end else begin
              bench_error("bench L1 wrote stores out of order");
            end
          end
        end
        pool_present[slot] = 1'b1;
        history_update(slot);
      end
      4: begin
        delayed_write_edge = edge_count + 3;
        delayed_write_line = slot;
        delayed_write_bytes = sn_slot_bytes;
      end
      default: ;
    endcase

    // Search of the queue and the load pipe's snooped flags
    for (int thread = 0; thread < 2; thread++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (ld_live[thread][index] && ld_phase[thread][index] == 3 && (op_split(ld_op[thread][index]) ||
            op_line[ld_op[thread][index]][11:0] == sn_line)) begin
          if (ctrl_snoop_check && (!sn_local || thread != int'(sn_thread))) begin
            ld_may_mark[thread][index] = 1'b1;
            mark_check_edge.push_back(edge_count);
            mark_check_thread.push_back(thread);
            mark_check_index.push_back(index);
            mark_check_serial.push_back(ld_serial[thread][index]);
          end
        end
        if (ld_live[thread][index] && op_touches(ld_op[thread][index], sn_line)) begin
          if (ld_phase[thread][index] == 1 || ld_phase[thread][index] == 2) ld_snooped_seen[thread][index] = 1'b1;
        end
      end
    end
    sn_slot = 1'b0;
    sn_slot_ops.delete();
  endfunction

  function void take_store_check(int port);
    int op;
    int part;
    int thread;
    op = st_slot_op[port];
    part = st_slot_part[port];
    thread = int'(op_thread[op]);
    count_st++;
    st_slot[port] = 1'b0;
    if (op_state[op] != 1) return;
    op_check_edge[op][part] = edge_count;
    if (!ctrl_store_check) return;
    for (int index = 0; index < ENTRIES; index++) begin
      if (ld_live[thread][index] && ld_phase[thread][index] == 3 &&
          pos_distance(st_pos[port], slot_pos(thread, index)) < pos_distance(st_pos[port], tail_pos[thread])) begin
        int load;
        bit hit;
        load = ld_op[thread][index];
        if (op_split(load)) hit = 1'b1;
        else if (op_line[load][11:0] != st_line[port]) hit = 1'b0;
        else if (op_wide(load) || st_wide[port]) hit = 1'b1;
        else hit = (op_offset[load][5:3] == st_chunk[port]) &&
                   ((byte_mask(op_offset[load], op_size[load]) & st_mask[port]) != 0);
        if (hit && ld_hit_edge[thread][index] == NEVER) ld_hit_edge[thread][index] = edge_count;
      end
    end
  endfunction

  function void take_response();
    int thread;
    int index;
    int status;
    logic [63:0] corrected;
    int op;
    thread = int'(rrs_slot_thread);
    index = int'(rrs_slot_tag[6:0]);
    rrs_slot = 1'b0;
    if (index >= ENTRIES || !ld_live[thread][index] || ld_tag[thread][index] != rrs_slot_tag ||
        ld_serial[thread][index] != rrs_slot_serial || !ld_rr_inflight[thread][index]) begin
      return;
    end
    ld_rr_inflight[thread][index] = 1'b0;
    ld_request_pending[thread][index] = 1'b0;
    op = ld_op[thread][index];
    status = ecc_decode(ld_wb_data[thread][index], ld_wb_ecc[thread][index], corrected);
    if (status == 2) begin
      ld_rr_cause[thread][index] = 2;
    end else if (op_split(op) && op_line[op][5:0] == 6'h3f) begin
      ld_rr_cause[thread][index] = 1;
    end else if (corrected != rrs_slot_data) begin
      ld_rr_cause[thread][index] = 1;
    end else begin
      ld_reread_ok[thread][index] = rrs_slot_data_edge;
      return;
    end
    ld_rr_edge[thread][index] = edge_count;
  endfunction

  function void take_allocation(bit thread, int count);
    int allocated;
    allocated = 0;
    count_al += count;
    while (allocated < count) begin
      int op;
      if (program_queue[thread].size() == 0) random_program_op(thread);
      op = program_queue[thread].pop_front();
      if (op_is_store[op]) rename_store(thread, op);
      else begin
        allocate_load(thread, op);
        allocated++;
      end
    end
    credits[thread] -= count;
    if (credits[thread] < 0) bench_error($sformatf("bench rename overspent credits of thread %0d", thread));
    if (occupancy(thread) > ENTRIES) bench_error($sformatf("bench overfilled thread %0d", thread));
  endfunction

  // Marks the design must have written, judged two edges after the snoop
  function void resolve_mark_checks();
    while (mark_check_edge.size() > 0 && mark_check_edge[0] + 2 <= edge_count) begin
      int thread;
      int index;
      thread = mark_check_thread[0];
      index = mark_check_index[0];
      if (ld_live[thread][index] && ld_serial[thread][index] == mark_check_serial[0] && age_of(thread, index) > 0) begin
        if (ld_must_reread[thread][index] < mark_check_edge[0]) ld_must_reread[thread][index] = mark_check_edge[0];
      end
      void'(mark_check_edge.pop_front());
      void'(mark_check_thread.pop_front());
      void'(mark_check_index.pop_front());
      void'(mark_check_serial.pop_front());
    end
  endfunction

  function void check_timeouts();
    for (int thread = 0; thread < 2; thread++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (ld_live[thread][index] && !timeout_reported[thread][index]) begin
          if (ld_hit_edge[thread][index] != NEVER && edge_count - ld_hit_edge[thread][index] > CLEAR_TIMEOUT) begin
            bench_error($sformatf("no clear for thread %0d tag %03h hit by a store at edge %0d", thread,
                                  ld_tag[thread][index], ld_hit_edge[thread][index]));
            timeout_reported[thread][index] = 1'b1;
          end
          if (ld_rr_cause[thread][index] != 0 && edge_count - ld_rr_edge[thread][index] > CLEAR_TIMEOUT) begin
            bench_error($sformatf("no clear for thread %0d tag %03h after re-read result %0d at edge %0d", thread,
                                  ld_tag[thread][index], ld_rr_cause[thread][index], ld_rr_edge[thread][index]));
            timeout_reported[thread][index] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Memory changes that no snoop announces
  function void apply_memory_events();
    if (delayed_write_edge == edge_count) begin
      for (int k = 0; k < 8; k++) begin
        memory[delayed_write_line][k] = fresh_byte({pool_line[delayed_write_line], 6'(k)}, delayed_write_bytes[8*k +: 8]);
      end
      history_update(delayed_write_line);
      delayed_write_edge = NEVER;
    end
    if (auto_remote && !workload_mode && chance(unseen_percent)) begin
      int slot;
      slot = random_below(pool_lines);
      if (!pool_present[slot]) begin
        int offset;
        offset = random_below(64);
        memory[slot][offset] = fresh_byte({pool_line[slot], 6'(offset)}, 8'(random_word()));
        history_update(slot);
      end
    end
  endfunction

  // Crossbar reference: input register and one-word buffer per port. A dropped writeback takes
  // part in the arbitration of its first cycle and then vanishes, which the specification leaves open.
  bit xbar_r_valid [3];
  bit xbar_r_kept [3];
  bit xbar_r_free [3];
  int xbar_r_bank [3];
  int xbar_r_age [3];
  bit xbar_b_valid [3];
  bit xbar_b_free [3];
  int xbar_b_bank [3];
  int xbar_b_age [3];
  int wb_longest_free_wait = 0;
  int crossbar_mismatches = 0;
  int run_longest_free_wait = 0;
  bit crossbar_open = 1'b0;

  function void crossbar_reset(int port);
    xbar_r_valid[port] = 1'b0;
    xbar_b_valid[port] = 1'b0;
  endfunction

  function void crossbar_written(int age, bit arrived_free);
    int wait_cycles;
    wait_cycles = edge_count - age - 1;
    if (wait_cycles > wb_longest_wait) wb_longest_wait = wait_cycles;
    if (arrived_free && wait_cycles > wb_longest_free_wait) wb_longest_free_wait = wait_cycles;
    if (arrived_free && wait_cycles > run_longest_free_wait) run_longest_free_wait = wait_cycles;
    if (debug_crossbar && wait_cycles > 2) $display("DEBUG edge %0d word of age %0d waited %0d free %0d", edge_count, age, wait_cycles, arrived_free);
  endfunction

  // Advance one cycle: bank writes of the cycle that ends at this edge, then the new words
  bit debug_crossbar = 1'b0;

  function void crossbar_step(bit [2:0] accepted, bit [2:0] kept, int accepted_bank [3]);
    bit b_write [3];
    bit r_write [3];
    if (debug_crossbar) begin
      for (int port = 0; port < 3; port++) begin
        $display("DEBUG edge %0d port %0d R %0d bank %0d age %0d kept %0d | B %0d bank %0d age %0d | accepted %0d bank %0d",
                 edge_count, port, xbar_r_valid[port], xbar_r_bank[port], xbar_r_age[port], xbar_r_kept[port],
                 xbar_b_valid[port], xbar_b_bank[port], xbar_b_age[port], accepted[port], accepted_bank[port]);
      end
    end
    for (int port = 0; port < 3; port++) begin
      b_write[port] = 1'b0;
      r_write[port] = 1'b0;
    end
    for (int bank = 0; bank < 2 * BANKS; bank++) begin
      int winner;
      winner = -1;
      for (int port = 0; port < 3; port++) begin
        if (xbar_b_valid[port] && xbar_b_bank[port] == bank) begin
          if (winner < 0 || xbar_b_age[port] < xbar_b_age[winner]) winner = port;
        end
      end
      if (winner >= 0) b_write[winner] = 1'b1;
      else begin
        for (int port = 2; port >= 0; port--) begin
          if (xbar_r_valid[port] && xbar_r_bank[port] == bank) winner = port;
        end
        if (winner >= 0) r_write[winner] = 1'b1;
      end
    end
    for (int port = 0; port < 3; port++) begin
      bit arrival_free;
      if (b_write[port]) begin
        crossbar_written(xbar_b_age[port], xbar_b_free[port]);
        xbar_b_valid[port] = 1'b0;
      end
      if (r_write[port] && xbar_r_kept[port]) crossbar_written(xbar_r_age[port], xbar_r_free[port]);
      if (xbar_r_valid[port] && !r_write[port] && xbar_r_kept[port]) begin
        if (!xbar_b_valid[port]) begin
          xbar_b_valid[port] = 1'b1;
          xbar_b_bank[port] = xbar_r_bank[port];
          xbar_b_age[port] = xbar_r_age[port];
          xbar_b_free[port] = xbar_r_free[port];
          xbar_r_valid[port] = 1'b0;
        end
      end else begin
        xbar_r_valid[port] = 1'b0;
      end
      arrival_free = !xbar_r_valid[port] && !xbar_b_valid[port] && !b_write[port];
      if (accepted[port]) begin
        if (xbar_r_valid[port]) bench_error($sformatf("wb%0d accepted a word while its input register was full", port));
        xbar_r_valid[port] = 1'b1;
        xbar_r_kept[port] = kept[port];
        xbar_r_free[port] = arrival_free;
        xbar_r_bank[port] = accepted_bank[port];
        xbar_r_age[port] = edge_count;
      end
    end
  endfunction

  // Every control output, and each field while its valid is high, from the first edge after release
  int clk_releases = 0;

  function void check_known_outputs();
    if ($isunknown({rt_ready, fl_ready, cl_valid, al_ready, wb_ready, st_ready, sn_ready, rrq_valid, rrs_ready, cr_count,
                    rp_ack})) begin
      bench_error($sformatf("unknown control output %0d edges after rst_n release: rt %b fl %b cl %b al %b wb %b st %b sn %b rrq %b rrs %b cr0 %b cr1 %b rp_ack %b",
                            edge_count - reset_release_edge, rt_ready, fl_ready, cl_valid, al_ready, wb_ready, st_ready,
                            sn_ready, rrq_valid, rrs_ready, cr_count[0], cr_count[1], rp_ack));
    end
    if (rrq_valid === 1'b1 && $isunknown({rrq_thread, rrq_tag, rrq_line, rrq_offset, rrq_size, rrq_rob})) begin
      bench_error($sformatf("unknown rrq field while rrq_valid is high: thread %b tag %b offset %b size %b rob %b", rrq_thread,
                            rrq_tag, rrq_offset, rrq_size, rrq_rob));
    end
    for (int thread = 0; thread < 2; thread++) begin
      if (cl_valid[thread] === 1'b1 && $isunknown({cl_tag[thread], cl_cause[thread]})) begin
        bench_error($sformatf("unknown cl%0d field while cl%0d_valid is high: tag %b cause %b", thread, thread, cl_tag[thread],
                              cl_cause[thread]));
      end
    end
  endfunction

  // Output vector for the gating comparison
  function logic [255:0] output_vector();
    logic [75:0] request;
    logic [23:0] clears;
    request = rrq_valid ? {rrq_thread, rrq_tag, rrq_line, rrq_offset, rrq_size, rrq_rob} : '0;
    clears = {cl_valid[1] ? {cl_tag[1], cl_cause[1]} : 12'd0, cl_valid[0] ? {cl_tag[0], cl_cause[0]} : 12'd0};
    return {wb_ready, rrq_valid, request, rrs_ready, st_ready, sn_ready, al_ready, rt_ready, fl_ready, cr_count, cl_valid,
            clears};
  endfunction

  // First allocation after each release of rst_n
  // Both threads present a load from the edge after the first edge out of reset, so that the port's first edge with
  // ready high always meets a valid. Ready is due three edges after that first edge: two synchronizer edges, then the
  // ready flops.
  localparam int AL_READY_AFTER_RELEASE = 3;
  bit first_allocation_on = 1'b0;
  bit [1:0] first_allocation_pending = '0;
  int first_allocations_checked = 0;

  function void check_first_allocation();
    if (!first_allocation_on) return;
    if (edge_count == reset_release_edge) begin
      for (int thread = 0; thread < 2; thread++) begin
        int size;
        size = random_below(4);
        void'(add_load(bit'(thread), pool_line[random_below(pool_lines)], 6'(random_below(64 >> size) << size), 2'(size)));
      end
      first_allocation_pending = 2'b11;
      return;
    end
    for (int thread = 0; thread < 2; thread++) begin
      if (!first_allocation_pending[thread]) continue;
      if (al_valid[thread] !== 1'b1) begin
        bench_error($sformatf("R7: no allocation on al%0d %0d edges after rst_n release", thread,
                              edge_count - reset_release_edge));
      end
      if (al_ready[thread] === 1'b1 || edge_count - reset_release_edge >= AL_READY_AFTER_RELEASE) begin
        if (al_ready[thread] !== 1'b1 || edge_count - reset_release_edge != AL_READY_AFTER_RELEASE) begin
          bench_error($sformatf("R7: al%0d ready %b %0d edges after rst_n release, expected first high at %0d", thread,
                                al_ready[thread], edge_count - reset_release_edge, AL_READY_AFTER_RELEASE));
        end
        first_allocation_pending[thread] = 1'b0;
        first_allocations_checked++;
      end
    end
  endfunction

  // Level lines of the trace
  logic [6:0] last_levels = '1;

  function void trace_levels();
    logic [6:0] levels;
    levels = {rt_valid[0], rt_two[0], rt_valid[1], rt_two[1], cl_ready[0], cl_ready[1], rrq_ready};
    if (trace_on && levels != last_levels) begin
      $display("TRACE %0d level rt0v=%0d rt0two=%0d rt1v=%0d rt1two=%0d cl0rdy=%0d cl1rdy=%0d rrqrdy=%0d", edge_count,
               levels[6], levels[5], levels[4], levels[3], levels[2], levels[1], levels[0]);
    end
    last_levels = levels;
  endfunction

  // One rising edge of clk: sample, check, update the model, then drive the next cycle
  function void process_edge();
    bit [1:0] take_rt;
    bit [1:0] take_fl;
    bit [1:0] take_cl;
    bit [1:0] take_al;
    bit [2:0] take_wb;
    bit [2:0] kept_wb;
    bit [1:0] take_st;
    bit take_sn;
    bit take_rrq;
    bit take_rrs;
    int wb_thread_copy [3];
    int wb_index_copy [3];
    int wb_serial_copy [3];
    bit wb_frozen_copy [3];
    int accepted_bank [3];
    bit rst_now;

    edge_count++;
    rst_now = rst_n;
    if (trace_on && (rst_now != prev_rst_n || rp_rst_n != prev_rp_rst_n || edge_count == 1)) begin
      $display("TRACE %0d rst clk=%0d rp=%0d", edge_count, rst_now, rp_rst_n);
    end
    prev_rp_rst_n = rp_rst_n;

    // Reset: every ready and output valid of the domain must be low
    if (rst_now !== 1'b1) begin
      if (edge_count > 1) begin
        if (wb_ready !== 3'b000 || rrq_valid !== 1'b0 || rrs_ready !== 1'b0 || st_ready !== 2'b00 ||
            sn_ready !== 1'b0 || al_ready !== 2'b00 || rt_ready !== 2'b00 || fl_ready !== 2'b00 ||
            cl_valid !== 2'b00 || cr_count !== 16'd0) begin
          bench_error($sformatf("port open while rst_n is low: wb %b rrq %b rrs %b st %b sn %b al %b rt %b fl %b cl %b cr %h",
                                wb_ready, rrq_valid, rrs_ready, st_ready, sn_ready, al_ready, rt_ready, fl_ready,
                                cl_valid, cr_count));
        end
      end
      in_reset = 1'b1;
      prev_rst_n = 1'b0;
      return;
    end
    if (in_reset) begin
      model_reset();
      in_reset = 1'b0;
      reset_release_edge = edge_count;
      clk_releases++;
    end
    prev_rst_n = 1'b1;
    check_known_outputs();

    // Readies that must be open while out of reset
    if (edge_count > reset_release_edge + 6) begin
      if (al_ready !== 2'b11) bench_error($sformatf("al ready %b out of reset", al_ready));
      if (fl_ready !== 2'b11) bench_error($sformatf("fl ready %b out of reset", fl_ready));
    end
    check_first_allocation();

    // Credits returned for the entries freed at the previous edge
    for (int thread = 0; thread < 2; thread++) begin
      if (cr_count[thread] !== 8'(expected_cr[thread])) begin
        bench_error($sformatf("cr%0d_count %0d, expected %0d", thread, cr_count[thread], expected_cr[thread]));
      end
      if (trace_on && cr_count[thread] != 0) $display("TRACE %0d cr%0d count=%0d", edge_count, thread, cr_count[thread]);
      if (!$isunknown(cr_count[thread])) credits[thread] += int'(cr_count[thread]);
      freed_now[thread] = 0;
    end

    // Crossbar readiness against the reference, once the readies have risen after reset
    if (wb_ready === 3'b111) crossbar_open = 1'b1;
    if (check_crossbar && (crossbar_open || edge_count > reset_release_edge + 6)) begin
      for (int port = 0; port < 3; port++) begin
        if (wb_ready[port] !== !xbar_b_valid[port]) begin
          crossbar_mismatches++;
          bench_error($sformatf("wb%0d_ready %b, crossbar reference %b", port, wb_ready[port], !xbar_b_valid[port]));
        end
      end
    end

    // Record or compare every output for the gating replay
    if (record_on && record_index < RECORD_CYCLES) begin
      recorded[record_index] = output_vector();
      record_index++;
    end else if (compare_on && record_index < RECORD_CYCLES) begin
      if (output_vector() !== recorded[record_index]) begin
        compare_mismatches++;
        if (compare_mismatches <= 5) begin
          bench_error($sformatf("gating override changes outputs in cycle %0d: %h against %h", record_index,
                                output_vector(), recorded[record_index]));
        end
      end
      record_index++;
    end

    // Transfers at this edge
    take_rt = rt_valid & rt_ready;
    take_fl = fl_valid & fl_ready;
    take_cl = cl_valid & cl_ready;
    take_al = al_valid & al_ready;
    take_wb = wb_valid & wb_ready;
    kept_wb = '0;
    take_st = st_valid & st_ready;
    take_sn = sn_valid & sn_ready;
    take_rrq = rrq_valid & rrq_ready;
    take_rrs = rrs_valid & rrs_ready;
    note_reread_request(take_rrq);
    for (int port = 0; port < 3; port++) begin
      wb_thread_copy[port] = wb_slot_thread[port];
      wb_index_copy[port] = wb_slot_index[port];
      wb_serial_copy[port] = wb_slot_serial[port];
      wb_frozen_copy[port] = wb_slot_frozen[port];
      accepted_bank[port] = int'(wb_thread[port]) * BANKS + bank_of(int'(wb_tag[port][6:0]));
      if (wb_valid[port] && !wb_ready[port]) wb_wait[port]++;
      else wb_wait[port] = 0;
    end
    if (take_cl != 0 || take_rt != 0) last_progress_edge = edge_count;

    // A held clear is replaced only by one that names an older load
    for (int thread = 0; thread < 2; thread++) begin
      if (held_clear_valid[thread] && cl_valid[thread] === 1'b1 && ld_live[thread][held_clear_index[thread]] &&
          ld_serial[thread][held_clear_index[thread]] == held_clear_serial[thread]) begin
        int index;
        index = int'(cl_tag[thread][6:0]);
        if (index >= ENTRIES || !ld_live[thread][index] || ld_tag[thread][index] != cl_tag[thread] ||
            age_of(thread, index) > age_of(thread, held_clear_index[thread])) begin
          bench_error($sformatf("cl%0d held tag %03h, then shows tag %03h, which is not older", thread,
                                ld_tag[thread][held_clear_index[thread]], cl_tag[thread]));
        end
      end
      held_clear_valid[thread] = 1'b0;
      if (cl_valid[thread] === 1'b1 && cl_ready[thread] !== 1'b1) begin
        int index;
        index = int'(cl_tag[thread][6:0]);
        if (index < ENTRIES && ld_live[thread][index] && ld_tag[thread][index] == cl_tag[thread]) begin
          held_clear_valid[thread] = 1'b1;
          held_clear_index[thread] = index;
          held_clear_serial[thread] = ld_serial[thread][index];
        end
      end
    end

    // Flushes that meet other requests at the same edge
    for (int thread = 0; thread < 2; thread++) begin
      if (take_fl[thread]) begin
        if (take_al[thread]) flush_with[0]++;
        if (take_wb != 0) flush_with[1]++;
        for (int port = 0; port < 3; port++) begin
          if (take_wb[port] && wb_thread_copy[port] == thread &&
              pos_distance(fl_pos[thread], slot_pos(thread, wb_index_copy[port])) <
              pos_distance(fl_pos[thread], tail_pos[thread])) flush_with[2]++;
        end
        if (take_st != 0) flush_with[3]++;
        if (take_sn) flush_with[4]++;
        if (take_rt[thread]) flush_with[5]++;
        if (take_rrs) flush_with[6]++;
        if (take_rrq) flush_with[7]++;
        if (take_cl != 0) flush_with[8]++;
        if (cl_valid[thread] && !cl_ready[thread]) flush_with[9]++;
        if (occupancy(thread) >= ENTRIES - 2) flush_at_full++;
      end
    end

    // No retirement one edge after a flush may cover an entry that the flush freed
    for (int thread = 0; thread < 2; thread++) begin
      if (rt_valid[thread] === 1'b1 && rt_ready[thread] === 1'b1 && last_flush_edge[thread] == edge_count - 1 &&
          pos_distance(head_pos[thread], last_flush_pos[thread]) < (rt_two[thread] ? 2 : 1)) begin
        bench_error($sformatf("rt%0d ready one edge after the flush from %02h, for a request of %0d from head %02h",
                              thread, last_flush_pos[thread], rt_two[thread] ? 2 : 1, head_pos[thread]));
      end
    end

    // Retirements, then flushes, then everything else
    for (int thread = 0; thread < 2; thread++) begin
      if (rt_valid[thread] && occupancy(thread) > 0) begin
        int covered;
        covered = rt_two[thread] ? 2 : 1;
        for (int k = 0; k < covered && k < occupancy(thread); k++) begin
          int index;
          index = int'(pos_add(head_pos[thread], k)[6:0]);
          if (ld_live[thread][index] && rt_seen_edge[thread][index] == NEVER && ld_may_mark[thread][index]) begin
            rt_seen_edge[thread][index] = edge_count;
          end
          // A load held by a failed re-read, or by a store hit from two edges before, starts none
          if (ld_live[thread][index] && ld_may_mark[thread][index] && rt_ready[thread] !== 1'b1 &&
              ld_rr_cause[thread][index] == 0 && (ld_hit_edge[thread][index] == NEVER || ld_hit_edge[thread][index] + 2 > edge_count) &&
              !request_pending(thread) && ld_read_possible_edge[thread][index] == NEVER) begin
            ld_read_possible_edge[thread][index] = edge_count;
          end
        end
      end
      if (take_rt[thread]) begin
        if (trace_on) $display("TRACE %0d rt%0d n=%0d", edge_count, thread, rt_two[thread] ? 2 : 1);
        retire_one(bit'(thread));
        if (rt_two[thread]) retire_one(bit'(thread));
        count_rt += rt_two[thread] ? 2 : 1;
        last_retire_edge[thread] = edge_count;
        rt_slot[thread] = 1'b0;
      end
    end
    for (int thread = 0; thread < 2; thread++) begin
      if (take_fl[thread]) begin
        if (trace_on) $display("TRACE %0d fl%0d pos=%02h", edge_count, thread, fl_pos[thread]);
        take_flush(bit'(thread), fl_pos[thread]);
      end
    end
    for (int thread = 0; thread < 2; thread++) begin
      if (take_cl[thread]) begin
        if (trace_on) $display("TRACE %0d cl%0d tag=%03h cause=%0d", edge_count, thread, cl_tag[thread], cl_cause[thread]);
        take_clear(bit'(thread), cl_tag[thread], cl_cause[thread]);
      end
    end
    if (take_rrq) begin
      if (trace_on) begin
        $display("TRACE %0d rrq thread=%0d tag=%03h line=%012h offset=%02h size=%0d rob=%03h", edge_count, rrq_thread,
                 rrq_tag, rrq_line, rrq_offset, rrq_size, rrq_rob);
      end
      take_reread_request();
    end
    for (int port = 0; port < 3; port++) begin
      if (take_wb[port]) begin
        if (trace_on) begin
          $display("TRACE %0d wb%0d thread=%0d tag=%03h line=%012h data=%016h ecc=%02h offset=%02h size=%0d rob=%03h snooped=%0d",
                   edge_count, port, wb_thread[port], wb_tag[port], wb_line[port], wb_data[port], wb_ecc[port],
                   wb_offset[port], wb_size[port], wb_rob[port], wb_snooped[port]);
        end
        if (take_writeback(port, bit'(wb_thread_copy[port]), wb_index_copy[port], wb_serial_copy[port],
                           wb_frozen_copy[port])) begin
          kept_wb[port] = 1'b1;
        end
        wb_slot[port] = 1'b0;
        wb_slot_frozen[port] = 1'b0;
      end
    end
    if (check_crossbar) crossbar_step(take_wb, kept_wb, accepted_bank);
    apply_memory_events();
    if (take_sn) begin
      if (trace_on) $display("TRACE %0d sn line=%03h local=%0d thread=%0d", edge_count, sn_line, sn_local, sn_thread);
      take_snoop();
    end
    for (int port = 0; port < 2; port++) begin
      if (take_st[port]) begin
        if (trace_on) begin
          $display("TRACE %0d st%0d thread=%0d pos=%02h line=%03h chunk=%0d mask=%02h wide=%0d", edge_count, port,
                   st_thread[port], st_pos[port], st_line[port], st_chunk[port], st_mask[port], st_wide[port]);
        end
        take_store_check(port);
      end
    end
    if (take_rrs) begin
      if (trace_on) $display("TRACE %0d rrs thread=%0d tag=%03h data=%016h", edge_count, rrs_thread, rrs_tag, rrs_data);
      take_response();
    end
    for (int thread = 0; thread < 2; thread++) begin
      if (take_al[thread]) begin
        int count;
        logic [9:0] first_tag;
        count = al_two[thread] ? 2 : 1;
        first_tag = {generation[thread], tail_pos[thread]};
        take_allocation(bit'(thread), count);
        al_slot[thread] = 1'b0;
        if (trace_on) begin
          if (count == 2) begin
            $display("TRACE %0d al%0d n=2 tag0=%03h tag1=%03h", edge_count, thread, first_tag,
                     {first_tag[9:8], pos_add(first_tag[7:0], 1)});
          end else begin
            $display("TRACE %0d al%0d n=1 tag0=%03h", edge_count, thread, first_tag);
          end
        end
      end
    end
    resolve_mark_checks();
    check_timeouts();
    for (int thread = 0; thread < 2; thread++) expected_cr[thread] = freed_now[thread];

    // Agents choose the next cycle's inputs
    agents();
  endfunction

  // Agents: ROB, rename, load pipe, store queue, L1 and clear readiness
  bit rob_hold [2];
  bit rename_hold [2];
  bit allow_two = 1'b1;
  int two_percent = 50;
  bit hold_valids_in_reset = 1'b0;
  bit rrq_ready_level = 1'b1;
  bit [1:0] cl_ready_level = 2'b11;
  int ld_port_want [2][ENTRIES];

  // Loads that the next retirement at 'at_edge' could take: 0, 1 or 2
  function int plan_retirement(bit thread, int at_edge);
    int count;
    count = 0;
    for (int k = 0; k < rob_ops[thread].size(); k++) begin
      int op;
      op = rob_ops[thread][k];
      if (op_is_store[op]) begin
        if (!store_eligible(op, at_edge)) return count;
      end else begin
        if (op_index[op] < 0 || ld_phase[thread][op_index[op]] != 3) return count;
        count++;
        if (count == 2 || !allow_two || !(workload_mode || chance(two_percent))) return count;
      end
    end
    return count;
  endfunction

  function void random_flush(bit thread);
    int first_allowed;
    int choice;
    int loads;
    first_allowed = 0;
    if (rt_slot[thread]) begin
      loads = 0;
      for (int k = 0; k < rob_ops[thread].size(); k++) begin
        if (!op_is_store[rob_ops[thread][k]]) begin
          loads++;
          if (loads == (rt_slot_two[thread] ? 2 : 1)) begin
            first_allowed = k + 1;
            break;
          end
        end
      end
    end
    choice = first_allowed + random_below(rob_ops[thread].size() - first_allowed + 1);
    fl_slot[thread] = 1'b1;
    fl_slot_edge[thread] = edge_count;
    fl_slot_pos[thread] = tail_pos[thread];
    fl_slot_seq[thread] = next_seq[thread];
    if (choice < rob_ops[thread].size()) begin
      fl_slot_seq[thread] = op_seq[rob_ops[thread][choice]];
      for (int k = choice; k < rob_ops[thread].size(); k++) begin
        if (!op_is_store[rob_ops[thread][k]]) begin
          fl_slot_pos[thread] = slot_pos(thread, op_index[rob_ops[thread][k]]);
          break;
        end
      end
    end
  endfunction

  function void rob_agent();
    for (int thread = 0; thread < 2; thread++) begin
      while (rob_ops[thread].size() > 0 && op_is_store[rob_ops[thread][0]] &&
             store_eligible(rob_ops[thread][0], edge_count)) begin
        retire_store(bit'(thread), rob_ops[thread].pop_front());
      end
      if (auto_rob && !rob_hold[thread] && !rt_slot[thread] && !fl_slot[thread] &&
          (workload_mode || chance(retire_percent))) begin
        int count;
        count = plan_retirement(bit'(thread), edge_count + 1);
        if (count > 0) begin
          rt_slot[thread] = 1'b1;
          rt_slot_two[thread] = count == 2;
          rt_slot_edge[thread] = edge_count + 1;
        end
      end
      if (auto_flush && !fl_slot[thread] && chance(flush_percent)) random_flush(bit'(thread));
    end
  endfunction

  function bit has_second_load(bit thread);
    for (int k = 1; k < program_queue[thread].size(); k++) begin
      if (!op_is_store[program_queue[thread][k]]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function void rename_agent();
    for (int thread = 0; thread < 2; thread++) begin
      if (!thread_enable[thread] || rename_hold[thread]) continue;
      if (auto_program) begin
        while (program_queue[thread].size() < 8) random_program_op(bit'(thread));
      end
      if (al_slot[thread]) continue;
      while (program_queue[thread].size() > 0 && op_is_store[program_queue[thread][0]] &&
             rob_ops[thread].size() < rob_limit) begin
        rename_store(bit'(thread), program_queue[thread].pop_front());
      end
      if (workload_mode && credits[thread] < 2) stalled_by_credits[thread]++;
      if (workload_mode && rob_ops[thread].size() >= rob_limit) stalled_by_rob[thread]++;
      if (program_queue[thread].size() > 0 && !op_is_store[program_queue[thread][0]] && credits[thread] >= 1 &&
          rob_ops[thread].size() < rob_limit &&
          (workload_mode || !auto_program || first_allocation_pending[thread] || chance(allocate_percent))) begin
        al_slot[thread] = 1'b1;
        al_slot_two[thread] = credits[thread] >= 2 && allow_two && has_second_load(bit'(thread)) &&
                              (workload_mode || !auto_program || chance(50));
      end
    end
  endfunction

  // Read the L1 for a load now; it may write back from 'latency' edges later
  function void pick_load(bit thread, int index, int latency, int port);
    int op;
    op = ld_op[thread][index];
    ld_phase[thread][index] = 1;
    ld_read_edge[thread][index] = edge_count;
    ld_present_edge[thread][index] = edge_count + latency;
    ld_port_want[thread][index] = port;
    ld_snapshot[thread][index] = memory_bytes(op);
    ld_snooped_seen[thread][index] = 1'b0;
    ld_history_count[thread][index] = 0;
    history_push(thread, index, load_view(thread, op));
    for (int slot = 0; slot < pool_lines; slot++) begin
      if (op_touches_slot(op, slot)) pool_present[slot] = 1'b1;
    end
  endfunction

  function void put_on_port(int port, bit thread, int index);
    wb_slot[port] = 1'b1;
    wb_slot_frozen[port] = 1'b0;
    wb_slot_thread[port] = thread;
    wb_slot_index[port] = index;
    wb_slot_serial[port] = ld_serial[thread][index];
    ld_phase[thread][index] = 2;
  endfunction

  function void pipe_agent();
    int candidate_thread [$];
    int candidate_index [$];
    bit bank_used [2*BANKS];
    if (auto_pipe) begin
      for (int thread = 0; thread < 2; thread++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (ld_live[thread][index] && ld_phase[thread][index] == 0 && chance(pick_percent)) begin
            int latency;
            latency = workload_mode ? 1 : (chance(miss_percent) ? 4 + random_below(28) : random_below(3));
            pick_load(bit'(thread), index, latency, -1);
          end
        end
      end
    end
    for (int bank = 0; bank < 2 * BANKS; bank++) bank_used[bank] = 1'b0;
    for (int port = 0; port < 3; port++) begin
      if (wb_slot[port]) bank_used[wb_slot_thread[port] * BANKS + bank_of(wb_slot_index[port])] = 1'b1;
    end
    // Oldest first in each thread, the threads taking turns to go first
    for (int turn = 0; turn < 2; turn++) begin
      int thread;
      thread = (turn + agent_cycle) % 2;
      for (int age = 0; age < occupancy(thread); age++) begin
        int index;
        index = int'(pos_add(head_pos[thread], age)[6:0]);
        if (ld_live[thread][index] && ld_phase[thread][index] == 1 && ld_present_edge[thread][index] <= edge_count) begin
          candidate_thread.push_back(thread);
          candidate_index.push_back(index);
        end
      end
    end
    for (int port = 0; port < 3; port++) begin
      if (wb_slot[port]) continue;
      for (int tries = 0; tries < candidate_thread.size(); tries++) begin
        int pick;
        int thread;
        int index;
        pick = workload_mode ? tries : random_below(candidate_thread.size());
        thread = candidate_thread[pick];
        index = candidate_index[pick];
        if (ld_phase[thread][index] != 1) continue;
        if (ld_port_want[thread][index] >= 0 && ld_port_want[thread][index] != port) continue;
        if (workload_mode && bank_used[thread * BANKS + bank_of(index)]) continue;
        bank_used[thread * BANKS + bank_of(index)] = 1'b1;
        put_on_port(port, bit'(thread), index);
        break;
      end
      if (workload_mode && !wb_slot[port]) idle_writeback_port_cycles++;
    end
  endfunction

  function bit part_on_port(int op, int part);
    for (int port = 0; port < 2; port++) begin
      if (st_slot[port] && st_slot_op[port] == op && st_slot_part[port] == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function void put_store_on_port(int port, int op, int part);
    st_slot[port] = 1'b1;
    st_slot_op[port] = op;
    st_slot_part[port] = part;
  endfunction

  int idle_store_port_cycles = 0;
  int idle_writeback_port_cycles = 0;
  int stalled_by_credits [2];
  int stalled_by_rob [2];

  function void store_agent();
    if (!auto_store) return;
    for (int port = 0; port < 2; port++) begin
      int first_thread;
      if (st_slot[port] || !(workload_mode || chance(store_check_percent))) continue;
      first_thread = random_below(2);
      for (int turn = 0; turn < 2 && !st_slot[port]; turn++) begin
        int thread;
        thread = (first_thread + turn) % 2;
        for (int k = 0; k < rob_stores[thread].size(); k++) begin
          int op;
          op = rob_stores[thread][k];
          if (op_state[op] != 1 || op_ready_edge[op] > edge_count) continue;
          for (int part = 0; part < op_parts[op]; part++) begin
            if (op_check_edge[op][part] == NEVER && !part_on_port(op, part)) begin
              put_store_on_port(port, op, part);
              break;
            end
          end
          if (st_slot[port]) break;
          if (!workload_mode && chance(30)) break;
        end
      end
      if (workload_mode && !st_slot[port]) idle_store_port_cycles++;
    end
  endfunction

  function void start_local_write(bit thread);
    int store;
    int part;
    logic [45:0] line;
    store = write_queue[thread][0];
    part = op_written[store][0] ? 1 : 0;
    line = op_line[store] + 46'(part);
    sn_slot = 1'b1;
    sn_slot_kind = 2;
    sn_slot_local = 1'b1;
    sn_slot_thread = thread;
    sn_slot_part = part;
    sn_slot_line = find_line(line);
    sn_slot_line12 = line[11:0];
    sn_slot_ops.delete();
    sn_slot_ops.push_back(store);
    if (coalesce_writes && op_parts[store] == 1) begin
      for (int k = 1; k < write_queue[thread].size(); k++) begin
        int next;
        next = write_queue[thread][k];
        if (op_parts[next] != 1 || op_line[next] != line) break;
        sn_slot_ops.push_back(next);
      end
    end
  endfunction

  function void start_remote(int kind, int slot);
    sn_slot = 1'b1;
    sn_slot_kind = kind;
    sn_slot_local = 1'b0;
    sn_slot_thread = bit'(random_below(2));
    sn_slot_line = slot;
    sn_slot_line12 = pool_line[slot][11:0];
    sn_slot_offset = random_below(57);
    sn_slot_length = 1 + random_below(8);
    sn_slot_bytes = {random_word(), random_word()};
    sn_slot_ops.delete();
  endfunction

  function void l1_agent();
    if (auto_rrq_ready) begin
      if (rrq_hold > 0) begin
        rrq_hold--;
        rrq_ready_level = 1'b0;
      end else if (chance(rrq_stall_percent)) begin
        rrq_hold = random_below(3);
        rrq_ready_level = 1'b0;
      end else begin
        rrq_ready_level = 1'b1;
      end
    end

    // Re-read responses, in order
    if (!rrs_slot && response_due.size() > 0 && response_due[0] <= edge_count) begin
      int thread;
      logic [9:0] tag;
      thread = response_thread[0];
      tag = response_tag[0];
      rrs_slot = 1'b1;
      rrs_slot_thread = bit'(thread);
      rrs_slot_tag = tag;
      rrs_slot_data = response_data[0];
      rrs_slot_data_edge = response_data_edge[0];
      rrs_slot_serial = response_serial[0];
      void'(response_due.pop_front());
      void'(response_thread.pop_front());
      void'(response_tag.pop_front());
      void'(response_data.pop_front());
      void'(response_data_edge.pop_front());
      void'(response_serial.pop_front());
    end

    // Snoop port: local store writes, remote writes, evictions and snoops that miss
    if (!sn_slot) begin
      int first_thread;
      first_thread = random_below(2);
      if (auto_write) begin
        for (int turn = 0; turn < 2 && !sn_slot; turn++) begin
          int thread;
          thread = (first_thread + turn) % 2;
          if (write_queue[thread].size() > 0 && (workload_mode || chance(50))) start_local_write(bit'(thread));
        end
      end
      if (!sn_slot && auto_remote) begin
        if (workload_mode) begin
          if (chance(workload_eviction_percent)) start_remote(1, random_below(pool_lines - 4));
          else begin
            start_remote(3, 0);
            sn_slot_line = -1;
            sn_slot_line12 = miss_line12();
          end
        end else if (chance(remote_percent)) start_remote(0, random_below(pool_lines));
        else if (chance(eviction_percent)) start_remote(1, random_below(pool_lines));
      end
    end
  endfunction

  // A snoop line that no pool line matches
  function logic [11:0] miss_line12();
    logic [11:0] line;
    bit clash;
    do begin
      line = 12'(random_word());
      clash = 1'b0;
      for (int slot = 0; slot < pool_lines; slot++) begin
        if (pool_line[slot][11:0] == line) clash = 1'b1;
      end
    end while (clash);
    return line;
  endfunction

  function void cl_agent();
    for (int thread = 0; thread < 2; thread++) begin
      if (!auto_cl_ready) continue;
      if (cl_hold[thread] > 0) begin
        cl_hold[thread]--;
        cl_ready_level[thread] = 1'b0;
      end else if (chance(cl_hold_percent)) begin
        cl_hold[thread] = random_below(6);
        cl_ready_level[thread] = 1'b0;
      end else begin
        cl_ready_level[thread] = 1'b1;
      end
    end
  endfunction

  int agent_cycle = 0;

  function void agents();
    agent_cycle++;
    rob_agent();
    rename_agent();
    pipe_agent();
    store_agent();
    l1_agent();
    cl_agent();
  endfunction

  // Drive the inputs for the next cycle
  function void drive();
    for (int thread = 0; thread < 2; thread++) begin
      al_valid[thread] = al_slot[thread];
      al_two[thread] = al_slot_two[thread];
      rt_valid[thread] = rt_slot[thread];
      rt_two[thread] = rt_slot_two[thread];
      fl_valid[thread] = fl_slot[thread] && fl_slot_edge[thread] <= edge_count;
      fl_pos[thread] = fl_slot_pos[thread];
      fl_driven_seq[thread] = fl_slot_seq[thread];
      cl_ready[thread] = cl_ready_level[thread];
    end
    for (int port = 0; port < 3; port++) begin
      wb_valid[port] = wb_slot[port];
      if (wb_slot[port] && !wb_slot_frozen[port]) begin
        int thread;
        int index;
        int op;
        logic [63:0] data;
        logic [63:0] flips;
        logic [7:0] check_flips;
        thread = wb_slot_thread[port];
        index = wb_slot_index[port];
        op = ld_op[thread][index];
        data = load_pipe_data(bit'(thread), index);
        flips = '0;
        check_flips = '0;
        if (op_error_bits[op] == 1 || op_error_bits[op] == 2 || op_error_bits[op] == 4) flips[op % 64] = 1'b1;
        if (op_error_bits[op] == 2) flips[(op + 17) % 64] = 1'b1;
        if (op_error_bits[op] >= 3) check_flips[op % 8] = 1'b1;
        wb_true[port] = data;
        wb_thread[port] = bit'(thread);
        wb_tag[port] = ld_tag[thread][index];
        wb_line[port] = op_line[op];
        wb_data[port] = data ^ flips;
        wb_ecc[port] = ecc_encode(data) ^ check_flips;
        wb_offset[port] = op_offset[op];
        wb_size[port] = op_size[op];
        wb_rob[port] = 9'(op_seq[op]);
        wb_snooped[port] = ld_snooped_seen[thread][index] | op_force_snooped[op];
      end
    end
    for (int port = 0; port < 2; port++) begin
      st_valid[port] = st_slot[port];
      if (st_slot[port]) begin
        int op;
        int part;
        logic [45:0] line;
        op = st_slot_op[port];
        part = st_slot_part[port];
        line = op_line[op] + 46'(part);
        st_thread[port] = op_thread[op];
        st_pos[port] = op_pos[op];
        st_line[port] = line[11:0];
        if (part == 0) begin
          st_chunk[port] = op_offset[op][5:3];
          st_mask[port] = byte_mask(op_offset[op], op_size[op]);
          st_wide[port] = op_wide(op);
        end else begin
          st_chunk[port] = 3'd0;
          st_mask[port] = 8'((1 << (int'(op_offset[op]) + op_bytes(op) - 64)) - 1);
          st_wide[port] = 1'b0;
        end
      end
    end
    sn_valid = sn_slot;
    sn_line = sn_slot_line12;
    sn_local = sn_slot_local;
    sn_thread = sn_slot_thread;
    rrs_valid = rrs_slot;
    rrs_thread = rrs_slot_thread;
    rrs_tag = rrs_slot_tag;
    rrs_data = rrs_slot_data;
    rrq_ready = rrq_ready_level;
  endfunction

  function void drive_reset_levels();
    al_valid = {2{hold_valids_in_reset}};
    rt_valid = {2{hold_valids_in_reset}};
    fl_valid = {2{hold_valids_in_reset}};
    wb_valid = {3{hold_valids_in_reset}};
    st_valid = {2{hold_valids_in_reset}};
    sn_valid = hold_valids_in_reset;
    rrs_valid = hold_valids_in_reset;
    cl_ready = {2{hold_valids_in_reset}};
    rrq_ready = hold_valids_in_reset;
  endfunction

  function void register_written(int address, logic [31:0] wdata);
    if (address == 0) begin
      ctrl_store_check = wdata[0];
      ctrl_snoop_check = wdata[1];
      ctrl_reread = wdata[2];
      ctrl_override = wdata[3];
      if (trace_on) $display("TRACE %0d ctrl value=%01h", edge_count, wdata[3:0]);
    end else if (address >= 2 && address <= 7) begin
      clear_counter[(address - 2) / 3][(address - 2) % 3] = 0;
    end else if (address == 8) begin
      corrected_expected = 0;
      corrected_undecided = 0;
    end
  endfunction

  function logic [31:0] register_expected(int address);
    if (address == 0) return {28'd0, ctrl_override, ctrl_reread, ctrl_snoop_check, ctrl_store_check};
    if (address == 1) return {14'd0, occupancy(1) == 0, occupancy(0) == 0, 8'(occupancy(1)), 8'(occupancy(0))};
    if (address >= 2 && address <= 7) return 32'(clear_counter[(address - 2) / 3][(address - 2) % 3]);
    return 32'd0;
  endfunction

  function bit all_idle();
    for (int thread = 0; thread < 2; thread++) begin
      if (program_queue[thread].size() != 0 || rob_ops[thread].size() != 0 || write_queue[thread].size() != 0) return 0;
      if (occupancy(thread) != 0 || al_slot[thread] || rt_slot[thread] || fl_slot[thread] || st_slot[thread]) return 0;
      if (credits[thread] != ENTRIES) return 0;
    end
    if (wb_slot[0] || wb_slot[1] || wb_slot[2] || sn_slot || rrs_slot || response_due.size() != 0) return 0;
    return 1;
  endfunction

  int flush_with [10];
  string flush_with_name [10] = '{"al", "wb", "wb of a freed load", "st", "sn", "rt", "rrs", "rrq", "cl", "held cl"};
  int flush_at_full = 0;

  int allocation_count [2];
  bit mark_second_lap = 1'b0;


endclass
