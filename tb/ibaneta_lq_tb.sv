// Ibaneta-LQ top-level testbench

`timescale 1ns/1ps

module ibaneta_lq_tb;
  import lq_tb_pkg::*;

  // Clocks, resets and scan
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n;
  logic rp_rst_n;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // West
  logic [2:0] wb_valid = '0;
  wire [2:0] wb_ready;
  logic [2:0] wb_thread = '0;
  logic [2:0][9:0] wb_tag = '0;
  logic [2:0][45:0] wb_line = '0;
  logic [2:0][63:0] wb_data = '0;
  logic [2:0][7:0] wb_ecc = '0;
  logic [2:0][5:0] wb_offset = '0;
  logic [2:0][1:0] wb_size = '0;
  logic [2:0][8:0] wb_rob = '0;
  logic [2:0] wb_snooped = '0;

  wire rrq_valid;
  logic rrq_ready = 1'b0;
  wire rrq_thread;
  wire [9:0] rrq_tag;
  wire [45:0] rrq_line;
  wire [5:0] rrq_offset;
  wire [1:0] rrq_size;
  wire [8:0] rrq_rob;

  logic rrs_valid = 1'b0;
  wire rrs_ready;
  logic rrs_thread = 1'b0;
  logic [9:0] rrs_tag = '0;
  logic [63:0] rrs_data = '0;

  // North
  logic [1:0] st_valid = '0;
  wire [1:0] st_ready;
  logic [1:0] st_thread = '0;
  logic [1:0][7:0] st_pos = '0;
  logic [1:0][11:0] st_line = '0;
  logic [1:0][2:0] st_chunk = '0;
  logic [1:0][7:0] st_mask = '0;
  logic [1:0] st_wide = '0;

  logic sn_valid = 1'b0;
  wire sn_ready;
  logic [11:0] sn_line = '0;
  logic sn_local = 1'b0;
  logic sn_thread = 1'b0;

  // South
  logic [1:0] al_valid = '0;
  logic [1:0] al_two = '0;
  wire [1:0] al_ready;
  logic [1:0] rt_valid = '0;
  logic [1:0] rt_two = '0;
  wire [1:0] rt_ready;
  logic [1:0] fl_valid = '0;
  logic [1:0][7:0] fl_pos = '0;
  wire [1:0] fl_ready;
  wire [1:0][7:0] cr_count;
  wire [1:0] cl_valid;
  logic [1:0] cl_ready = '0;
  wire [1:0][9:0] cl_tag;
  wire [1:0][1:0] cl_cause;

  // East
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [5:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire rp_ack;
  wire [31:0] rp_rdata;

  ibaneta_lq dut (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wb0_valid(wb_valid[0]),
    .wb0_ready(wb_ready[0]),
    .wb0_thread(wb_thread[0]),
    .wb0_tag(wb_tag[0]),
    .wb0_line(wb_line[0]),
    .wb0_data(wb_data[0]),
    .wb0_ecc(wb_ecc[0]),
    .wb0_offset(wb_offset[0]),
    .wb0_size(wb_size[0]),
    .wb0_rob(wb_rob[0]),
    .wb0_snooped(wb_snooped[0]),
    .wb1_valid(wb_valid[1]),
    .wb1_ready(wb_ready[1]),
    .wb1_thread(wb_thread[1]),
    .wb1_tag(wb_tag[1]),
    .wb1_line(wb_line[1]),
    .wb1_data(wb_data[1]),
    .wb1_ecc(wb_ecc[1]),
    .wb1_offset(wb_offset[1]),
    .wb1_size(wb_size[1]),
    .wb1_rob(wb_rob[1]),
    .wb1_snooped(wb_snooped[1]),
    .wb2_valid(wb_valid[2]),
    .wb2_ready(wb_ready[2]),
    .wb2_thread(wb_thread[2]),
    .wb2_tag(wb_tag[2]),
    .wb2_line(wb_line[2]),
    .wb2_data(wb_data[2]),
    .wb2_ecc(wb_ecc[2]),
    .wb2_offset(wb_offset[2]),
    .wb2_size(wb_size[2]),
    .wb2_rob(wb_rob[2]),
    .wb2_snooped(wb_snooped[2]),
    .rrq_valid(rrq_valid),
    .rrq_ready(rrq_ready),
    .rrq_thread(rrq_thread),
    .rrq_tag(rrq_tag),
    .rrq_line(rrq_line),
    .rrq_offset(rrq_offset),
    .rrq_size(rrq_size),
    .rrq_rob(rrq_rob),
    .rrs_valid(rrs_valid),
    .rrs_ready(rrs_ready),
    .rrs_thread(rrs_thread),
    .rrs_tag(rrs_tag),
    .rrs_data(rrs_data),
    .st0_valid(st_valid[0]),
    .st0_ready(st_ready[0]),
    .st0_thread(st_thread[0]),
    .st0_pos(st_pos[0]),
    .st0_line(st_line[0]),
    .st0_chunk(st_chunk[0]),
    .st0_mask(st_mask[0]),
    .st0_wide(st_wide[0]),
    .st1_valid(st_valid[1]),
    .st1_ready(st_ready[1]),
    .st1_thread(st_thread[1]),
    .st1_pos(st_pos[1]),
    .st1_line(st_line[1]),
    .st1_chunk(st_chunk[1]),
    .st1_mask(st_mask[1]),
    .st1_wide(st_wide[1]),
    .sn_valid(sn_valid),
    .sn_ready(sn_ready),
    .sn_line(sn_line),
    .sn_local(sn_local),
    .sn_thread(sn_thread),
    .al0_valid(al_valid[0]),
    .al0_two(al_two[0]),
    .al0_ready(al_ready[0]),
    .al1_valid(al_valid[1]),
    .al1_two(al_two[1]),
    .al1_ready(al_ready[1]),
    .rt0_valid(rt_valid[0]),
    .rt0_two(rt_two[0]),
    .rt0_ready(rt_ready[0]),
    .rt1_valid(rt_valid[1]),
    .rt1_two(rt_two[1]),
    .rt1_ready(rt_ready[1]),
    .fl0_valid(fl_valid[0]),
    .fl0_pos(fl_pos[0]),
    .fl0_ready(fl_ready[0]),
    .fl1_valid(fl_valid[1]),
    .fl1_pos(fl_pos[1]),
    .fl1_ready(fl_ready[1]),
    .cr0_count(cr_count[0]),
    .cr1_count(cr_count[1]),
    .cl0_valid(cl_valid[0]),
    .cl0_ready(cl_ready[0]),
    .cl0_tag(cl_tag[0]),
    .cl0_cause(cl_cause[0]),
    .cl1_valid(cl_valid[1]),
    .cl1_ready(cl_ready[1]),
    .cl1_tag(cl_tag[1]),
    .cl1_cause(cl_cause[1]),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata)
  );

  // Environment
  lq_env m;

  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // Run selection
  string test_name = "random";
  int seed = 1;
  real clk_period_ns = 1.111;
  real clk_high_ns;
  real clk_low_ns;

  // Clocks
  task automatic clock_loop();
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  // Start rp_clk at an unrelated phase
  initial begin
    #3.37;
    forever begin
      rp_clk = 1'b1;
      #5.0;
      rp_clk = 1'b0;
      #5.0;
    end
  end

  // Register port agent on rp_clk: four-phase handshake
  bit rp_cmd_pending = 1'b0;
  bit rp_cmd_write = 1'b0;
  logic [5:0] rp_cmd_addr = '0;
  logic [31:0] rp_cmd_wdata = '0;
  bit rp_cmd_done = 1'b0;
  logic [31:0] rp_cmd_rdata = '0;
  int rp_state = 0;
  int rp_wait = 0;
  int rp_timeout = 400;
  bit rp_hold_req_in_reset = 1'b0;
  int rp_ack_rises_in_reset = 0;
  logic rp_ack_previous = 1'b0;
  logic rst_n_at_rp_edge = 1'b0;

  int rp_releases = 0;
  logic rp_rst_previous = 1'b0;

  // First register access after each release of rp_rst_n
  // The access is on rp_req from the first rp_clk edge out of reset. Its rp_ack is due at the seventh edge: two
  // synchronizer edges, the request flop, the clk side within that cycle, two edges of the acknowledge synchronizer
  // and the rp_ack flop.
  localparam int RP_ACK_AFTER_RELEASE = 7;
  bit first_register_access_on = 1'b0;
  bit rp_first_pending = 1'b0;
  int rp_edges_after_release = 0;
  int rp_first_releases = 0;
  int rp_first_checked = 0;

  always @(posedge rp_rst_n) begin
    if (first_register_access_on) begin
      rp_first_pending = 1'b1;
      rp_edges_after_release = 0;
      rp_first_releases++;
    end
  end

  function automatic void check_first_register_access();
    rp_edges_after_release++;
    if (rp_edges_after_release >= 2 && rp_req !== 1'b1 && rp_ack !== 1'b1) begin
      m.bench_error($sformatf("R7: no register access on rp_req %0d rp_clk edges after rp_rst_n release",
                              rp_edges_after_release));
    end
    if (rp_ack === 1'b1 || rp_edges_after_release >= RP_ACK_AFTER_RELEASE) begin
      if (rp_ack !== 1'b1 || rp_edges_after_release != RP_ACK_AFTER_RELEASE) begin
        m.bench_error($sformatf("R7: rp_ack %b at rp_clk edge %0d after rp_rst_n release, expected first high at %0d",
                                rp_ack, rp_edges_after_release, RP_ACK_AFTER_RELEASE));
      end
      rp_first_pending = 1'b0;
      rp_first_checked++;
    end
  endfunction

  always @(posedge rp_clk) begin
    if (rp_rst_n === 1'b1 && rp_rst_previous !== 1'b1) rp_releases++;
    if (rp_first_pending) check_first_register_access();
    rp_rst_previous = rp_rst_n;
    if ($isunknown(rp_ack)) m.bench_error("rp_ack unknown at an edge of rp_clk");
    // rp_ack may still be high at the first edge after rst_n falls, and must be low from the next
    if (rp_ack === 1'b1 && rst_n !== 1'b1 && rst_n_at_rp_edge !== 1'b1) begin
      rp_ack_rises_in_reset++;
      m.bench_error("rp_ack high while rst_n is low since the rp_clk edge before");
    end
    rst_n_at_rp_edge = rst_n;
    if (rp_rst_n !== 1'b1) begin
      if (rp_ack !== 1'b0) m.bench_error("rp_ack high while rp_rst_n is low");
      if (!rp_hold_req_in_reset) begin
        rp_req <= 1'b0;
        if (rp_state != 0) rp_state = 3;
      end
    end else begin
      case (rp_state)
        0: begin
          if (rp_cmd_pending && !rp_cmd_done) begin
            rp_req <= 1'b1;
            rp_write <= rp_cmd_write;
            rp_addr <= rp_cmd_addr;
            rp_wdata <= rp_cmd_wdata;
            rp_state = 1;
            rp_wait = 0;
          end
        end
        1: begin
          if (rp_ack === 1'b1) begin
            if (!rp_cmd_write && $isunknown(rp_rdata)) m.bench_error($sformatf("rp_rdata unknown with rp_ack for register %0d", rp_cmd_addr));
            rp_cmd_rdata = rp_rdata;
            rp_req <= 1'b0;
            rp_state = 2;
            rp_wait = 0;
          end else if (++rp_wait > rp_timeout) begin
            m.bench_error($sformatf("no rp_ack for register %0d", rp_cmd_addr));
            rp_req <= 1'b0;
            rp_state = 3;
          end
        end
        2: begin
          if (rp_ack === 1'b0) begin
            rp_cmd_done = 1'b1;
            rp_state = 0;
          end else if (++rp_wait > rp_timeout) begin
            m.bench_error("rp_ack stays high after rp_req fell");
            rp_state = 0;
            rp_cmd_done = 1'b1;
          end
        end
        default: begin
          // Abandoned by a reset of rp_clk: wait for the acknowledge to fall, then report done
          rp_req <= 1'b0;
          if (rp_ack === 1'b0) begin
            rp_cmd_done = 1'b1;
            rp_state = 0;
          end
        end
      endcase
    end
  end

  // Register access from the clk side; the queue keeps running meanwhile
  task automatic register_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata);
    rp_cmd_write = write;
    rp_cmd_addr = 6'(address);
    rp_cmd_wdata = wdata;
    rp_cmd_done = 1'b0;
    rp_cmd_pending = 1'b1;
    while (!rp_cmd_done) step();
    rp_cmd_pending = 1'b0;
    rdata = rp_cmd_rdata;
    if (m.trace_on) begin
      $display("TRACE %0d reg write=%0d addr=%02h wdata=%08h rdata=%08h", m.edge_count, write, address, wdata, rdata);
    end
    if (write) m.register_written(address, wdata);
  endtask

  task automatic register_write(int address, logic [31:0] wdata);
    logic [31:0] rdata;
    register_access(1'b1, address, wdata, rdata);
  endtask

  task automatic register_check(int address);
    logic [31:0] rdata;
    register_access(1'b0, address, '0, rdata);
    if (address == 8) begin
      if (rdata < 32'(m.corrected_expected) || rdata > 32'(m.corrected_expected + m.corrected_undecided)) begin
        m.bench_error($sformatf("register 8 (corrected errors) reads %0d, expected %0d%s", rdata, m.corrected_expected,
                                m.corrected_undecided == 0 ? "" : $sformatf(" to %0d", m.corrected_expected + m.corrected_undecided)));
      end
    end else if (rdata !== m.register_expected(address)) begin
      m.bench_error($sformatf("register %0d reads %08h, expected %08h", address, rdata, m.register_expected(address)));
    end
  endtask

  // The environment runs once per edge. Tests run a tenth of a period after the edge and the
  // inputs change a fifth of a period after it, so no ordering of processes at the edge matters.
  event cycle_done;

  // Copies between the ports and the environment
  function automatic void sample_ports();
    m.wb_ready = wb_ready;
    m.rrq_valid = rrq_valid;
    m.rrq_thread = rrq_thread;
    m.rrq_tag = rrq_tag;
    m.rrq_line = rrq_line;
    m.rrq_offset = rrq_offset;
    m.rrq_size = rrq_size;
    m.rrq_rob = rrq_rob;
    m.rrs_ready = rrs_ready;
    m.st_ready = st_ready;
    m.sn_ready = sn_ready;
    m.al_ready = al_ready;
    m.rt_ready = rt_ready;
    m.fl_ready = fl_ready;
    m.cr_count = cr_count;
    m.cl_valid = cl_valid;
    m.cl_tag = cl_tag;
    m.cl_cause = cl_cause;
    m.rp_ack = rp_ack;
    m.rp_rdata = rp_rdata;
    m.rst_n = rst_n;
    m.rp_rst_n = rp_rst_n;
  endfunction

  function automatic void apply_inputs();
    wb_valid = m.wb_valid;
    wb_thread = m.wb_thread;
    wb_tag = m.wb_tag;
    wb_line = m.wb_line;
    wb_data = m.wb_data;
    wb_ecc = m.wb_ecc;
    wb_offset = m.wb_offset;
    wb_size = m.wb_size;
    wb_rob = m.wb_rob;
    wb_snooped = m.wb_snooped;
    rrq_ready = m.rrq_ready;
    rrs_valid = m.rrs_valid;
    rrs_thread = m.rrs_thread;
    rrs_tag = m.rrs_tag;
    rrs_data = m.rrs_data;
    st_valid = m.st_valid;
    st_thread = m.st_thread;
    st_pos = m.st_pos;
    st_line = m.st_line;
    st_chunk = m.st_chunk;
    st_mask = m.st_mask;
    st_wide = m.st_wide;
    sn_valid = m.sn_valid;
    sn_line = m.sn_line;
    sn_local = m.sn_local;
    sn_thread = m.sn_thread;
    al_valid = m.al_valid;
    al_two = m.al_two;
    rt_valid = m.rt_valid;
    rt_two = m.rt_two;
    fl_valid = m.fl_valid;
    fl_pos = m.fl_pos;
    cl_ready = m.cl_ready;
  endfunction

  task automatic env_loop();
    forever begin
      @(posedge clk);
      sample_ports();
      m.process_edge();
      #(clk_period_ns * 0.1);
      -> cycle_done;
      #(clk_period_ns * 0.1);
      if (m.in_reset) m.drive_reset_levels();
      else begin
        m.drive();
        m.trace_levels();
      end
      apply_inputs();
    end
  endtask

  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // Reset both domains, release each in the middle of its own cycle
  task automatic reset_all();
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    step(6);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    @(posedge rp_clk);
    #2.1;
    rp_rst_n = 1'b1;
    step(8);
  endtask

  // Stop new work and let everything in flight finish
  task automatic drain(int limit);
    int start;
    m.auto_program = 1'b0;
    m.auto_flush = 1'b0;
    m.auto_remote = 1'b0;
    m.auto_pipe = 1'b1;
    m.auto_store = 1'b1;
    m.auto_rob = 1'b1;
    m.auto_write = 1'b1;
    m.rob_hold[0] = 1'b0;
    m.rob_hold[1] = 1'b0;
    start = m.edge_count;
    while (m.edge_count - start < limit && !m.all_idle()) step();
    step(4);
    if (!m.all_idle()) begin
      m.bench_error($sformatf("traffic did not drain in %0d cycles: occupancy %0d/%0d, ROB %0d/%0d, credits %0d/%0d",
                            limit, m.occupancy(0), m.occupancy(1), m.rob_ops[0].size(), m.rob_ops[1].size(), m.credits[0],
                            m.credits[1]));
    end
  endtask

  task automatic check_counters();
    for (int address = 2; address <= 8; address++) register_check(address);
  endtask

  task automatic finish_run();
    string failures [$];

    // Collect the end-of-run checks of bound benches
    foreach (end_checks[i]) end_checks[i].report(failures);
    foreach (failures[i]) m.bench_error(failures[i]);

    if (m.run_longest_free_wait > FREE_PORT_WAIT) begin
      m.bench_error($sformatf("R9: a word that found its port free waited %0d cycles for its bank", m.run_longest_free_wait));
    end
    m.progress($sformatf("crossbar reference matched wbP_ready at every edge out of reset: %s; longest wait of a word that found its port free %0d cycles",
                         m.crossbar_mismatches == 0 ? "yes" : "no", m.run_longest_free_wait));
    m.progress($sformatf("re-read requests loaded %0d, flushes that leave the corrected count undecided %0d",
                         m.count_rrq_loaded, m.undecided_events));
    m.progress($sformatf("edges %0d, al %0d wb %0d (stale %0d) st %0d sn %0d rt %0d cl %0d fl %0d rrq %0d, loads checked for order %0d",
                       m.edge_count, m.count_al, m.count_wb, m.count_stale_wb, m.count_st, m.count_sn, m.count_rt, m.count_cl, m.count_fl,
                       m.count_rrq, m.count_tso_checked));
    if (m.error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", m.error_count, m.first_error);
      $fatal(1, "testbench found %0d errors", m.error_count);
    end
  endtask

  // Give up on a run that no longer retires
  task automatic run_traffic(int cycles);
    int start;
    start = m.edge_count;
    m.last_progress_edge = m.edge_count;
    while (m.edge_count - start < cycles) begin
      step();
      if (m.edge_count - m.last_progress_edge > 3000) begin
        m.bench_error("no retirement or clear for 3000 cycles");
        finish_run();
      end
      if (m.error_count > 25) finish_run();
      if ((m.edge_count - start) % 2000 == 0) m.progress($sformatf("%0d of %0d cycles", m.edge_count - start, cycles));
    end
  endtask

  // Directed control: the test places every transfer itself
  task automatic directed_mode();
    m.auto_program = 1'b0;
    m.auto_pipe = 1'b0;
    m.auto_store = 1'b0;
    m.auto_rob = 1'b1;
    m.auto_write = 1'b0;
    m.auto_remote = 1'b0;
    m.auto_flush = 1'b0;
    m.auto_cl_ready = 1'b0;
    m.auto_rrq_ready = 1'b0;
    m.cl_ready_level = 2'b11;
    m.rrq_ready_level = 1'b1;
    m.retire_percent = 100;
    m.two_percent = 100;
    m.response_latency_min = 3;
    m.response_latency_max = 3;
    m.response_corrupt_percent = 0;
    m.rob_hold[0] = 1'b0;
    m.rob_hold[1] = 1'b0;
  endtask

  // Let the automatic m.agents finish whatever the directed part left behind
  task automatic settle(int limit = 2000);
    int saved_pick;
    int saved_miss;
    saved_pick = m.pick_percent;
    saved_miss = m.miss_percent;
    m.pick_percent = 100;
    m.miss_percent = 0;
    drain(limit);
    m.pick_percent = saved_pick;
    m.miss_percent = saved_miss;
    directed_mode();
  endtask

  // Allocate a load and wait until rename has placed it
  task automatic new_load(bit thread, int slot, logic [5:0] offset, logic [1:0] size, output int op);
    int start;
    op = m.add_load(thread, m.pool_line[slot], offset, size);
    start = m.edge_count;
    while (m.op_index[op] < 0 && m.edge_count - start < 50) step();
    if (m.op_index[op] < 0) m.bench_error("load was never allocated");
  endtask

  task automatic new_store(bit thread, int slot, logic [5:0] offset, logic [1:0] size, logic [63:0] data,
                           output int op);
    int start;
    op = m.add_store(thread, m.pool_line[slot], offset, size, data);
    start = m.edge_count;
    while (m.op_state[op] == 0 && m.edge_count - start < 50) step();
    if (m.op_state[op] == 0) m.bench_error("store was never renamed");
  endtask

  // Read the L1 now; a later writeback returns this data
  task automatic read_now(int op);
    m.pick_load(m.op_thread[op], m.op_index[op], 1000000, -1);
  endtask

  // Present the load on a port from the next cycle, reading first if it has not
  task automatic writeback_now(int op, int port);
    while (m.wb_slot[port]) step();
    if (m.ld_phase[m.op_thread[op]][m.op_index[op]] == 0) read_now(op);
    m.put_on_port(port, m.op_thread[op], m.op_index[op]);
  endtask

  task automatic wait_executed(int op, int limit = 100);
    int start;
    start = m.edge_count;
    while (m.op_index[op] >= 0 && m.ld_phase[m.op_thread[op]][m.op_index[op]] != 3 && m.edge_count - start < limit) step();
    if (m.op_index[op] >= 0 && m.ld_phase[m.op_thread[op]][m.op_index[op]] != 3) m.bench_error("writeback never accepted");
  endtask

  task automatic check_store_now(int op, int port, int part = 0);
    m.put_store_on_port(port, op, part);
  endtask

  task automatic wait_checked(int op, int limit = 100);
    int start;
    start = m.edge_count;
    while (m.op_check_edge[op][m.op_parts[op] - 1] == NEVER && m.op_state[op] == 1 && m.edge_count - start < limit) step();
    if (m.op_check_edge[op][m.op_parts[op] - 1] == NEVER) m.bench_error("store check never accepted");
  endtask

  task automatic wait_snoop_taken(int limit = 100);
    int start;
    start = m.edge_count;
    while (m.sn_slot && m.edge_count - start < limit) step();
    if (m.sn_slot) m.bench_error("snoop never accepted");
  endtask

  // Write the oldest retired store of a thread into the L1 model
  task automatic write_store_now(bit thread);
    int start;
    start = m.edge_count;
    while (m.write_queue[thread].size() == 0 && m.edge_count - start < 100) step();
    if (m.write_queue[thread].size() == 0) begin
      m.bench_error("no retired store to write");
      return;
    end
    m.start_local_write(thread);
    wait_snoop_taken();
  endtask

  task automatic snoop_now(int kind, int slot);
    m.start_remote(kind, slot);
    wait_snoop_taken();
  endtask

  task automatic wait_retired(int op, int limit = 200);
    int start;
    start = m.edge_count;
    while (m.op_state[op] != 9 && m.edge_count - start < limit) step();
    if (m.op_state[op] != 9) m.bench_error($sformatf("load op %0d never retired", op));
  endtask

  task automatic set_memory(int slot, int offset, logic [63:0] value);
    for (int k = 0; k < 8; k++) m.memory[slot][offset + k] = value[8*k +: 8];
  endtask

  task automatic expect_clears(bit thread, int cause, int baseline, int count, string what);
    if (m.clear_total[thread][cause] - baseline != count) begin
      m.bench_error($sformatf("%s: %0d clears with cause %0d in thread %0d, expected %0d", what,
                            m.clear_total[thread][cause] - baseline, cause, thread, count));
    end else begin
      m.progress($sformatf("%s: %0d clear(s) with cause %0d as expected", what, count, cause));
    end
  endtask

  // Remote write of 'length' bytes from 'offset', presented on sn with local = 0
  task automatic remote_write_now(int slot, int offset, logic [63:0] value, int length, bit delayed);
    m.start_remote(delayed ? 4 : 0, slot);
    m.sn_slot_offset = offset;
    m.sn_slot_length = length;
    m.sn_slot_bytes = value;
    wait_snoop_taken();
  endtask

  // R1: thread 1 writes X then Y; thread 0 loads Y (A) then X (B)
  task automatic message_passing(int variant);
    int store_x;
    int store_y;
    int load_a;
    int load_b;
    int baseline;
    string when;
    when = choose(variant == 0, "before", choose(variant == 1, "between", "after"));
    set_memory(6, 0, 64'd0);
    set_memory(8, 0, 64'd0);
    baseline = m.clear_total[0][1];
    new_store(1, 6, 6'd0, 2'd3, 64'd1, store_x);
    new_store(1, 8, 6'd0, 2'd3, 64'd1, store_y);
    new_load(0, 8, 6'd0, 2'd3, load_a);
    new_load(0, 6, 6'd0, 2'd3, load_b);
    m.rob_hold[0] = 1'b1;
    read_now(load_b);
    step();
    check_store_now(store_x, 0);
    check_store_now(store_y, 1);
    wait_checked(store_x);
    wait_checked(store_y);
    if (variant == 0) begin
      writeback_now(load_b, 0);
      wait_executed(load_b);
    end
    write_store_now(1'b1);
    if (variant == 1) begin
      writeback_now(load_b, 0);
      wait_executed(load_b);
    end
    write_store_now(1'b1);
    if (variant == 2) begin
      writeback_now(load_b, 0);
      wait_executed(load_b);
    end
    step();
    writeback_now(load_a, 1);
    wait_executed(load_a);
    m.rob_hold[0] = 1'b0;
    settle();
    expect_clears(1'b0, 1, baseline, 1, $sformatf("R1 message passing, B written back %s the two stores", when));
  endtask

  // R5: B's snooped writeback waits on wb2 behind a bank conflict while A retires
  task automatic snooped_becomes_oldest();
    int store_x;
    int load_a;
    int load_b;
    int filler [15];
    int same_bank [$];
    int baseline;
    int presented;
    set_memory(10, 0, 64'd0);
    baseline = m.clear_total[0][1];
    new_store(1, 10, 6'd0, 2'd3, 64'h55, store_x);
    new_load(0, 12, 6'd0, 2'd3, load_a);
    new_load(0, 10, 6'd0, 2'd3, load_b);
    for (int k = 0; k < 15; k++) new_load(0, 14, 6'(8 * (k % 8)), 2'd3, filler[k]);
    m.rob_hold[0] = 1'b1;
    read_now(load_b);
    step();
    check_store_now(store_x, 0);
    wait_checked(store_x);
    write_store_now(1'b1);
    writeback_now(load_a, 0);
    wait_executed(load_a);
    m.rob_hold[0] = 1'b0;
    wait_retired(load_a);
    m.rob_hold[0] = 1'b1;

    // Fill all three ports with B's bank, then offer B on wb2 behind them
    same_bank.delete();
    for (int k = 0; k < 15; k++) begin
      if (m.op_index[filler[k]] % BANKS == m.op_index[load_b] % BANKS) same_bank.push_back(filler[k]);
    end
    writeback_now(same_bank[0], 0);
    writeback_now(same_bank[1], 1);
    writeback_now(same_bank[2], 2);
    step(2);
    writeback_now(load_b, 2);
    writeback_now(same_bank[3], 0);
    writeback_now(same_bank[4], 1);
    presented = m.edge_count;
    wait_executed(load_b);
    if (m.ld_wb_edge[0][m.op_index[load_b]] <= presented + 1) begin
      m.bench_error("R5: wb2 accepted B at once, the conflict did not hold it");
    end
    if (!m.ld_wb_snooped[0][m.op_index[load_b]]) m.bench_error("R5: B was written back without snooped");
    m.rob_hold[0] = 1'b0;
    settle();
    expect_clears(1'b0, 1, baseline, 1, "R5 snooped writeback accepted as the oldest");
  endtask

  // R12: a load across two lines against a store to each line, and a store across two lines
  task automatic line_crossing();
    int store;
    int load;
    int baseline;
    for (int target = 0; target < 2; target++) begin
      baseline = m.clear_total[0][0];
      new_store(0, 16 + target, 6'd8, 2'd2, 64'h1234_5678, store);
      new_load(0, 16, 6'd60, 2'd3, load);
      writeback_now(load, 0);
      wait_executed(load);
      step(2);
      check_store_now(store, 1);
      wait_checked(store);
      settle();
      expect_clears(1'b0, 0, baseline, 1, $sformatf("R12 split load, store to line %0d of 2", target + 1));
    end
    for (int target = 0; target < 2; target++) begin
      baseline = m.clear_total[0][0];
      new_store(0, 16, 6'd60, 2'd3, 64'h0102_0304_0506_0708, store);
      new_load(0, 16 + target, target == 0 ? 6'd62 : 6'd1, 2'd0, load);
      writeback_now(load, 0);
      wait_executed(load);
      step(2);
      check_store_now(store, 0, 0);
      check_store_now(store, 1, 1);
      wait_checked(store);
      settle();
      expect_clears(1'b0, 0, baseline, 1, $sformatf("R12 store across two lines, load in line %0d", target + 1));
    end
  endtask

  // Case 5: a split load that continues into another page clears even when the data match
  task automatic page_crossing();
    int load_a;
    int load_b;
    int baseline;
    for (int page_end = 1; page_end >= 0; page_end--) begin
      baseline = m.clear_total[0][1];
      new_load(0, 12, 6'd0, 2'd3, load_a);
      new_load(0, page_end ? 2 : 16, 6'd60, 2'd3, load_b);
      m.op_force_snooped[load_b] = 1'b1;
      m.rob_hold[0] = 1'b1;
      writeback_now(load_a, 0);
      writeback_now(load_b, 1);
      wait_executed(load_b);
      m.rob_hold[0] = 1'b0;
      m.op_force_snooped[load_b] = 1'b0;
      settle();
      expect_clears(1'b0, 1, baseline, page_end, choose(page_end, "case 5 marked split load across a page",
                                                        "case 5 marked split load inside a page"));
    end
  endtask

  // Case 4: an eviction is a snoop with local = 0; a later unseen write makes the re-read differ
  task automatic eviction_marks();
    int load_a;
    int load_b;
    int baseline;
    for (int written = 1; written >= 0; written--) begin
      baseline = m.clear_total[0][1];
      new_load(0, 18, 6'd0, 2'd3, load_a);
      new_load(0, 20, 6'd16, 2'd3, load_b);
      m.rob_hold[0] = 1'b1;
      writeback_now(load_a, 0);
      writeback_now(load_b, 1);
      wait_executed(load_b);
      snoop_now(1, 20);
      step(2);
      if (written) begin
        m.memory[20][16] = m.fresh_byte({m.pool_line[20], 6'd16}, ~m.memory[20][16]);
        m.history_update(20);
      end
      m.rob_hold[0] = 1'b0;
      settle();
      expect_clears(1'b0, 1, baseline, written, choose(written, "case 4 eviction, then an unseen remote write",
                                                      "case 4 eviction alone"));
    end
  endtask

  // Case 3: a pair retirement where only the second load is marked
  task automatic pair_second_marked();
    int load_a;
    int load_b;
    int baseline;
    int requests;
    for (int corrupt = 0; corrupt < 2; corrupt++) begin
      baseline = m.clear_total[0][1];
      requests = m.count_rrq;
      new_load(0, 22, 6'd0, 2'd3, load_a);
      new_load(0, 22, 6'd8, 2'd3, load_b);
      m.op_force_snooped[load_b] = 1'b1;
      m.rob_hold[0] = 1'b1;
      writeback_now(load_a, 0);
      writeback_now(load_b, 1);
      wait_executed(load_b);
      m.op_force_snooped[load_b] = 1'b0;
      step(6);
      m.response_corrupt_percent = corrupt ? 100 : 0;
      m.rob_hold[0] = 1'b0;
      settle();
      m.response_corrupt_percent = 0;
      if (m.count_rrq == requests) m.bench_error("case 3: no re-read for the marked second load of a pair");
      expect_clears(1'b0, 1, baseline, corrupt, choose(corrupt, "case 3 pair, second marked, re-read differs",
                                                      "case 3 pair, second marked, re-read matches"));
    end
  endtask

  // Case 1: the L1 presents a snoop at the edge it changes the data; a gap lets an old value through
  task automatic early_snoop(bit gap);
    int load_a;
    int load_b;
    int violations;
    set_memory(10, 0, 64'd0);
    set_memory(12, 0, 64'd0);
    violations = m.tso_violations_seen;
    m.tso_expect_violation = gap;
    new_load(0, 12, 6'd0, 2'd3, load_a);
    new_load(0, 10, 6'd0, 2'd3, load_b);
    m.rob_hold[0] = 1'b1;
    remote_write_now(10, 0, 64'd1, 8, gap);
    step();
    writeback_now(load_b, 0);
    wait_executed(load_b);
    step(4);
    remote_write_now(12, 0, 64'd1, 8, 1'b0);
    step();
    writeback_now(load_a, 1);
    wait_executed(load_a);
    m.rob_hold[0] = 1'b0;
    settle();
    m.tso_expect_violation = 1'b0;
    if (gap) begin
      if (m.tso_violations_seen == violations) m.bench_error("case 1: the order checker missed the early-snoop violation");
      else m.progress("case 1 with a gap between snoop and data: the order checker reports the violation, as it must");
    end else if (m.tso_violations_seen != violations) begin
      m.bench_error("case 1: order violation although the snoop came with the data");
    end else begin
      m.progress("case 1 snoop at the edge of the data change: no violation");
    end
  endtask

  // A load reads X, then its own thread's older store is checked, retired and written into the L1
  // before the load's writeback: only snooped can mark it
  task automatic own_store_before_writeback();
    int store;
    int load;
    int baseline;
    set_memory(14, 0, 64'd0);
    baseline = m.clear_total[0][1];
    new_store(0, 14, 6'd0, 2'd3, 64'd1, store);
    new_load(0, 14, 6'd0, 2'd3, load);
    read_now(load);
    step();
    check_store_now(store, 0);
    wait_checked(store);
    write_store_now(1'b0);
    writeback_now(load, 1);
    wait_executed(load);
    if (!m.ld_wb_snooped[0][m.op_index[load]]) m.bench_error("own store written before the writeback, yet snooped was clear");
    settle();
    expect_clears(1'b0, 1, baseline, 1, "own older store written into the L1 between the read and the writeback");
  endtask

  // A snoop that marks a load while its re-read is in flight asks for a second re-read
  task automatic snoop_during_reread();
    int load_a;
    int load_b;
    int baseline;
    int requests;
    int start;
    baseline = m.clear_total[0][1];
    new_load(0, 18, 6'd0, 2'd3, load_a);
    new_load(0, 20, 6'd8, 2'd3, load_b);
    m.op_force_snooped[load_b] = 1'b1;
    m.rob_hold[0] = 1'b1;
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_b);
    m.op_force_snooped[load_b] = 1'b0;
    step(6);
    m.response_latency_min = 8;
    m.response_latency_max = 8;
    requests = m.count_rrq;
    m.rob_hold[0] = 1'b0;
    start = m.edge_count;
    while (m.count_rrq == requests && m.edge_count - start < 50) step();
    snoop_now(1, 20);
    settle();
    if (m.count_rrq - requests < 2) begin
      m.bench_error($sformatf("snoop during a re-read: %0d re-read requests, expected a second one", m.count_rrq - requests));
    end
    expect_clears(1'b0, 1, baseline, 0, "snoop marks a load while its re-read is in flight");
  endtask

  // Both loads of a pair marked: the head is re-read first, also when the pair straddles the last index
  task automatic pair_both_marked(bit at_wrap);
    int load_a;
    int load_b;
    int filler;
    int requests;
    if (at_wrap) begin
      while (int'(m.tail_pos[0][6:0]) != ENTRIES - 1) begin
        new_load(0, 12, 6'd0, 2'd3, filler);
        writeback_now(filler, 0);
      end
      settle();
    end
    requests = m.count_rrq;
    new_load(0, 22, 6'd0, 2'd3, load_a);
    new_load(0, 22, 6'd8, 2'd3, load_b);
    m.op_force_snooped[load_a] = 1'b1;
    m.op_force_snooped[load_b] = 1'b1;
    m.rob_hold[0] = 1'b1;
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_a);
    wait_executed(load_b);
    m.op_force_snooped[load_a] = 1'b0;
    m.op_force_snooped[load_b] = 1'b0;
    step(6);
    m.rob_hold[0] = 1'b0;
    settle();
    if (m.count_rrq - requests != 2) begin
      m.bench_error($sformatf("pair with both loads marked%s: %0d re-reads, expected 2", choose(at_wrap, " across the last index", ""),
                              m.count_rrq - requests));
    end else begin
      m.progress($sformatf("pair with both loads marked%s: head re-read first", choose(at_wrap, " across the last index", "")));
    end
  endtask

  // Whether a load of either thread still waits for its allocation or its writeback
  function automatic bit loads_outstanding();
    for (int thread = 0; thread < 2; thread++) begin
      if (m.program_queue[thread].size() > 0) return 1'b1;
      for (int index = 0; index < ENTRIES; index++) begin
        if (m.ld_live[thread][index] && m.ld_phase[thread][index] != 3) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Allocate and write back every load in the program with retirement held
  task automatic write_back_all(string what);
    int start;
    int saved_pick;
    int saved_miss;
    saved_pick = m.pick_percent;
    saved_miss = m.miss_percent;
    m.rob_hold[0] = 1'b1;
    m.rob_hold[1] = 1'b1;
    m.pick_percent = 100;
    m.miss_percent = 0;
    m.auto_pipe = 1'b1;
    start = m.edge_count;
    while (loads_outstanding() && m.edge_count - start < 20 * ENTRIES) step();
    m.auto_pipe = 1'b0;
    m.pick_percent = saved_pick;
    m.miss_percent = saved_miss;
    if (loads_outstanding()) m.bench_error($sformatf("%s: the loads were never all written back", what));
  endtask

  // Store hits through the wide term alone: wide loads against narrow stores, or narrow loads against wide stores,
  // with no chunk and mask overlap
  // Each thread places all its stores ahead of its loads, on one line of its own. From the youngest load down, each
  // load is written back at the edge at which its store is checked, so the older loads are not yet executed and the
  // store's oldest hit is its own load. A load that misses its clear is then freed by the flush of the next older
  // load, which the timeout check accepts, so each load must be named by a clear of its own.
  task automatic wide_sweep_round(bit wide_load, int thread_zero_port);
    int slot [2];
    int port [2];
    int stores [2][ENTRIES];
    int loads [2][ENTRIES];
    int index [2][ENTRIES];
    int serial [2][ENTRIES];
    int baseline [2];
    int cleared [2];
    int start;
    slot = '{6, 9};
    port = '{thread_zero_port, 1 - thread_zero_port};

    // Place the stores, then a load at every entry
    m.rob_hold[0] = 1'b1;
    m.rob_hold[1] = 1'b1;
    for (int thread = 0; thread < 2; thread++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        logic [5:0] offset;
        logic [1:0] size;
        offset = wide_load ? (k % 2 ? 6'd8 : 6'd0) : 6'd6;
        size = wide_load ? (k % 2 ? 2'd1 : 2'd2) : 2'd2;
        stores[thread][k] = m.add_store(bit'(thread), m.pool_line[slot[thread]], offset, size,
                                        {m.random_word(), m.random_word()});
      end
      for (int k = 0; k < ENTRIES; k++) begin
        logic [5:0] offset;
        logic [1:0] size;
        offset = wide_load ? 6'd6 : (k % 2 ? 6'd8 : 6'd0);
        size = wide_load ? 2'd2 : (k % 2 ? 2'd1 : 2'd2);
        loads[thread][k] = m.add_load(bit'(thread), m.pool_line[slot[thread]], offset, size);
      end
    end
    start = m.edge_count;
    while ((m.program_queue[0].size() > 0 || m.program_queue[1].size() > 0) && m.edge_count - start < 4 * ENTRIES) step();
    for (int thread = 0; thread < 2; thread++) begin
      m.rename_hold[thread] = 1'b1;
      baseline[thread] = m.clear_total[thread][0];
      for (int k = 0; k < ENTRIES; k++) begin
        index[thread][k] = m.op_index[loads[thread][k]];
        serial[thread][k] = index[thread][k] < 0 ? -1 : m.ld_serial[thread][index[thread][k]];
      end
    end
    if (index[0][ENTRIES - 1] < 0 || index[1][ENTRIES - 1] < 0) m.bench_error("wide sweep: the loads were never all allocated");

    // Write back each load and check its store at the same edge, on each thread's ports
    for (int k = ENTRIES - 1; k >= 0 && index[0][k] >= 0 && index[1][k] >= 0; k--) begin
      for (int thread = 0; thread < 2; thread++) begin
        read_now(loads[thread][k]);
        m.put_on_port(port[thread], bit'(thread), index[thread][k]);
        check_store_now(stores[thread][k], port[thread]);
      end
      step();
      if (m.wb_slot[0] || m.wb_slot[1] || m.st_slot[0] || m.st_slot[1]) begin
        m.bench_error("wide sweep: a writeback or a store check was not accepted at once");
      end
    end
    start = m.edge_count;
    while ((m.fl_slot[0] || m.fl_slot[1] || m.edge_count - start < 8) && m.edge_count - start < 50) step();

    // Require a clear of its own for every load
    for (int thread = 0; thread < 2; thread++) begin
      cleared[thread] = 0;
      for (int k = 0; k < ENTRIES; k++) begin
        if (index[thread][k] >= 0 && m.ld_cleared_serial[thread][index[thread][k]] == serial[thread][k]) begin
          cleared[thread]++;
        end else begin
          m.bench_error($sformatf("wide sweep: no clear for the %s load in thread %0d entry %0d, hit by a %s store on st%0d",
                                  choose(wide_load, "wide", "narrow"), thread, index[thread][k],
                                  choose(wide_load, "narrow", "wide"), port[thread]));
        end
      end
      m.progress($sformatf("wide sweep, %s loads against %s stores on st%0d: %0d of %0d entries of thread %0d cleared, %0d clears",
                           choose(wide_load, "wide", "narrow"), choose(wide_load, "narrow", "wide"), port[thread],
                           cleared[thread], ENTRIES, thread, m.clear_total[thread][0] - baseline[thread]));
    end

    // Write the loads back again before any store reaches the L1, so that no snoop marks them
    m.rename_hold[0] = 1'b0;
    m.rename_hold[1] = 1'b0;
    write_back_all("wide sweep, loads fetched again");
    m.coalesce_writes = 1'b1;
    settle();
    m.coalesce_writes = 1'b0;
  endtask

  task automatic wide_sweep();
    for (int wide_load = 1; wide_load >= 0; wide_load--) begin
      for (int thread_zero_port = 0; thread_zero_port < 2; thread_zero_port++) wide_sweep_round(bit'(wide_load), thread_zero_port);
    end
  endtask

  // Split bits held against later writebacks: each thread holds executed loads that stay inside one line, with a split
  // load the youngest, and the split load is written back last on one port before an older store is checked. The
  // split load is the only load that store may hit, so a clear naming any other load shows a split bit that followed
  // the port. Each round first allocates ENTRIES - shift loads, so that the split load sits at a different entry in
  // the second round of a port.
  task automatic split_sweep_round(int port, int shift);
    int stores [2];
    int loads [2][ENTRIES];
    int count;
    int baseline [2];
    int start;
    count = ENTRIES - shift;

    // Place a store, then the loads, in each thread
    m.rob_hold[0] = 1'b1;
    m.rob_hold[1] = 1'b1;
    for (int thread = 0; thread < 2; thread++) begin
      stores[thread] = m.add_store(bit'(thread), m.pool_line[20 + thread], 6'd0, 2'd3, {m.random_word(), m.random_word()});
      for (int k = 0; k < count - 1; k++) begin
        loads[thread][k] = m.add_load(bit'(thread), m.pool_line[22 + thread], 6'(8 * (k % 8)), 2'd3);
      end
      loads[thread][count - 1] = m.add_load(bit'(thread), m.pool_line[16], 6'd60, 2'd3);
    end
    start = m.edge_count;
    while ((m.program_queue[0].size() > 0 || m.program_queue[1].size() > 0) && m.edge_count - start < 4 * ENTRIES) step();
    m.rename_hold[0] = 1'b1;
    m.rename_hold[1] = 1'b1;
    for (int thread = 0; thread < 2; thread++) begin
      baseline[thread] = m.clear_total[thread][0];
      if (m.op_index[loads[thread][count - 1]] < 0) m.bench_error("split sweep: the loads were never all allocated");
    end

    // Write back the loads inside one line on every port
    for (int k = 0; k < count - 1; k++) begin
      for (int thread = 0; thread < 2; thread++) begin
        if (m.op_index[loads[thread][k]] >= 0) writeback_now(loads[thread][k], (2 * k + thread) % 3);
      end
    end
    start = m.edge_count;
    while ((m.wb_slot[0] || m.wb_slot[1] || m.wb_slot[2]) && m.edge_count - start < 50) step();
    step(2);

    // Write back the split load on the port, then check the store
    for (int thread = 0; thread < 2; thread++) begin
      int entry;
      int serial;
      entry = m.op_index[loads[thread][count - 1]];
      if (entry < 0) continue;
      serial = m.ld_serial[thread][entry];
      writeback_now(loads[thread][count - 1], port);
      wait_executed(loads[thread][count - 1]);
      step(2);
      check_store_now(stores[thread], thread);
      wait_checked(stores[thread]);
      start = m.edge_count;
      while ((m.fl_slot[0] || m.fl_slot[1] || m.edge_count - start < 8) && m.edge_count - start < 50) step();
      if (m.clear_total[thread][0] - baseline[thread] != 1 || m.ld_cleared_serial[thread][entry] != serial) begin
        m.bench_error($sformatf("split sweep: %0d store clears in thread %0d, expected exactly one for the split load at entry %0d on port %0d",
                                m.clear_total[thread][0] - baseline[thread], thread, entry, port));
      end
      m.progress($sformatf("split sweep: thread %0d, %0d loads inside one line, split load at entry %0d written back last on port %0d",
                           thread, count - 1, entry, port));
    end

    // Fetch the flushed loads again and let the stores drain
    m.rename_hold[0] = 1'b0;
    m.rename_hold[1] = 1'b0;
    write_back_all("split sweep, loads fetched again");
    settle();
  endtask

  task automatic split_sweep();
    for (int port = 0; port < 3; port++) begin
      for (int shift = 0; shift < 2; shift++) split_sweep_round(port, shift);
    end
  endtask

  // Byte masks and split bits held against later writebacks
  // Each thread renames a store just ahead of each load, so that a store's range starts at its own load. Once every
  // load has executed, three other loads pass last on the writeback ports, with a byte mask of bytes 4 to 7 or no split.
  // The stores are then checked from the youngest load down, and each load must be named by a clear of its own. The
  // other loads are allocated last in the first round of a kind and first in the second, so that every entry holds a
  // checked load in one of the two.
  function automatic int other_load(bit split_loads, int thread, int port);
    if (split_loads) return m.add_load(bit'(thread), m.pool_line[22 + thread], 6'(8 * port), 2'd3);
    return m.add_load(bit'(thread), m.pool_line[12 + thread], 6'd12, 2'd2);
  endfunction

  task automatic late_writeback_round(bit split_loads, bit others_first);
    string name;
    int others [2][3];
    int disjoint [2];
    int stores [2][ENTRIES];
    int loads [2][ENTRIES];
    int index [2][ENTRIES];
    int serial [2][ENTRIES];
    bit live [2][ENTRIES];
    int waiting [2][$];
    int count;
    int start;
    name = split_loads ? "split loss sweep" : "mask sweep";
    count = ENTRIES - 3;

    // Place the other loads, the disjoint store and a store ahead of each load
    m.rob_hold[0] = 1'b1;
    m.rob_hold[1] = 1'b1;
    for (int thread = 0; thread < 2; thread++) begin
      if (others_first) for (int port = 0; port < 3; port++) others[thread][port] = other_load(split_loads, thread, port);
      if (!split_loads) begin
        disjoint[thread] = m.add_store(bit'(thread), m.pool_line[12 + thread], 6'd4, 2'd2, {m.random_word(), m.random_word()});
      end
      for (int k = 0; k < count; k++) begin
        if (split_loads) begin
          stores[thread][k] = m.add_store(bit'(thread), m.pool_line[20 + thread], 6'd0, 2'd3, {m.random_word(), m.random_word()});
          loads[thread][k] = m.add_load(bit'(thread), m.pool_line[16], 6'd60, 2'd3);
        end else begin
          stores[thread][k] = m.add_store(bit'(thread), m.pool_line[12 + thread], 6'(k % 4), 2'd0, {m.random_word(), m.random_word()});
          loads[thread][k] = m.add_load(bit'(thread), m.pool_line[12 + thread], 6'(k % 4), 2'd0);
        end
      end
      if (!others_first) for (int port = 0; port < 3; port++) others[thread][port] = other_load(split_loads, thread, port);
    end
    start = m.edge_count;
    while ((m.program_queue[0].size() > 0 || m.program_queue[1].size() > 0) && m.edge_count - start < 4 * ENTRIES) step();
    m.rename_hold[0] = 1'b1;
    m.rename_hold[1] = 1'b1;
    if (m.program_queue[0].size() > 0 || m.program_queue[1].size() > 0) begin
      m.bench_error($sformatf("%s: the loads were never all allocated", name));
      return;
    end
    for (int thread = 0; thread < 2; thread++) begin
      for (int k = 0; k < count; k++) begin
        index[thread][k] = m.op_index[loads[thread][k]];
        serial[thread][k] = m.ld_serial[thread][index[thread][k]];
      end
    end

    // Write back the checked loads on every port, then the other loads last on each port
    for (int k = 0; k < count; k++) begin
      for (int thread = 0; thread < 2; thread++) writeback_now(loads[thread][k], (2 * k + thread) % 3);
    end
    for (int port = 0; port < 3; port++) begin
      for (int thread = 0; thread < 2; thread++) writeback_now(others[thread][port], port);
    end
    for (int thread = 0; thread < 2; thread++) begin
      for (int port = 0; port < 3; port++) wait_executed(others[thread][port]);
    end
    step(2);

    // Check the disjoint store, which may hit no load
    if (!split_loads) begin
      for (int thread = 0; thread < 2; thread++) check_store_now(disjoint[thread], thread);
      for (int thread = 0; thread < 2; thread++) wait_checked(disjoint[thread]);
      step(8);
    end

    // Check the stores from the youngest load down, each thread on its own store port
    for (int k = count - 1; k >= 0; k--) begin
      for (int thread = 0; thread < 2; thread++) begin
        live[thread][k] = m.op_index[loads[thread][k]] == index[thread][k] && m.ld_serial[thread][index[thread][k]] == serial[thread][k];
        if (live[thread][k]) check_store_now(stores[thread][k], thread);
      end
      step();
      if (m.st_slot[0] || m.st_slot[1]) m.bench_error($sformatf("%s: a store check was not accepted at once", name));
    end
    start = m.edge_count;
    while ((m.fl_slot[0] || m.fl_slot[1] || m.edge_count - start < 8) && m.edge_count - start < 50) step();

    // Require a clear of its own for every load
    for (int thread = 0; thread < 2; thread++) begin
      int cleared;
      int freed;
      cleared = 0;
      freed = 0;
      for (int k = 0; k < count; k++) begin
        if (!live[thread][k]) freed++;
        else if (m.ld_cleared_serial[thread][index[thread][k]] == serial[thread][k]) cleared++;
        else if (split_loads) begin
          m.bench_error($sformatf("%s: no clear for the split load in thread %0d entry %0d, after non-split writebacks on every port",
                                  name, thread, index[thread][k]));
        end else begin
          m.bench_error($sformatf("%s: no clear for the load of byte %0d in thread %0d entry %0d, after other byte masks on every port",
                                  name, k % 4, thread, index[thread][k]));
        end
      end
      if (freed > 0) begin
        m.bench_error($sformatf("%s: %0d loads of thread %0d were freed by a flush before their store check", name, freed, thread));
      end
      m.progress($sformatf("%s, other loads %s: %0d of %0d entries of thread %0d cleared", name,
                           choose(others_first, "first", "last"), cleared, count, thread));
    end

    // Fetch the flushed operations again, each thread on its own ports
    // A store is checked before the loads behind it execute, so that it hits none of them, and every load retires
    // before any store reaches the L1, so that no snoop marks a split load.
    m.rename_hold[0] = 1'b0;
    m.rename_hold[1] = 1'b0;
    m.rob_hold[0] = 1'b0;
    m.rob_hold[1] = 1'b0;
    start = m.edge_count;
    while ((m.program_queue[0].size() > 0 || m.program_queue[1].size() > 0) && m.edge_count - start < 4 * ENTRIES) step();
    for (int thread = 0; thread < 2; thread++) begin
      foreach (m.rob_ops[thread][k]) begin
        int op;
        op = m.rob_ops[thread][k];
        if (m.op_is_store[op] ? m.op_check_edge[op][0] == NEVER : m.ld_phase[thread][m.op_index[op]] == 0) begin
          waiting[thread].push_back(op);
        end
      end
    end
    start = m.edge_count;
    while ((waiting[0].size() > 0 || waiting[1].size() > 0) && m.edge_count - start < 4 * ENTRIES) begin
      for (int thread = 0; thread < 2; thread++) begin
        if (waiting[thread].size() > 0 && !m.op_is_store[waiting[thread][0]] && !m.st_slot[thread] && !m.wb_slot[thread]) begin
          read_now(waiting[thread][0]);
          m.put_on_port(thread, bit'(thread), m.op_index[waiting[thread].pop_front()]);
        end
        if (waiting[thread].size() > 0 && m.op_is_store[waiting[thread][0]] && !m.st_slot[thread]) begin
          check_store_now(waiting[thread].pop_front(), thread);
        end
      end
      step();
    end
    start = m.edge_count;
    while ((m.occupancy(0) > 0 || m.occupancy(1) > 0) && m.edge_count - start < 4 * ENTRIES) step();
    if (waiting[0].size() > 0 || waiting[1].size() > 0 || m.occupancy(0) > 0 || m.occupancy(1) > 0) begin
      m.bench_error($sformatf("%s: the operations fetched again never all retired", name));
    end
    m.coalesce_writes = 1'b1;
    settle();
    m.coalesce_writes = 1'b0;
  endtask

  task automatic late_writeback_sweep();
    for (int split_loads = 0; split_loads < 2; split_loads++) begin
      for (int others_first = 0; others_first < 2; others_first++) late_writeback_round(bit'(split_loads), bit'(others_first));
    end
  endtask

  task automatic run_ordering();
    directed_mode();
    m.pool_lines = LINES;
    for (int variant = 0; variant < 3; variant++) message_passing(variant);
    snooped_becomes_oldest();
    line_crossing();
    page_crossing();
    eviction_marks();
    pair_second_marked();
    pair_both_marked(1'b0);
    pair_both_marked(1'b1);
    early_snoop(1'b0);
    early_snoop(1'b1);
    own_store_before_writeback();
    snoop_during_reread();
    wide_sweep();
    split_sweep();
    late_writeback_sweep();
    settle();
  endtask

  // R2: a snoop or sibling store accepted some edges before a one- or two-load retirement
  task automatic retire_sweep_case(int kind, int pair, int ahead);
    int load_a;
    int load_b;
    int store;
    int baseline;
    int target;
    int clears;
    bit must;
    baseline = m.clear_total[0][1];
    if (kind == 1) begin
      new_store(1, 6, 6'd0, 2'd3, {m.random_word(), m.random_word()}, store);
      check_store_now(store, 0);
      wait_checked(store);
    end
    new_load(0, 8, 6'd0, 2'd3, load_a);
    new_load(0, 6, 6'd0, 2'd3, load_b);
    m.rob_hold[0] = 1'b1;
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_a);
    wait_executed(load_b);
    step(6);
    target = m.edge_count + 8;
    while (m.edge_count < target - ahead - 1) step();
    if (kind == 0) begin
      m.start_remote(0, 6);
      m.sn_slot_offset = 0;
      m.sn_slot_length = 8;
    end else begin
      m.start_local_write(1'b1);
    end
    step();
    if (m.sn_slot) m.bench_error($sformatf("R2: snoop not accepted at R-%0d", ahead));
    while (m.edge_count < target - 1) step();
    m.rt_slot[0] = 1'b1;
    m.rt_slot_two[0] = pair == 2;
    m.rt_slot_edge[0] = target;
    m.rob_hold[0] = 1'b0;
    m.response_corrupt_percent = 100;
    settle();
    m.response_corrupt_percent = 0;
    clears = m.clear_total[0][1] - baseline;
    must = (pair == 2) ? ahead >= 4 : ahead >= 3;
    if ((must && clears != 1) || clears > 1) begin
      m.bench_error($sformatf("R2 %s at R-%0d against a %0d-load retirement: %0d clears", choose(kind, "sibling store", "snoop"),
                            ahead, pair, clears));
    end
  endtask

  // R3: a store hits a younger load and the ROB retires at the earliest edge while cl ready is low
  task automatic store_hit_earliest(int hold);
    int load_a;
    int load_l;
    int store;
    int baseline;
    int check_edge;
    baseline = m.clear_total[0][0];
    new_load(0, 8, 6'd0, 2'd3, load_a);
    new_store(0, 6, 6'd0, 2'd3, {m.random_word(), m.random_word()}, store);
    new_load(0, 6, 6'd4, 2'd2, load_l);
    writeback_now(load_a, 0);
    writeback_now(load_l, 1);
    wait_executed(load_l);
    step(5);
    check_store_now(store, 0);
    wait_checked(store);
    check_edge = m.op_check_edge[store][0];
    while (m.edge_count < check_edge + 3) step();
    m.cl_ready_level[0] = 1'b0;
    step(hold);
    m.cl_ready_level[0] = 1'b1;
    settle();
    expect_clears(1'b0, 0, baseline, 1, $sformatf("R3 store hit with cl ready low for %0d cycles", hold));
    if (m.last_clear_edge[0] - check_edge > hold + 5) begin
      m.bench_error($sformatf("R3: clear taken %0d edges after the store with cl ready low for %0d", m.last_clear_edge[0] -
                            check_edge, hold));
    end
  endtask

  // After a clear transfers, a flush from a younger load comes first, then a store hits a load between
  // the two: no second clear may name it before the flush that frees the first
  task automatic clear_then_younger_flush();
    int loads [4];
    int store_a;
    int store_b;
    int start;
    int clear_edge;
    int baseline;
    baseline = m.clear_total[0][0];
    m.rob_hold[0] = 1'b1;
    new_load(0, 8, 6'd0, 2'd3, loads[0]);
    new_store(0, 6, 6'd0, 2'd3, 64'h11, store_a);
    new_load(0, 6, 6'd0, 2'd3, loads[1]);
    new_store(0, 10, 6'd0, 2'd3, 64'h22, store_b);
    new_load(0, 10, 6'd0, 2'd3, loads[2]);
    new_load(0, 12, 6'd0, 2'd3, loads[3]);
    for (int k = 0; k < 4; k++) writeback_now(loads[k], k % 3);
    for (int k = 0; k < 4; k++) wait_executed(loads[k]);
    step(2);
    check_store_now(store_a, 0);
    wait_checked(store_a);
    start = m.edge_count;
    while (m.clear_total[0][0] == baseline && m.edge_count - start < 20) step();
    clear_edge = m.edge_count;

    // Take the flush from the youngest load first
    m.fl_slot[0] = 1'b1;
    m.fl_slot_pos[0] = m.ld_tag[0][m.op_index[loads[3]]][7:0];
    m.fl_slot_seq[0] = m.op_seq[loads[3]];
    m.fl_slot_edge[0] = m.edge_count;
    while (m.fl_slot[0]) step();
    m.rename_hold[0] = 1'b1;
    check_store_now(store_b, 1);
    wait_checked(store_b);
    step(10);
    if (m.clear_total[0][0] != baseline + 1) m.bench_error("a clear followed the first before its flush");

    // Now the flush from the first clear's load
    m.fl_slot[0] = 1'b1;
    m.fl_slot_pos[0] = m.ld_tag[0][m.op_index[loads[1]]][7:0];
    m.fl_slot_seq[0] = m.op_seq[loads[1]];
    m.fl_slot_edge[0] = m.edge_count;
    while (m.fl_slot[0]) step();
    m.rename_hold[0] = 1'b0;
    m.rob_hold[0] = 1'b0;
    settle();
    m.progress($sformatf("clear at edge %0d, younger flush first, then a store hit between: no second clear", clear_edge));
  endtask

  task automatic run_retire();
    directed_mode();
    m.pool_lines = LINES;
    for (int kind = 0; kind < 2; kind++) begin
      for (int pair = 1; pair <= 2; pair++) begin
        for (int ahead = 1; ahead <= 6; ahead++) retire_sweep_case(kind, pair, ahead);
        m.progress($sformatf("R2 sweep R-6..R-1, %s, %0d-load retirement done", choose(kind, "sibling store", "snoop"), pair));
      end
    end
    for (int hold = 1; hold <= 6; hold++) store_hit_earliest(hold);
    clear_then_younger_flush();
    settle();
  endtask

  // R6: a late writeback of a flushed load, after or before the new load at its position
  task automatic stale_writeback(bit stale_first);
    int loads [16];
    int fresh [6];
    int store;
    int index;
    int baseline;
    int port;
    logic [9:0] old_tag;
    logic [63:0] old_data;
    baseline = m.clear_total[0][0];
    for (int k = 0; k < 16; k++) new_load(0, k == 15 ? 18 : 22, 6'(8 * (k % 8)), 2'd3, loads[k]);
    read_now(loads[15]);
    index = m.op_index[loads[15]];
    old_tag = m.ld_tag[0][index];
    old_data = m.ld_snapshot[0][index];
    for (int k = 0; k < 10; k++) writeback_now(loads[k], k % 3);
    step(4);
    m.fl_slot[0] = 1'b1;
    m.fl_slot_pos[0] = m.slot_pos(0, m.op_index[loads[10]]);
    m.fl_slot_seq[0] = m.op_seq[loads[10]];
    m.fl_slot_edge[0] = m.edge_count;
    m.rob_hold[0] = 1'b1;
    m.rename_hold[0] = 1'b1;
    while (m.al_slot[0]) step();
    while (m.fl_slot[0]) step();
    while (m.program_queue[0].size() > 0) m.op_state[m.program_queue[0].pop_front()] = 9;
    m.rename_hold[0] = 1'b0;
    new_store(0, 18, 6'd0, 2'd3, 64'h7777, store);
    for (int k = 0; k < 6; k++) new_load(0, 20, 6'(8 * k), 2'd3, fresh[k]);
    if (m.op_index[fresh[5]] != index) m.bench_error("R6: the new load did not land on the flushed position");
    m.op_force_snooped[fresh[5]] = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == (stale_first ? 0 : 1)) begin
        port = 1;
        m.wb_slot[port] = 1'b1;
        m.wb_slot_frozen[port] = 1'b1;
        m.wb_slot_thread[port] = 0;
        m.wb_slot_index[port] = index;
        m.wb_slot_serial[port] = -1;
        m.wb_thread[port] = 1'b0;
        m.wb_tag[port] = old_tag;
        m.wb_line[port] = m.op_line[loads[15]];
        m.wb_data[port] = old_data;
        m.wb_ecc[port] = ecc_encode(old_data);
        m.wb_offset[port] = m.op_offset[loads[15]];
        m.wb_size[port] = m.op_size[loads[15]];
        m.wb_rob[port] = 9'h1ff;
        m.wb_snooped[port] = 1'b0;
        while (m.wb_slot[port]) step();
        step(2);
        check_store_now(store, 0);
        wait_checked(store);
      end else begin
        writeback_now(fresh[5], 0);
        wait_executed(fresh[5]);
      end
    end
    m.op_force_snooped[fresh[5]] = 1'b0;
    for (int k = 0; k < 5; k++) writeback_now(fresh[k], 2);
    m.rob_hold[0] = 1'b0;
    settle();
    expect_clears(1'b0, 0, baseline, 0, $sformatf("R6 stale writeback %s the new load's own", choose(stale_first, "before", "after")));
  endtask

  // A response with a tag of the L1's choosing, sent ahead of every other
  task automatic inject_response(bit thread, logic [9:0] tag);
    m.response_due.push_front(m.edge_count);
    m.response_thread.push_front(thread);
    m.response_tag.push_front(tag);
    m.response_data.push_front({m.random_word(), m.random_word()});
    m.response_data_edge.push_front(m.edge_count);
    m.response_serial.push_front(lq_env::UNASKED);
  endtask

  // R6: a late re-read response with the old tag while the new load's own re-read is in flight
  task automatic stale_response();
    int load_m;
    int index;
    int requests;
    int baseline_mismatch;
    int baseline_ecc;
    int start;
    logic [9:0] old_tag;
    baseline_mismatch = m.clear_total[0][1];
    baseline_ecc = m.clear_total[0][2];
    new_load(0, 12, 6'd0, 2'd3, load_m);
    m.op_error_bits[load_m] = 2;
    m.op_force_snooped[load_m] = 1'b1;
    index = m.op_index[load_m];
    old_tag = m.ld_tag[0][index];
    writeback_now(load_m, 0);
    wait_executed(load_m);
    m.op_error_bits[load_m] = 0;
    start = m.edge_count;
    while (m.clear_total[0][2] == baseline_ecc && m.edge_count - start < 200) step();
    while (m.op_index[load_m] < 0 && m.edge_count - start < 300) step();
    if (m.op_index[load_m] != index) m.bench_error("R6: the flushed load did not return to its position");
    m.response_latency_min = 14;
    m.response_latency_max = 14;
    requests = m.count_rrq;
    writeback_now(load_m, 0);
    while (m.count_rrq == requests && m.edge_count - start < 400) step();
    m.op_force_snooped[load_m] = 1'b0;
    inject_response(1'b0, old_tag);
    settle();
    expect_clears(1'b0, 2, baseline_ecc, 1, "R6 uncorrectable clear before the stale response");
    expect_clears(1'b0, 1, baseline_mismatch, 0, "R6 stale re-read response with the old generation");
  endtask

  // Four flushes bring thread 0's generation round, so the replay of a flushed load returns to its entry with its
  // tag. The L1 takes the flushed load's withdrawn re-read request at F+1 and answers it ten cycles later, which must
  // not confirm the replay, while the replay's own request waits untaken. With the L1 ready from F+7 the answer comes
  // fifteen cycles after the take instead, later than the replay's request would be taken if it were offered.
  task automatic stale_answer(bit own_taken);
    int load;
    int index;
    int start;
    int flush_edge;
    int requests;
    int own_edge;
    int answer_edge;
    logic [9:0] old_tag;
    new_load(0, 18, 6'd0, 2'd3, load);
    index = m.op_index[load];
    old_tag = m.ld_tag[0][index];
    m.op_force_snooped[load] = 1'b1;
    m.rob_hold[0] = 1'b1;
    writeback_now(load, 0);
    wait_executed(load);
    m.op_force_snooped[load] = 1'b0;

    // Flush three times at the tail, freeing nothing
    for (int k = 0; k < 3; k++) begin
      m.fl_slot[0] = 1'b1;
      m.fl_slot_pos[0] = m.tail_pos[0];
      m.fl_slot_seq[0] = m.next_seq[0];
      m.fl_slot_edge[0] = m.edge_count;
      while (m.fl_slot[0]) step();
    end

    // Ask to retire the load while the L1 is not ready
    m.rrq_ready_level = 1'b0;
    m.rt_slot[0] = 1'b1;
    m.rt_slot_two[0] = 1'b0;
    m.rt_slot_edge[0] = m.edge_count + 1;
    start = m.edge_count;
    while (!(rrq_valid === 1'b1 && rrq_thread === 1'b0 && rrq_tag === old_tag) && m.edge_count - start < 20) step();
    if (rrq_valid !== 1'b1) m.bench_error("stale answer case: no re-read request appeared");
    step(2);

    // Flush from the load, with its replay allocated at the same edge
    m.fl_slot[0] = 1'b1;
    m.fl_slot_pos[0] = old_tag[7:0];
    m.fl_slot_seq[0] = m.op_seq[load];
    m.fl_slot_edge[0] = m.edge_count;
    m.al_slot[0] = 1'b1;
    m.al_slot_two[0] = 1'b0;
    step();
    flush_edge = m.edge_count;
    if (m.op_index[load] != index || m.ld_tag[0][index] != old_tag) begin
      m.bench_error($sformatf("stale answer case: the replay took tag %03h, not the flushed load's %03h",
                              m.ld_tag[0][index], old_tag));
    end

    // Take the withdrawn request at F+1 and answer it later
    m.response_latency_min = own_taken ? 14 : 9;
    m.response_latency_max = m.response_latency_min;
    m.rrq_ready_level = 1'b1;
    requests = m.count_rrq;
    step();
    m.rrq_ready_level = 1'b0;
    if (m.count_rrq != requests + 1) m.bench_error("stale answer case: the L1 did not take the withdrawn request at F+1");

    // Write the replay back marked, and ask to retire it at F+7
    m.op_force_snooped[load] = 1'b1;
    writeback_now(load, 0);
    wait_executed(load);
    m.op_force_snooped[load] = 1'b0;
    while (m.edge_count < flush_edge + 6) step();
    m.rt_slot[0] = 1'b1;
    m.rt_slot_two[0] = 1'b0;
    m.rt_slot_edge[0] = m.edge_count + 1;
    m.rrq_ready_level = own_taken;

    // Watch the stale answer and the replay's own request, with the L1 ready from F+40 at the latest
    requests = m.count_rrq;
    own_edge = -1;
    answer_edge = -1;
    while (m.op_state[load] != 9 && m.edge_count - flush_edge < 200) begin
      if (m.edge_count >= flush_edge + 40) m.rrq_ready_level = 1'b1;
      step();
      if (answer_edge < 0 && m.stale_answers(1'b0) == 0) answer_edge = m.edge_count;
      if (own_edge < 0 && m.count_rrq != requests) own_edge = m.edge_count;
    end
    if (m.op_state[load] != 9) m.bench_error("stale answer case: the replay never retired");
    else if (own_edge < 0) m.bench_error("stale answer case: the replay retired before the L1 took its own request");
    m.rob_hold[0] = 1'b0;
    settle();
    if (own_edge < 0) return;
    m.progress($sformatf("stale answer, L1 %s: withdrawn request taken at F+1 (F = edge %0d), its answer taken at F+%0d, the replay's own request taken at F+%0d and the replay retired",
                         choose(own_taken, "ready from F+7", "ready from F+40"), flush_edge, answer_edge - flush_edge,
                         own_edge - flush_edge));
  endtask

  // A flush frees a load whose re-read request waits in the rrq register; its late response is dropped.
  // With both loads marked, the head's request waits and the flush frees the second before its turn.
  // With the flush from the head, the waiting request belongs to a younger load than the flush names.
  task automatic cancel_waiting_reread(bit thread, bit both_marked, bit from_head, bit at_wrap);
    int load_a;
    int load_b;
    int filler;
    int start;
    logic [9:0] old_tag;
    logic [9:0] head_tag;
    if (at_wrap) begin
      while (int'(m.tail_pos[thread][6:0]) != ENTRIES - 1) begin
        new_load(thread, 12, 6'd0, 2'd3, filler);
        writeback_now(filler, 0);
      end
      settle();
    end
    new_load(thread, 18, 6'd0, 2'd3, load_a);
    new_load(thread, 20, 6'd8, 2'd3, load_b);
    m.op_force_snooped[load_a] = both_marked;
    m.op_force_snooped[load_b] = 1'b1;
    m.op_error_bits[load_a] = 1;
    m.op_error_bits[load_b] = 3;
    m.rob_hold[thread] = 1'b1;
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_a);
    wait_executed(load_b);
    m.op_force_snooped[load_a] = 1'b0;
    m.op_force_snooped[load_b] = 1'b0;
    m.op_error_bits[load_a] = 0;
    m.op_error_bits[load_b] = 0;
    step(6);
    old_tag = m.ld_tag[thread][m.op_index[load_b]];
    head_tag = m.ld_tag[thread][m.op_index[load_a]];
    m.rrq_ready_level = 1'b0;
    m.rob_hold[thread] = 1'b0;
    start = m.edge_count;
    while (rrq_valid !== 1'b1 && m.edge_count - start < 20) step();
    if (rrq_valid !== 1'b1) m.bench_error("cancel case: no re-read request appeared");
    m.rob_hold[thread] = 1'b1;
    m.fl_slot[thread] = 1'b1;
    m.fl_slot_pos[thread] = from_head ? head_tag[7:0] : old_tag[7:0];
    m.fl_slot_seq[thread] = m.op_seq[from_head ? load_a : load_b];
    m.fl_slot_edge[thread] = m.edge_count;
    while (m.fl_slot[thread]) step();
    step(3);
    if ((from_head || !both_marked) && rrq_valid !== 1'b0) begin
      m.bench_error("cancel case: the re-read request stayed valid after the flush freed its load");
    end
    m.rrq_ready_level = 1'b1;
    inject_response(thread, old_tag);
    step(4);
    m.rob_hold[thread] = 1'b0;
    settle();
    register_check(8);
    m.progress($sformatf("thread %0d: flush from the %s freed a waiting re-read of a %s load%s", thread,
                         choose(from_head, "head", "load itself"), choose(both_marked, "second marked", "marked"),
                         choose(at_wrap, " across the last index", "")));
  endtask

  // A single-bit error in a marked head whose re-read a flush cancels. A flush at R+1 stops the re-read
  // before its read and nothing is counted. A flush at R+2 comes after the read, which counts, although
  // no request reaches the rrq register; at R+3 the request is loaded and then withdrawn.
  task automatic cancelled_corrected(bit thread, int flush_delay);
    int load;
    int index;
    int requests;
    new_load(thread, 18, 6'd0, 2'd3, load);
    index = m.op_index[load];
    m.op_error_bits[load] = 1;
    m.op_force_snooped[load] = 1'b1;
    m.rob_hold[thread] = 1'b1;
    writeback_now(load, 0);
    wait_executed(load);
    step(8);
    requests = m.count_rrq_loaded;
    m.rt_slot[thread] = 1'b1;
    m.rt_slot_two[thread] = 1'b0;
    m.rt_slot_edge[thread] = m.edge_count + 1;
    step(flush_delay);
    m.fl_slot[thread] = 1'b1;
    m.fl_slot_pos[thread] = m.ld_tag[thread][index][7:0];
    m.fl_slot_seq[thread] = m.op_seq[load];
    m.fl_slot_edge[thread] = m.edge_count;
    m.settle_flushed_reread(thread, index, flush_delay == 2);
    while (m.fl_slot[thread]) step();
    m.op_error_bits[load] = 0;
    m.op_force_snooped[load] = 1'b0;
    step(4);
    if ((m.count_rrq_loaded != requests) != (flush_delay >= 3)) begin
      m.bench_error($sformatf("re-read cancelled at R+%0d: %0d requests reached the rrq register", flush_delay,
                              m.count_rrq_loaded - requests));
    end
    m.rob_hold[thread] = 1'b0;
    settle();
    register_check(8);
    m.progress($sformatf("thread %0d: flush at R+%0d of a re-read with a corrected error, count %s", thread, flush_delay,
                         choose(flush_delay >= 2, "raised", "unchanged")));
  endtask

  // Flushes against every other request, with the queue near full
  task automatic flush_irritator();
    m.auto_program = 1'b1;
    m.auto_pipe = 1'b1;
    m.auto_store = 1'b1;
    m.auto_rob = 1'b1;
    m.auto_write = 1'b1;
    m.auto_remote = 1'b1;
    m.auto_flush = 1'b1;
    m.auto_cl_ready = 1'b1;
    m.auto_rrq_ready = 1'b1;
    m.allocate_percent = 95;
    m.retire_percent = 25;
    m.two_percent = 50;
    m.flush_percent = 6;
    m.cl_hold_percent = 10;
    m.rrq_stall_percent = 30;
    m.remote_percent = 10;
    m.pick_percent = 30;
    m.pool_lines = 8;
    m.response_latency_min = 2;
    m.response_latency_max = 8;
    for (int k = 0; k < 10; k++) m.flush_with[k] = 0;
    run_traffic(5000);
    drain(3000);
    for (int k = 0; k < 10; k++) begin
      m.progress($sformatf("flushes at the same edge as %s: %0d", m.flush_with_name[k], m.flush_with[k]));
      if (m.flush_with[k] == 0) m.bench_error($sformatf("the irritator never met a flush with %s", m.flush_with_name[k]));
    end
    m.progress($sformatf("flushes with the queue within two entries of full: %0d", m.flush_at_full));
    if (m.flush_at_full == 0) m.bench_error("the irritator never flushed a full queue");
  endtask

  // Empty the thread with its tail at a chosen index
  task automatic move_tail(bit thread, int index);
    int filler;
    while (int'(m.tail_pos[thread][6:0]) != index) begin
      new_load(thread, 12, 6'd0, 2'd3, filler);
      writeback_now(filler, 0);
    end
    settle();
  endtask

  // Retirement after a flush that frees the second of two settled loads, with a load allocated into its entry at the
  // flush edge and a request for both at the next edge. With 'transfer' an older load retires at the flush edge, so
  // ready comes from the request assumed after a transfer.
  task automatic flush_under_ready(bit thread, bit transfer, bit at_wrap);
    int first;
    int load_a;
    int load_b;
    int index;
    int flush_edge;
    int wb_edge;
    string what;
    what = $sformatf("thread %0d: flush of the second load%s%s", thread, choose(transfer, " at a retirement", ""),
                     choose(at_wrap, " across the last index", ""));
    if (at_wrap) move_tail(thread, ENTRIES - (transfer ? 2 : 1));
    m.rob_hold[thread] = 1'b1;
    if (transfer) new_load(thread, 14, 6'd0, 2'd3, first);
    new_load(thread, 18, 6'd0, 2'd3, load_a);
    new_load(thread, 20, 6'd8, 2'd3, load_b);
    if (transfer) writeback_now(first, 2);
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    if (transfer) wait_executed(first);
    wait_executed(load_a);
    wait_executed(load_b);
    step(8);

    // Flush from the second load and allocate one load at the same edge
    index = m.op_index[load_b];
    if (transfer) begin
      m.rt_slot[thread] = 1'b1;
      m.rt_slot_two[thread] = 1'b0;
      m.rt_slot_edge[thread] = m.edge_count + 1;
    end
    m.fl_slot[thread] = 1'b1;
    m.fl_slot_pos[thread] = m.slot_pos(thread, index);
    m.fl_slot_seq[thread] = m.op_seq[load_b];
    m.fl_slot_edge[thread] = m.edge_count;
    m.al_slot[thread] = 1'b1;
    m.al_slot_two[thread] = 1'b0;
    step();
    flush_edge = m.edge_count;
    if (m.last_flush_edge[thread] != flush_edge || m.op_index[load_b] != index) begin
      m.bench_error($sformatf("%s: flush and allocation not taken together at edge %0d", what, flush_edge));
    end
    if (transfer && m.op_state[first] != 9) m.bench_error($sformatf("%s: the oldest load did not retire at the flush", what));

    // Ask for both at the next edge, and write the new load back later
    m.rt_slot[thread] = 1'b1;
    m.rt_slot_two[thread] = 1'b1;
    m.rt_slot_edge[thread] = m.edge_count + 1;
    step(6);
    if (m.op_state[load_a] == 9) m.bench_error($sformatf("%s: retired before the new load was written back", what));
    writeback_now(load_b, 0);
    wait_executed(load_b);
    wb_edge = m.ld_wb_edge[thread][index];
    wait_retired(load_b, 40);
    if (m.op_state[load_a] != 9) m.bench_error($sformatf("%s: the pair did not retire together", what));
    m.progress($sformatf("%s: flush at edge %0d, new load written back at %0d, pair retired at %0d", what, flush_edge,
                         wb_edge, m.last_retire_edge[thread]));
    m.rob_hold[thread] = 1'b0;
    settle();
  endtask

  // A request for two held with ready low across a flush, three edges after both loads were written back, that frees
  // the second. The replay is allocated into the freed entry, and the held request retires the first load and the
  // replay together once the replay has settled.
  task automatic flush_under_held_request(bit thread, bit at_wrap);
    int load_a;
    int load_b;
    int index;
    int wb_edge;
    int replay_edge;
    string what;
    what = $sformatf("thread %0d: flush under a held request%s", thread, choose(at_wrap, " across the last index", ""));
    if (at_wrap) move_tail(thread, ENTRIES - 1);
    m.rob_hold[thread] = 1'b1;
    new_load(thread, 18, 6'd0, 2'd3, load_a);
    new_load(thread, 20, 6'd8, 2'd3, load_b);
    index = m.op_index[load_b];
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_a);
    wait_executed(load_b);
    wb_edge = m.ld_wb_edge[thread][index];
    if (m.ld_wb_edge[thread][m.op_index[load_a]] != wb_edge || m.edge_count != wb_edge) begin
      m.bench_error($sformatf("%s: the two writebacks were not taken at one edge", what));
    end

    // Hold the request from W+1 and flush from the second load at W+3
    m.rt_keep_on_flush[thread] = 1'b1;
    m.rt_slot[thread] = 1'b1;
    m.rt_slot_two[thread] = 1'b1;
    m.rt_slot_edge[thread] = m.edge_count + 1;
    step(2);
    m.fl_slot[thread] = 1'b1;
    m.fl_slot_pos[thread] = m.slot_pos(thread, index);
    m.fl_slot_seq[thread] = m.op_seq[load_b];
    m.fl_slot_edge[thread] = m.edge_count;
    step();
    if (m.last_flush_edge[thread] != wb_edge + 3) m.bench_error($sformatf("%s: flush not taken at W+3", what));

    // Rename allocates the replay, which is written back a few edges later
    while (m.op_index[load_b] < 0 && m.edge_count - wb_edge < 20) step();
    if (m.op_index[load_b] != index) m.bench_error($sformatf("%s: the replay did not land in the freed entry", what));
    step(6);
    if (m.op_state[load_a] == 9) m.bench_error($sformatf("%s: retired before the replay was written back", what));
    writeback_now(load_b, 0);
    wait_executed(load_b);
    replay_edge = m.ld_wb_edge[thread][index];
    wait_retired(load_b, 40);
    if (m.op_state[load_a] != 9) m.bench_error($sformatf("%s: the pair did not retire together", what));
    m.progress($sformatf("%s: written back at %0d, flush at %0d, replay written back at %0d, pair retired at %0d", what,
                         wb_edge, m.last_flush_edge[thread], replay_edge, m.last_retire_edge[thread]));
    m.rt_keep_on_flush[thread] = 1'b0;
    m.rob_hold[thread] = 1'b0;
    settle();
  endtask

  task automatic run_flush();
    directed_mode();
    m.pool_lines = LINES;
    stale_answer(1'b0);
    stale_answer(1'b1);
    stale_writeback(1'b0);
    stale_writeback(1'b1);
    stale_response();
    for (int thread = 0; thread < 2; thread++) begin
      cancelled_corrected(bit'(thread), 1);
      cancelled_corrected(bit'(thread), 2);
      cancelled_corrected(bit'(thread), 3);
    end
    for (int thread = 0; thread < 2; thread++) begin
      cancel_waiting_reread(bit'(thread), 1'b0, 1'b0, 1'b0);
      cancel_waiting_reread(bit'(thread), 1'b1, 1'b0, 1'b0);
      cancel_waiting_reread(bit'(thread), 1'b0, 1'b1, 1'b0);
      cancel_waiting_reread(bit'(thread), 1'b0, 1'b1, 1'b1);
    end
    for (int at_wrap = 0; at_wrap < 2; at_wrap++) begin
      flush_under_ready(1'b0, 1'b0, bit'(at_wrap));
      flush_under_ready(1'b0, 1'b1, bit'(at_wrap));
      flush_under_held_request(1'b0, bit'(at_wrap));
    end
    flush_irritator();
    check_counters();
  endtask

  // Fill both threads to the last entry, then empty them
  task automatic fill_and_empty();
    directed_mode();
    m.auto_program = 1'b1;
    m.auto_pipe = 1'b1;
    m.store_percent = 0;
    m.pick_percent = 100;
    m.miss_percent = 0;
    m.rob_hold[0] = 1'b1;
    m.rob_hold[1] = 1'b1;
    for (int k = 0; k < 500 && !(m.occupancy(0) == ENTRIES && m.occupancy(1) == ENTRIES); k++) step();
    step(10);
    if (m.occupancy(0) != ENTRIES || m.occupancy(1) != ENTRIES) m.bench_error("the queue never filled");
    register_check(1);
    m.progress($sformatf("both threads full at %0d entries, credits %0d and %0d", ENTRIES, m.credits[0], m.credits[1]));
    drain(2000);
    register_check(1);
    m.progress("both threads empty again");
  endtask

  // R4: more than two laps a thread with a marked load in every bank on the second lap
  task automatic wrap_laps(bit override);
    int baseline [2];
    int requests;
    register_write(0, override ? 32'hf : 32'h7);
    for (int thread = 0; thread < 2; thread++) begin
      m.allocation_count[thread] = 0;
      baseline[thread] = m.clear_total[thread][1];
    end
    requests = m.count_rrq;
    m.mark_second_lap = 1'b1;
    m.auto_program = 1'b1;
    m.auto_pipe = 1'b1;
    m.auto_store = 1'b1;
    m.auto_rob = 1'b1;
    m.auto_remote = 1'b0;
    m.auto_flush = 1'b0;
    m.store_percent = 0;
    m.pick_percent = 50;
    m.miss_percent = 10;
    m.retire_percent = 60;
    m.two_percent = 50;
    for (int k = 0; k < 20000 && (m.allocation_count[0] < 4 * ENTRIES || m.allocation_count[1] < 4 * ENTRIES); k++) step();
    m.mark_second_lap = 1'b0;
    drain(3000);
    directed_mode();
    if (m.count_rrq - requests < 2 * 2 * BANKS) begin
      m.bench_error($sformatf("R4: %0d re-reads on the second lap, expected at least %0d", m.count_rrq - requests, 4 * BANKS));
    end
    for (int thread = 0; thread < 2; thread++) begin
      expect_clears(bit'(thread), 1, baseline[thread], 0,
                    $sformatf("R4 %0d loads past two laps, override %0d", m.allocation_count[thread], override));
    end
    register_write(0, 32'h7);
  endtask

  // R9 and case 2: three ports on one bank, then port 2 again at the next edge, then a sustained conflict
  task automatic crossbar_conflicts();
    int loads [$];
    int bank_zero [$];
    int next;
    int baseline;
    int op;
    directed_mode();
    m.wb_longest_wait = 0;
    m.wb_longest_free_wait = 0;
    baseline = m.clear_total[0][1];
    for (int k = 0; k < 40; k++) begin
      new_load(0, 12 + (k % 4), 6'(8 * (k % 8)), 2'd3, op);
      m.op_force_snooped[op] = 1'b1;
      loads.push_back(op);
      if (m.op_index[op] % BANKS == 0) bank_zero.push_back(op);
    end
    m.rob_hold[0] = 1'b1;
    writeback_now(bank_zero[0], 0);
    writeback_now(bank_zero[1], 1);
    writeback_now(bank_zero[2], 2);
    step();
    writeback_now(bank_zero[3], 2);
    step();
    next = 4;
    for (int cycle = 0; cycle < 30 && next < bank_zero.size(); cycle++) begin
      for (int port = 0; port < 3; port++) begin
        if (!m.wb_slot[port] && next < bank_zero.size()) writeback_now(bank_zero[next++], port);
      end
      step();
    end
    foreach (loads[k]) begin
      if (m.ld_phase[0][m.op_index[loads[k]]] == 0) writeback_now(loads[k], k % 3);
      while (m.wb_slot[k % 3]) step();
    end
    step(6);
    foreach (loads[k]) m.op_force_snooped[loads[k]] = 1'b0;
    m.rob_hold[0] = 1'b0;
    settle();
    expect_clears(1'b0, 1, baseline, 0, "R9 and case 2: every word re-read after bank conflicts");
    m.progress($sformatf("longest wait of a word for its bank: %0d cycles, %0d for a word that found its port free",
                         m.wb_longest_wait, m.wb_longest_free_wait));
    if (m.wb_longest_free_wait > FREE_PORT_WAIT) begin
      m.bench_error($sformatf("R9: a word that found its port free waited %0d cycles for its bank", m.wb_longest_free_wait));
    end
  endtask

  // The head's re-read starts while its word still waits in the crossbar behind two other ports
  task automatic reread_buffered_word(bit thread, int bank);
    int loads [$];
    int op;
    int head_load;
    int baseline;
    while (int'(m.tail_pos[thread][6:0]) % BANKS != bank) begin
      new_load(thread, 12, 6'd0, 2'd3, op);
      writeback_now(op, 0);
    end
    settle();
    baseline = m.clear_total[thread][1];
    for (int k = 0; k < 2 * BANKS + 1; k++) begin
      new_load(thread, 12, 6'(8 * k), 2'd3, op);
      loads.push_back(op);
    end
    head_load = loads[0];
    m.op_force_snooped[head_load] = 1'b1;
    writeback_now(loads[BANKS], 0);
    writeback_now(loads[2 * BANKS], 1);
    writeback_now(head_load, 2);
    wait_executed(head_load);
    m.op_force_snooped[head_load] = 1'b0;
    settle();
    expect_clears(thread, 1, baseline, 0, $sformatf("thread %0d bank %0d: re-read of a head whose word waited in a port buffer",
                                                    thread, bank));
  endtask

  task automatic run_capacity();
    m.pool_lines = LINES;
    fill_and_empty();
    directed_mode();
    for (int thread = 0; thread < 2; thread++) begin
      for (int bank = 0; bank < BANKS; bank++) reread_buffered_word(bit'(thread), bank);
    end
    crossbar_conflicts();
    wrap_laps(1'b0);
    wrap_laps(1'b1);
    check_counters();
  endtask

  // Every register across the crossing
  task automatic registers_every_address();
    logic [31:0] patterns [3] = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h0000_0000};
    for (int pass = 0; pass < 3; pass++) begin
      for (int address = 0; address < 64; address++) begin
        register_write(address, patterns[pass] ^ 32'(address));
        register_check(address);
      end
    end
    register_write(0, 32'h7);
    for (int address = 0; address < 64; address++) register_check(address);
    m.progress("every register written and read back three times");
  endtask

  // Single and double ECC errors on marked loads, data and check bits
  task automatic ecc_case(bit thread, int kind);
    int load;
    int filler;
    new_load(thread, 8, 6'd0, 2'd3, filler);
    new_load(thread, 10, 6'd8, 2'd3, load);
    m.op_error_bits[load] = kind;
    m.op_force_snooped[load] = 1'b1;
    m.rob_hold[thread] = 1'b1;
    writeback_now(filler, 0);
    writeback_now(load, 1);
    wait_executed(load);
    m.op_error_bits[load] = 0;
    m.op_force_snooped[load] = 1'b0;
    m.rob_hold[thread] = 1'b0;
    settle();
  endtask

  // Both threads ask for the one re-read register while the L1 holds rrq ready low: at the same edge
  // (thread 0 goes first), then thread 1 three edges earlier (the older request goes first)
  task automatic both_threads_reread(int thread_one_ahead);
    int loads [2];
    int fillers [2];
    int expected_first;
    for (int thread = 0; thread < 2; thread++) begin
      new_load(bit'(thread), 8, 6'd0, 2'd3, fillers[thread]);
      new_load(bit'(thread), 10, 6'd8, 2'd3, loads[thread]);
      m.op_force_snooped[loads[thread]] = 1'b1;
      m.op_error_bits[loads[thread]] = 1;
      m.rob_hold[thread] = 1'b1;
    end
    for (int thread = 0; thread < 2; thread++) begin
      writeback_now(fillers[thread], 0);
      writeback_now(loads[thread], 1 + thread);
    end
    for (int thread = 0; thread < 2; thread++) wait_executed(loads[thread]);
    for (int thread = 0; thread < 2; thread++) begin
      m.op_force_snooped[loads[thread]] = 1'b0;
      m.op_error_bits[loads[thread]] = 0;
    end
    step(6);
    m.rrq_ready_level = 1'b0;
    m.rrq_thread_order.delete();
    m.rob_hold[1] = 1'b0;
    step(thread_one_ahead);
    m.rob_hold[0] = 1'b0;
    step(8);
    m.rrq_ready_level = 1'b1;
    settle();
    expected_first = thread_one_ahead > 0 ? 1 : 0;
    if (m.rrq_thread_order.size() < 2 || m.rrq_thread_order[0] != expected_first) begin
      m.bench_error($sformatf("re-read register order with thread 1 %0d edges ahead: thread %0d went first", thread_one_ahead,
                              m.rrq_thread_order.size() > 0 ? m.rrq_thread_order[0] : -1));
    end else begin
      m.progress($sformatf("re-read requests of both threads, thread 1 %0d edges ahead: thread %0d first, as expected",
                           thread_one_ahead, expected_first));
    end
    check_counters();
  endtask

  task automatic ecc_errors();
    int baseline [2];
    for (int thread = 0; thread < 2; thread++) baseline[thread] = m.clear_total[thread][2];
    for (int thread = 0; thread < 2; thread++) begin
      for (int kind = 1; kind <= 4; kind++) ecc_case(bit'(thread), kind);
    end
    for (int thread = 0; thread < 2; thread++) begin
      expect_clears(bit'(thread), 2, baseline[thread], 2, "uncorrectable errors in data and in check bits");
    end
    m.progress($sformatf("corrected errors expected: %0d", m.corrected_expected));
    check_counters();
  endtask

  // Each check enable of CTRL switched off in turn
  task automatic check_enables();
    int violations;
    int store;
    int load_a;
    int load_b;
    int baseline;
    int requests;
    register_write(0, 32'h6);
    baseline = m.clear_total[0][0];
    violations = m.tso_violations_seen;
    m.tso_expect_violation = 1'b1;
    new_store(0, 6, 6'd0, 2'd3, 64'h99, store);
    new_load(0, 6, 6'd0, 2'd3, load_b);
    writeback_now(load_b, 0);
    wait_executed(load_b);
    step(2);
    check_store_now(store, 0);
    wait_checked(store);
    settle();
    m.tso_expect_violation = 1'b0;
    expect_clears(1'b0, 0, baseline, 0, "store check disabled");
    if (m.tso_violations_seen == violations) m.bench_error("store check disabled, yet the stale load was not reported");

    register_write(0, 32'h5);
    requests = m.count_rrq;
    new_load(0, 8, 6'd0, 2'd3, load_a);
    new_load(0, 10, 6'd0, 2'd3, load_b);
    m.rob_hold[0] = 1'b1;
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_b);
    snoop_now(1, 10);
    step(4);
    m.rob_hold[0] = 1'b0;
    settle();
    if (m.count_rrq != requests) m.bench_error("snoop check disabled, yet a load was re-read");

    register_write(0, 32'h3);
    requests = m.count_rrq;
    baseline = m.clear_total[0][1];
    new_load(0, 8, 6'd0, 2'd3, load_a);
    new_load(0, 10, 6'd0, 2'd3, load_b);
    m.op_force_snooped[load_b] = 1'b1;
    m.rob_hold[0] = 1'b1;
    writeback_now(load_a, 0);
    writeback_now(load_b, 1);
    wait_executed(load_b);
    m.op_force_snooped[load_b] = 1'b0;
    m.rob_hold[0] = 1'b0;
    settle();
    if (m.count_rrq != requests) m.bench_error("re-read disabled, yet a re-read request was sent");
    expect_clears(1'b0, 1, baseline, 1, "re-read disabled, marked load clears without a re-read");
    register_write(0, 32'h7);
    check_counters();
  endtask

  task automatic run_ecc_registers();
    directed_mode();
    m.pool_lines = LINES;
    registers_every_address();
    ecc_errors();
    both_threads_reread(0);
    both_threads_reread(3);
    check_enables();
  endtask

  // Random traffic knobs common to the traffic runs
  task automatic traffic_mode();
    m.auto_program = 1'b1;
    m.auto_pipe = 1'b1;
    m.auto_store = 1'b1;
    m.auto_rob = 1'b1;
    m.auto_write = 1'b1;
    m.auto_remote = 1'b1;
    m.auto_flush = 1'b1;
    m.auto_cl_ready = 1'b1;
    m.auto_rrq_ready = 1'b1;
    m.rob_hold[0] = 1'b0;
    m.rob_hold[1] = 1'b0;
    m.allocate_percent = 60;
    m.retire_percent = 70;
    m.two_percent = 50;
    m.pick_percent = 40;
    m.store_percent = 30;
    m.store_check_percent = 40;
    m.remote_percent = 8;
    m.eviction_percent = 3;
    m.unseen_percent = 3;
    m.flush_percent = 1;
    m.cl_hold_percent = 5;
    m.rrq_stall_percent = 20;
    m.miss_percent = 20;
    m.split_percent = 4;
    m.error_percent = 2;
    m.response_latency_min = 2;
    m.response_latency_max = 8;
    m.response_corrupt_percent = 0;
    m.pool_lines = 16;
  endtask

  // R7: a reset of clk alone in mid-traffic, every valid held high, falling and rising mid-cycle
  int first_ready_edge = NEVER;
  int first_take_edge = NEVER;

  task automatic reset_clk_alone();
    int start;
    traffic_mode();
    run_traffic(600);
    m.hold_valids_in_reset = 1'b1;
    #(clk_period_ns * 0.33);
    rst_n = 1'b0;
    m.progress("rst_n asserted mid-cycle with every valid high");
    step(6);
    #(clk_period_ns * 0.45);
    rst_n = 1'b1;
    m.hold_valids_in_reset = 1'b0;
    first_ready_edge = NEVER;
    first_take_edge = NEVER;
    start = m.edge_count;
    while (first_take_edge == NEVER && m.edge_count - start < 20) begin
      step();
      if (first_ready_edge == NEVER && al_ready[0] === 1'b1) first_ready_edge = m.edge_count;
      if (first_take_edge == NEVER && m.count_al != 0 && al_valid[0] && al_ready[0]) first_take_edge = m.edge_count;
    end
    if (first_take_edge == NEVER || first_take_edge != first_ready_edge) begin
      m.bench_error($sformatf("R7: first allocation after reset at edge %0d, al ready first seen at %0d", first_take_edge,
                            first_ready_edge));
    end else begin
      m.progress($sformatf("first allocation accepted at the first edge with al ready, %0d edges after release",
                         first_take_edge - start));
    end
    run_traffic(600);
    drain(2000);
    check_counters();
  endtask

  // R7: a reset of rp_clk alone with a read in flight; the queue keeps running
  task automatic reset_rp_alone();
    logic [31:0] rdata;
    traffic_mode();
    run_traffic(200);
    rp_hold_req_in_reset = 1'b1;
    rp_cmd_write = 1'b0;
    rp_cmd_addr = 6'd0;
    rp_cmd_done = 1'b0;
    rp_cmd_pending = 1'b1;
    wait (rp_req === 1'b1);
    #3.3;
    rp_rst_n = 1'b0;
    m.progress("rp_rst_n asserted with a read of CTRL in flight");
    #27.1;
    rp_rst_n = 1'b1;
    while (!rp_cmd_done) step();
    rp_cmd_pending = 1'b0;
    rp_hold_req_in_reset = 1'b0;
    if (rp_cmd_rdata !== m.register_expected(0)) begin
      m.bench_error($sformatf("R7: CTRL read across an rp reset returned %08h", rp_cmd_rdata));
    end
    register_access(1'b0, 0, '0, rdata);
    if (rdata !== m.register_expected(0)) m.bench_error($sformatf("R7: first read after the rp reset returned %08h", rdata));
    run_traffic(300);
    drain(2000);
  endtask

  // R8: rst_n pulses of 5 ns and 40 ns swept across the clk-side acknowledge of a read
  task automatic reset_across_acknowledge();
    for (int offset = 0; offset < 16; offset++) begin
      for (int pulse = 0; pulse < 2; pulse++) begin
        register_write(0, 32'hf);
        rp_cmd_write = 1'b0;
        rp_cmd_addr = 6'd0;
        rp_cmd_done = 1'b0;
        rp_cmd_pending = 1'b1;
        wait (rp_req === 1'b1);
        #(1.0 + 0.5 * offset);
        off_clock_edges();
        rst_n = 1'b0;
        #(pulse ? 40.0 : 5.0);
        off_clock_edges();
        rst_n = 1'b1;
        while (!rp_cmd_done) step();
        rp_cmd_pending = 1'b0;
        if (rp_cmd_rdata !== 32'hf && rp_cmd_rdata !== 32'h7) begin
          m.bench_error($sformatf("R8: read of CTRL across a %0d ns reset returned %08h", pulse ? 40 : 5, rp_cmd_rdata));
        end
        step(4);
      end
    end
    m.progress("rst_n swept across the acknowledge, 32 pulses, rp_ack never high in reset");
    register_check(0);
  endtask

  // Both resets asserted in mid-traffic and released at the same instant
  task automatic reset_both_together();
    traffic_mode();
    run_traffic(300);

    // Set CTRL[3], so that the read after the reset tells the reset value from the old one
    register_write(0, 32'hf);
    #(clk_period_ns * 0.41);
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    m.progress("rst_n and rp_rst_n asserted together in mid-traffic");
    step(24);

    // Queue a read of CTRL for the first rp_clk edge out of reset
    rp_cmd_write = 1'b0;
    rp_cmd_addr = 6'd0;
    rp_cmd_done = 1'b0;
    rp_cmd_pending = 1'b1;
    #(clk_period_ns * 0.29);
    off_clock_edges();
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    while (!rp_cmd_done) step();
    rp_cmd_pending = 1'b0;
    if (rp_cmd_rdata !== m.register_expected(0)) begin
      m.bench_error($sformatf("R7: first read after both resets returned %08h", rp_cmd_rdata));
    end
    step(10);
    run_traffic(300);
    drain(2000);
    check_counters();
  endtask

  // Keep reset pins off the clock edges
  // A pin that moves at the same instant as an edge races the edge's processes, so the bench's reset checks could
  // see either side of it. R8's sweep is timed from rp_clk and meets a clk edge in some runs.
  realtime clk_rise_time = 0.0;
  realtime rp_rise_time = 0.0;
  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge rp_clk) rp_rise_time = $realtime;

  task automatic off_clock_edges();
    while ($realtime - clk_rise_time < 0.05 || clk_rise_time + clk_period_ns - $realtime < 0.05 ||
           $realtime - rp_rise_time < 0.05 || rp_rise_time + 10.0 - $realtime < 0.05) begin
      #0.1;
    end
  endtask

  // rp_ack moves only at rising edges of rp_clk, and when rp_rst_n is asserted
  always @(rp_ack) begin
    if ($realtime > 0.0 && rp_rst_n === 1'b1 && $realtime != rp_rise_time) begin
      m.bench_error($sformatf("rp_ack moved to %b between rp_clk edges, %0.2f ns after the edge at %0.2f ns", rp_ack,
                              $realtime - rp_rise_time, rp_rise_time));
    end
  end

  // rst_n asserted while rp_ack is high, at eight points of an rp_clk cycle, for a read and a write, first in the
  // cycle in which rp_req is still high and then in the one after the agent has dropped it
  task automatic reset_with_acknowledge_high();
    int cases = 0;
    for (int write = 0; write < 2; write++) begin
      for (int request_low = 0; request_low < 2; request_low++) begin
        for (int point = 0; point < 8; point++) begin
          string name;
          int wait_edges;
          realtime fall_time;

          // Start an access with CTRL at 0xf, and wait for rp_ack
          register_write(0, 32'hf);
          rp_cmd_write = bit'(write);
          rp_cmd_addr = 6'd0;
          rp_cmd_wdata = 32'hb;
          rp_cmd_done = 1'b0;
          rp_cmd_pending = 1'b1;
          @(posedge rp_ack);
          if (request_low) @(posedge rp_clk);

          // Assert rst_n at the chosen point of this rp_clk cycle
          #(0.7 + 1.2 * point);
          off_clock_edges();
          name = $sformatf("%s with rp_req %s, %0.2f ns into the cycle", write ? "write" : "read",
                           request_low ? "low" : "high", $realtime - rp_rise_time);
          if (rp_ack !== 1'b1 || rp_req !== bit'(!request_low)) begin
            m.bench_error($sformatf("rp_ack %b rp_req %b before rst_n fell, %s", rp_ack, rp_req, name));
          end
          rst_n = 1'b0;
          fall_time = $realtime;

          // rp_ack keeps its value up to the next edge
          @(posedge rp_clk);
          if (rp_ack !== 1'b1) begin
            m.bench_error($sformatf("rp_ack %b at the first rp_clk edge after rst_n fell, expected 1, %s", rp_ack,
                                    name));
          end
          // Hold rst_n for 40 ns, so that the clk side sees rp_req low before it leaves reset
          #(40.0 - ($realtime - fall_time));
          off_clock_edges();
          rst_n = 1'b1;

          // The handshake completes, and a read returns CTRL from before the reset
          wait_edges = 0;
          while (!rp_cmd_done && wait_edges < 200) begin
            step();
            wait_edges++;
          end
          rp_cmd_pending = 1'b0;
          if (!rp_cmd_done || rp_req !== 1'b0 || rp_ack !== 1'b0) begin
            m.bench_error($sformatf("handshake open after rst_n fell with rp_ack high, %s", name));
          end else if (!write && rp_cmd_rdata !== 32'hf) begin
            m.bench_error($sformatf("read returned %08h after rst_n fell with rp_ack high, expected 0000000f, %s",
                                    rp_cmd_rdata, name));
          end

          // The reset has returned CTRL to 0x7, and the port takes the next access
          step(8);
          register_check(0);
          cases++;
        end
      end
    end
    m.progress($sformatf("rst_n asserted with rp_ack high in %0d accesses, rp_ack kept to the next rp_clk edge", cases));
  endtask

  task automatic run_reset();
    int releases;

    // Arm the first-access checks for every release of this run
    releases = m.clk_releases;
    m.first_allocation_on = 1'b1;
    first_register_access_on = 1'b1;

    reset_clk_alone();
    drain(2000);
    reset_rp_alone();
    reset_both_together();
    directed_mode();
    reset_across_acknowledge();

    // Let the loads allocated after the last pulse retire, then disarm
    drain(2000);
    m.first_allocation_on = 1'b0;
    first_register_access_on = 1'b0;
    if (m.first_allocations_checked != 2 * (m.clk_releases - releases) || rp_first_checked != rp_first_releases) begin
      m.bench_error($sformatf("R7: first accesses checked after %0d of %0d rst_n releases and %0d of %0d rp_rst_n releases",
                              m.first_allocations_checked / 2, m.clk_releases - releases, rp_first_checked,
                              rp_first_releases));
    end
    m.progress($sformatf("first allocation taken at edge %0d after each of %0d rst_n releases on both threads, first register access acknowledged at rp_clk edge %0d after each of %0d rp_rst_n releases",
                         lq_env::AL_READY_AFTER_RELEASE, m.clk_releases - releases, RP_ACK_AFTER_RELEASE, rp_first_checked));

    // Count the releases, the one at time zero included
    if (m.clk_releases < 35 || rp_releases < 3) begin
      m.bench_error($sformatf("reset run released rst_n %0d times and rp_rst_n %0d times, expected 35 and 3", m.clk_releases,
                              rp_releases));
    end
    m.progress($sformatf("rst_n released %0d times, rp_rst_n %0d times (once together): control outputs known at every edge from the first after each release",
                         m.clk_releases, rp_releases));

    reset_with_acknowledge_high();
  endtask

  // Same traffic with the gating override cleared, then set; outputs compared cycle by cycle
  task automatic gating_pass(bit override);
    directed_mode();
    m.auto_rob = 1'b0;
    reset_all();
    register_write(0, override ? 32'hf : 32'h7);
    step(10);
    m.random_seed(seed + 101);
    m.op_pool_init();
    m.memory_init();
    m.model_reset();
    m.ctrl_override = override;
    m.rrq_hold = 0;
    traffic_mode();
    m.record_index = 0;
    m.record_on = !override;
    m.compare_on = override;
    run_traffic(RECORD_CYCLES);
    m.record_on = 1'b0;
    m.compare_on = 1'b0;
    m.progress($sformatf("pass with override %0d: %0d cycles %s", override, m.record_index, choose(override, "compared", "recorded")));
    drain(3000);
  endtask

  task automatic run_gating();
    gating_pass(1'b0);
    gating_pass(1'b1);
    if (m.compare_mismatches == 0) m.progress("outputs equal in every cycle with and without the override");
  endtask

  // Uncontended latencies, every bank of both threads
  task automatic latency_store(bit thread, int bank);
    int store;
    int load;
    int fillers [$];
    directed_mode();
    new_store(thread, 6, 6'd0, 2'd3, {m.random_word(), m.random_word()}, store);
    new_load(thread, 6, 6'd0, 2'd3, load);
    while (m.op_index[load] % BANKS != bank) begin
      fillers.push_back(load);
      new_load(thread, 6, 6'd0, 2'd3, load);
    end
    foreach (fillers[k]) m.op_line[fillers[k]] = m.pool_line[8];
    foreach (fillers[k]) writeback_now(fillers[k], 2);
    writeback_now(load, 0);
    wait_executed(load);
    step(3);
    check_store_now(store, 1);
    wait_checked(store);
    settle();
  endtask

  task automatic latency_reread(bit thread, int bank);
    int load;
    int fillers [$];
    new_load(thread, 10, 6'd0, 2'd3, load);
    while (m.op_index[load] % BANKS != bank) begin
      fillers.push_back(load);
      new_load(thread, 10, 6'd0, 2'd3, load);
    end
    m.op_force_snooped[load] = 1'b1;
    m.rob_hold[thread] = 1'b1;
    foreach (fillers[k]) writeback_now(fillers[k], 2);
    writeback_now(load, 0);
    wait_executed(load);
    m.op_force_snooped[load] = 1'b0;
    step(8);
    m.rob_hold[thread] = 1'b0;
    settle();
  endtask

  task automatic run_latency();
    directed_mode();
    m.pool_lines = LINES;
    m.measure_latency = 1'b1;
    for (int thread = 0; thread < 2; thread++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        m.store_clear_bank[thread][bank] = -1;
        m.reread_request_bank[thread][bank] = -1;
      end
    end
    for (int thread = 0; thread < 2; thread++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        latency_store(bit'(thread), bank);
        latency_reread(bit'(thread), bank);
      end
    end
    m.measure_latency = 1'b0;
    for (int thread = 0; thread < 2; thread++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("LATENCY thread %0d bank %0d store_clear %0d reread_request %0d", thread, bank,
                 m.store_clear_bank[thread][bank], m.reread_request_bank[thread][bank]);
        if (m.store_clear_bank[thread][bank] < 0) m.bench_error($sformatf("no store clear measured in thread %0d bank %0d", thread, bank));
        if (m.reread_request_bank[thread][bank] < 0) m.bench_error($sformatf("no re-read measured in thread %0d bank %0d", thread, bank));
      end
    end
    $display("FIGURE store_clear_cycles %0d", m.store_clear_largest);
    $display("FIGURE reread_request_cycles %0d", m.reread_request_largest);
    if (m.store_clear_largest < 0 || m.store_clear_largest > 5) m.bench_error("store to clear latency outside 1..5 cycles");
    if (m.reread_request_largest < 0 || m.reread_request_largest > 5) m.bench_error("re-read request latency outside 1..5 cycles");
  endtask

  // Sustained workload: three writebacks to distinct banks, two store checks and one snoop a cycle
  task automatic run_workload();
    int window_start;
    int writebacks;
    int checks;
    int snoops;
    traffic_mode();
    m.workload_mode = 1'b1;
    m.coalesce_writes = 1'b1;
    m.auto_flush = 1'b0;
    m.error_percent = 0;
    m.cl_hold_percent = 0;
    m.rrq_stall_percent = 0;
    m.pick_percent = 100;
    m.store_percent = 40;
    m.rob_limit = 64;
    m.pool_lines = LINES;
    run_traffic(500);
    writebacks = m.count_wb;
    checks = m.count_st;
    snoops = m.count_sn;
    window_start = m.edge_count;
    m.idle_writeback_port_cycles = 0;
    m.idle_store_port_cycles = 0;
    for (int thread = 0; thread < 2; thread++) begin
      m.stalled_by_credits[thread] = 0;
      m.stalled_by_rob[thread] = 0;
    end
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_traffic(1000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE writebacks_per_kcycle %0d", m.count_wb - writebacks);
    $display("FIGURE store_checks_per_kcycle %0d", m.count_st - checks);
    $display("FIGURE snoops_per_kcycle %0d", m.count_sn - snoops);
    m.progress($sformatf("window of %0d cycles, idle port-cycles: writeback %0d, store %0d; rename stalls by credits %0d/%0d, by ROB %0d/%0d",
                         m.edge_count - window_start, m.idle_writeback_port_cycles, m.idle_store_port_cycles,
                         m.stalled_by_credits[0], m.stalled_by_credits[1], m.stalled_by_rob[0], m.stalled_by_rob[1]));
    m.workload_mode = 1'b0;
    drain(3000);
  endtask

  // Idle: queue empty, clock running, register port quiet
  task automatic run_idle();
    directed_mode();
    register_check(1);
    step(20);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 2100; k++) begin
      step();
      if (rrq_valid !== 1'b0 || cl_valid !== 2'b00 || cr_count[0] !== 8'd0 || cr_count[1] !== 8'd0) begin
        m.bench_error("output activity while idle");
        break;
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    register_check(1);
  endtask

  // Runs
  task automatic run_random();
    m.progress("random two-thread traffic");
    traffic_mode();
    run_traffic(5000);
    m.progress("draining");
    drain(3000);
    check_counters();
    register_check(1);

    // Many marks: remote writes, evictions, corrupted responses and ECC errors, rrq ready often low
    m.progress("random traffic with many re-reads");
    traffic_mode();
    m.remote_percent = 20;
    m.eviction_percent = 10;
    m.unseen_percent = 6;
    m.error_percent = 6;
    m.response_corrupt_percent = 10;
    m.rrq_stall_percent = 40;
    m.response_latency_max = 16;
    m.pool_lines = 8;
    run_traffic(4000);
    drain(3000);
    check_counters();

    // Queue near full, late retirement and frequent flushes, cl ready often low
    m.progress("random traffic near full with frequent flushes");
    traffic_mode();
    m.allocate_percent = 95;
    m.retire_percent = 30;
    m.flush_percent = 5;
    m.cl_hold_percent = 15;
    m.miss_percent = 40;
    run_traffic(4000);
    drain(3000);
    check_counters();
    register_check(1);
  endtask

  // Random traffic biased toward bank conflicts, with the crossbar reference checked
  task automatic run_conflict();
    traffic_mode();
    m.wb_longest_wait = 0;
    m.wb_longest_free_wait = 0;
    m.pick_percent = 80;
    m.miss_percent = 5;
    m.allocate_percent = 90;
    m.pool_lines = 8;
    m.thread_enable = 2'b01;
    run_traffic(1500);
    m.thread_enable = 2'b11;
    run_traffic(3000);
    drain(3000);
    m.progress($sformatf("longest wait of a word for its bank: %0d cycles, %0d for a word that found its port free",
                         m.wb_longest_wait, m.wb_longest_free_wait));
    if (m.wb_longest_free_wait > FREE_PORT_WAIT) begin
      m.bench_error($sformatf("R9: a word that found its port free waited %0d cycles for its bank", m.wb_longest_free_wait));
    end
    check_counters();
  endtask

  real watchdog_ns = 200000.0;

  // Assert both resets at time zero from unknown, so that four-state simulation sees the edge
  initial begin
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    m = new();
    void'($value$plusargs("test=%s", test_name));
    m.run_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    m.trace_on = $test$plusargs("trace");
    m.debug_crossbar = $test$plusargs("debug_crossbar");
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    m.random_seed(seed);
    m.op_pool_init();
    m.memory_init();
    m.model_reset();
    for (int thread = 0; thread < 2; thread++) begin
      m.rob_hold[thread] = 1'b0;
      for (int index = 0; index < ENTRIES; index++) m.ld_port_want[thread][index] = -1;
    end
    m.progress($sformatf("seed %0d, clk period %0.3f ns, %0d entries per thread", seed, clk_period_ns, ENTRIES));
    fork
      clock_loop();
      env_loop();
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog expired at %0t", $realtime);
        $fatal(1, "watchdog");
      end
    join_none
    reset_all();
    case (test_name)
      "random": run_random();
      "ordering": run_ordering();
      "retire": run_retire();
      "flush": run_flush();
      "capacity": run_capacity();
      "ecc_registers": run_ecc_registers();
      "reset": run_reset();
      "gating": run_gating();
      "latency": run_latency();
      "workload": run_workload();
      "idle": run_idle();
      "conflict": run_conflict();
      default: m.bench_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
