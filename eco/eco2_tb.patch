--- a/tb/README.rst
+++ b/tb/README.rst
@@ -138,6 +138,8 @@
                          ``FIGURE workload_end_ns`` around it, for the power analysis.
 ``+test=idle``           Reset, empty queue, clock running and the register port quiet for 2,100 cycles between
                          ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``.
+``+test=counter_write``  ECO 2: a write to each of the seven counters placed against that counter's own event at chosen
+                         edges, and against both resets (see "Counter write run"). Selected by name only.
 =======================  ===============================================================================================
 
 Checks
@@ -189,6 +191,98 @@
   store not yet written keeps a byte of its own, no later write can bring a byte back to the value that a store is
   about to write.
 
+Counter write run
+-----------------
+
+The ``counter_write`` run checks the ECO 2 rule for a register write that meets an event of its counter, for each
+of the seven counters (addresses 2 to 8). It takes its timing from the interface alone. A write is performed at the
+third ``clk`` edge after Q, the ``rp_clk`` edge that samples the request ("Register port"). A clear transferred on
+``clT`` at E is counted at E+1, and a corrected error at R+4 for a retirement first seen at R. The bench raises
+``rp_req`` at an ``rp_clk`` edge whose successor lies at least 50 ps from every ``clk`` edge, works out the write's
+edge from the clock periods, and then releases an event that it holds back: a clear held on ``clT`` with its ready
+low, which it lets through at the edge it needs, or a marked head with a single-bit error in its stored word, whose
+retirement it presents at the edge it needs. Each case ends with a read of the counter once the traffic has
+drained, and prints one line::
+
+    counter_write: case 4, CLEARS_T0_STORE at_event: write at edge 717, counted at edge 717, read 1, expected 1, PASS
+
+==================  ===========================================================================  =======  ========
+Case                Write and event                                                              ECO 2    Released
+==================  ===========================================================================  =======  ========
+before_event        Write one edge before the edge at which the event counts                     1        1
+alone               Write with no event near it                                                  0        0
+after_event         Write one edge after the edge at which the event counts                      0        0
+at_event            Write at the edge at which the event counts                                  1        0
+two_errors          ``ECC_CORRECTED`` only: both threads count a corrected error at the write's  2        0
+                    edge
+rst_n_at_write      ``rst_n`` falls in the cycle before the write's edge, with an event at that  0        0
+                    edge; the write held through the reset is performed after it
+after_rst_n         A write raised while ``rst_n`` is low, performed at the first edge out of    0        0
+                    reset
+rp_rst_n_at_write   ``rp_rst_n`` falls in the cycle before the write's edge, after Q, with an    0        0
+                    event one edge before; the write is still performed
+after_rp_rst_n      A write raised while ``rp_rst_n`` is low, sampled at the third ``rp_clk``    0        0
+                    edge after the release, with an event one edge before the write
+==================  ===========================================================================  =======  ========
+
+That is 57 cases, eight for each counter and ``two_errors``. ``make ECO=2 eco2-directed`` runs them in Verilator and
+in four-state simulation. The run is not in the design description's list of runs, because the sign-off's design
+check accepts at most twelve runs there (``fail bench/runs: 13 runs (at most 12)``), so ``make bench`` does not run
+it and ``--run counter_write`` selects it. ``+counter_rule=released`` makes the run expect the
+released rule instead (the last column). The run then fails on the ECO 2 design in exactly the eight cases whose
+outcome changed, ``at_event`` of every counter and ``two_errors``, with one error line that lists them::
+
+    counter_write: 8 of 57 cases failed: CLEARS_T0_STORE/at_event CLEARS_T0_REREAD/at_event ...
+
+and with the ECO 2 rule it fails the same way on a design without ECO 2 (``tests/cases/eco2_write_clears.patch``
+restores the released rule on the ECO 2 copy). ``make ECO=2 eco2-released-rule`` runs both and passes only when each
+fails with exactly that list. ``make ECO=2 eco2-released-netlist RELEASED_NETLIST=FILE`` does the same for the ECO 2
+rule on a gate-level netlist without ECO 2, and ``make ECO=2 eco2-netlist-released-rule EDITED_NETLIST=FILE`` for
+the released rule on the edited netlist. Every case's outcome is independent of the counter's value before
+it, so a failed case does not move the cases after it. ``run_bench.py --plusargs TEXT`` adds plusargs to every run
+it selects.
+
+The run's trace passes the reference model's trace check (``python3 model/check_trace.py LOG --entries 64`` on a
+log of the run with ``--trace``) under both rules. The model accepts any counter value held within the last 128
+edges before an access's trace line, because the bench prints that line once the handshake has ended, about 80
+edges after the access. With the window of 64 edges of release 1.5 the check failed on the ``before_event`` case of
+every counter on both designs, and on the ECO 2 design also on ``at_event`` and ``two_errors`` (15 disagreements),
+because those events come more than 64 edges before the write's trace line and still count.
+
+The clocks drift by 1 ps in each ``rp_clk`` cycle at the 1.111 ns period, so an ``rp_clk`` edge that lies close to a
+``clk`` edge stays close for about a hundred cycles. The bench waits for a clear phase before it holds an event, so
+that the wait does not count against the 120 cycles within which a held clear must transfer.
+
+The reset cases cannot show a reset that fails to win over a write at its edge. ``rst_n`` lasts more than one edge
+and also clears the clear and corrected-error flops, so a counter that took the write's increment at the edge of
+the assertion is cleared again at the next edge, before any read. Only a proof on the netlist can show that term.
+
+The bench of commit ea8407c with the model of commit 507fbc6 gave these results on the RTL of ``eco/eco2_rtl.patch``,
+and on release 1.5's routed netlist of each size, given with ``NETLIST``. At that commit ``counter_write`` was the
+thirteenth run of the design description's list, so ``make bench`` and ``make bench-netlist`` ran it:
+
+=================================================================  =====================================================
+Command                                                            Result, 64 and 96 entries
+=================================================================  =====================================================
+``make ECO=2 bench``                                               13 of 13 runs pass at each size
+``make ECO=2 bench-four-state``                                    13 of 13 runs pass at each size
+``make ECO=2 four-state``                                          Passes at each size, the four bad patches failing
+``make ECO=2 reset-sweep``                                         60 of 60 seeds pass (64 entries only)
+``make ECO=2 gate-check-cases``                                    Every case caught, every run clean (64 entries only)
+``make ECO=2 model``                                               14 models pass
+``make ECO=2 eco2-released-rule``                                  Both runs fail with exactly the eight changed cases
+``make ECO=2 bench-netlist`` on release 1.5's netlist              12 of 13 pass, ``counter_write`` fails with exactly
+                                                                   the eight changed cases
+``python3 tb/run_bench.py --patch eco/eco2_rtl.patch``, release    12 of 12 runs pass at each size
+1.5's bench on the ECO 2 RTL
+=================================================================  =====================================================
+
+The trace of each of the thirteen runs in four-state simulation at 64 entries passes the model's trace check.
+
+On the netlists that the ECO 2 edit script wrote at both sizes (``6_final.v``, SHA-256 beginning ``086d2d18`` at 64
+entries and ``d31bbc9b`` at 96), the bench of commit 68e4b03 passes all 57 cases (``make ECO=2 eco2-netlist``), and
+under the released rule fails with exactly the eight changed cases (``make ECO=2 eco2-netlist-released-rule``).
+
 Crossbar wait bound
 -------------------
 
--- a/tb/ibaneta_lq_tb.sv
+++ b/tb/ibaneta_lq_tb.sv
@@ -2534,6 +2534,276 @@
     check_counters();
   endtask
 
+  // Counter writes against the counters' own events
+  // The block samples rp_req at an rp_clk edge and performs the access at the third clk edge after it ("Register
+  // port" in the interface). A clear transferred at E is counted at E+1, and a single-bit error two edges after the
+  // read of its word, R+4 for a retirement first seen at R. Each case places its write and its event at known edges
+  // from these rules alone.
+  localparam int COUNTERS = 7;
+  typedef enum int {BEFORE_EVENT, ALONE, AFTER_EVENT, AT_EVENT, TWO_ERRORS, RST_N_AT_WRITE, AFTER_RST_N,
+                    RP_RST_N_AT_WRITE, AFTER_RP_RST_N} counter_case_t;
+  string counter_names [COUNTERS] = '{"CLEARS_T0_STORE", "CLEARS_T0_REREAD", "CLEARS_T0_ECC", "CLEARS_T1_STORE",
+                                      "CLEARS_T1_REREAD", "CLEARS_T1_ECC", "ECC_CORRECTED"};
+  bit released_counter_rule = 1'b0;
+  int counter_cases = 0;
+  string counter_failures [$];
+
+  function automatic string case_name(counter_case_t kind);
+    case (kind)
+      BEFORE_EVENT: return "before_event";
+      ALONE: return "alone";
+      AFTER_EVENT: return "after_event";
+      AT_EVENT: return "at_event";
+      TWO_ERRORS: return "two_errors";
+      RST_N_AT_WRITE: return "rst_n_at_write";
+      AFTER_RST_N: return "after_rst_n";
+      RP_RST_N_AT_WRITE: return "rp_rst_n_at_write";
+      default: return "after_rp_rst_n";
+    endcase
+  endfunction
+
+  // Edge of the access that rp_clk samples at 'sampled', numbered as m.edge_count numbers the edges
+  function automatic int access_edge(realtime sampled);
+    return m.edge_count + int'($floor((sampled - clk_rise_time) / clk_period_ns)) + 3;
+  endfunction
+
+  // Whether an rp_clk edge at 'when' lies more than 'margin' ns from every clk edge
+  function automatic bit clear_of_clk(realtime when, real margin);
+    real phase;
+    phase = (when - clk_rise_time) - clk_period_ns * $floor((when - clk_rise_time) / clk_period_ns);
+    return phase > margin && clk_period_ns - phase > margin;
+  endfunction
+
+  // Wait for rp_clk edges clear of clk before an event is held
+  // The two clocks drift by 1 ps in each rp_clk cycle at the 1.111 ns period, so an rp_clk edge close to a clk
+  // edge stays close for many cycles. Waiting here, with a wider margin, keeps that wait out of the time for which
+  // a clear is held.
+  task automatic wait_clear_phase();
+    while (rp_rise_time + 10.0 - $realtime < 0.2 || !clear_of_clk(rp_rise_time + 20.0, 0.1)) step();
+  endtask
+
+  task automatic queue_write(int address);
+    rp_cmd_write = 1'b1;
+    rp_cmd_addr = 6'(address);
+    rp_cmd_wdata = m.random_word();
+    rp_cmd_done = 1'b0;
+    rp_cmd_pending = 1'b1;
+  endtask
+
+  // Raise a write at the first rp_clk edge whose successor samples it clear of clk, and return the write's edge
+  task automatic start_timed_write(int address, output int write_edge);
+    realtime raise;
+    forever begin
+      raise = rp_rise_time + 10.0;
+      if (raise - $realtime > 0.2 && clear_of_clk(raise + 10.0, 0.05)) break;
+      step();
+    end
+    write_edge = access_edge(raise + 10.0);
+    queue_write(address);
+  endtask
+
+  task automatic finish_write();
+    int start;
+    start = m.edge_count;
+    while (!rp_cmd_done && m.edge_count - start < 2000) step();
+    if (!rp_cmd_done) m.bench_error($sformatf("counter_write: write of register %0d never completed", rp_cmd_addr));
+    rp_cmd_pending = 1'b0;
+    if (m.trace_on) begin
+      $display("TRACE %0d reg write=1 addr=%02h wdata=%08h rdata=%08h", m.edge_count, rp_cmd_addr, rp_cmd_wdata,
+               rp_cmd_rdata);
+    end
+  endtask
+
+  task automatic step_to(int edge_number, string what);
+    while (m.edge_count < edge_number) step();
+    if (m.edge_count != edge_number) begin
+      m.bench_error($sformatf("counter_write: %s due after edge %0d, reached after %0d", what, edge_number, m.edge_count));
+    end
+  endtask
+
+  // Hold a clear of one thread and cause on clT, with its ready low
+  task automatic hold_clear(bit thread, int cause);
+    int load;
+    int store;
+    int start;
+    m.cl_ready_level[thread] = 1'b0;
+    if (cause == 0) begin
+      new_store(thread, 6, 6'd0, 2'd3, {m.random_word(), m.random_word()}, store);
+      new_load(thread, 6, 6'd0, 2'd3, load);
+      writeback_now(load, 0);
+      wait_executed(load);
+      step(2);
+      check_store_now(store, 1);
+      wait_checked(store);
+    end else begin
+      new_load(thread, 10, 6'd0, 2'd3, load);
+      m.op_force_snooped[load] = 1'b1;
+      m.op_error_bits[load] = cause == 2 ? 2 : 0;
+      m.response_corrupt_percent = cause == 1 ? 100 : 0;
+      writeback_now(load, 0);
+      wait_executed(load);
+      m.op_force_snooped[load] = 1'b0;
+      m.op_error_bits[load] = 0;
+    end
+    start = m.edge_count;
+    while (cl_valid[thread] !== 1'b1 && m.edge_count - start < 60) step();
+    m.response_corrupt_percent = 0;
+    if (cl_valid[thread] !== 1'b1 || cl_cause[thread] !== 2'(cause)) begin
+      m.bench_error($sformatf("counter_write: no clear of thread %0d with cause %0d held on cl%0d", thread, cause, thread));
+    end
+  endtask
+
+  // A marked head with a single-bit error, its retirement held back
+  task automatic hold_corrected(bit thread);
+    int load;
+    new_load(thread, 10, 6'd0, 2'd3, load);
+    m.op_force_snooped[load] = 1'b1;
+    m.op_error_bits[load] = 1;
+    m.rob_hold[thread] = 1'b1;
+    writeback_now(load, int'(thread));
+    wait_executed(load);
+    m.op_force_snooped[load] = 1'b0;
+    m.op_error_bits[load] = 0;
+    step(6);
+  endtask
+
+  // Release the held event so that the counter counts at 'count_edge'
+  task automatic release_event(int counter, int count_edge, bit both_threads);
+    if (counter < 6) begin
+      step_to(count_edge - 2, "clear transfer");
+      m.cl_ready_level[counter / 3] = 1'b1;
+    end else begin
+      step_to(count_edge - 5, "retirement request");
+      for (int thread = 0; thread < (both_threads ? 2 : 1); thread++) begin
+        m.rt_slot[thread] = 1'b1;
+        m.rt_slot_two[thread] = 1'b0;
+        m.rt_slot_edge[thread] = count_edge - 4;
+        m.rob_hold[thread] = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic counter_case(int counter, counter_case_t kind);
+    int address;
+    int write_edge;
+    int count_edge;
+    int offset;
+    int expected;
+    bit has_event;
+    logic [31:0] value;
+    string where;
+    address = counter + 2;
+    has_event = kind != ALONE && kind != AFTER_RST_N;
+    offset = 0;
+    if (kind == BEFORE_EVENT) offset = 1;
+    if (kind == AFTER_EVENT || kind == RP_RST_N_AT_WRITE || kind == AFTER_RP_RST_N) offset = -1;
+
+    // Event held back until its edge
+    wait_clear_phase();
+    if (has_event) begin
+      if (counter < 6) hold_clear(bit'(counter / 3), counter % 3);
+      else begin
+        hold_corrected(1'b0);
+        if (kind == TWO_ERRORS) hold_corrected(1'b1);
+      end
+    end
+
+    // Write, with the reset of the case
+    write_edge = NEVER;
+    if (kind == AFTER_RST_N) begin
+      #(clk_period_ns * 0.3);
+      rst_n = 1'b0;
+      step(2);
+      queue_write(address);
+      wait (rp_req === 1'b1);
+      #25.0;
+      off_clock_edges();
+      rst_n = 1'b1;
+    end else if (kind == AFTER_RP_RST_N) begin
+      realtime first;
+      off_clock_edges();
+      rp_rst_n = 1'b0;
+      #15.0;
+      queue_write(address);
+      forever begin
+        step();
+        first = rp_rise_time + 10.0;
+        if ($realtime - rp_rise_time > 0.05 && first - $realtime > 0.2 && clear_of_clk(first + 20.0, 0.05)) break;
+      end
+      rp_rst_n = 1'b1;
+      write_edge = access_edge(first + 20.0);
+    end else begin
+      start_timed_write(address, write_edge);
+    end
+    count_edge = write_edge + offset;
+    if (has_event) release_event(counter, count_edge, kind == TWO_ERRORS);
+    if (kind == RST_N_AT_WRITE) begin
+      step_to(write_edge - 1, "rst_n");
+      #(clk_period_ns * 0.3);
+      rst_n = 1'b0;
+      step(6);
+      off_clock_edges();
+      rst_n = 1'b1;
+    end else if (kind == RP_RST_N_AT_WRITE) begin
+      step_to(write_edge - 1, "rp_rst_n");
+      #(clk_period_ns * 0.3);
+      rp_rst_n = 1'b0;
+      #15.0;
+      off_clock_edges();
+      rp_rst_n = 1'b1;
+    end
+    finish_write();
+
+    // Read back once everything has drained
+    settle();
+    register_access(1'b0, address, '0, value);
+    case (kind)
+      BEFORE_EVENT: expected = 1;
+      AT_EVENT: expected = released_counter_rule ? 0 : 1;
+      TWO_ERRORS: expected = released_counter_rule ? 0 : 2;
+      default: expected = 0;
+    endcase
+    if (counter < 6) m.clear_counter[counter / 3][counter % 3] = expected;
+    else begin
+      m.corrected_expected = expected;
+      m.corrected_undecided = 0;
+    end
+    counter_cases++;
+    if (value !== 32'(expected)) counter_failures.push_back($sformatf("%s/%s", counter_names[counter], case_name(kind)));
+    where = write_edge == NEVER ? "the first edge out of reset" : $sformatf("edge %0d", write_edge);
+    m.progress($sformatf("case %0d, %s %s: write at %s, %s, read %0d, expected %0d, %s", counter_cases,
+                         counter_names[counter], case_name(kind), where,
+                         has_event ? $sformatf("counted at edge %0d", count_edge) : "no event",
+                         value, expected, value === 32'(expected) ? "PASS" : "FAIL"));
+  endtask
+
+  task automatic run_counter_write();
+    string rule;
+    directed_mode();
+    m.pool_lines = LINES;
+    if ($value$plusargs("counter_rule=%s", rule)) begin
+      if (rule == "released") released_counter_rule = 1'b1;
+      else if (rule != "eco2") m.bench_error($sformatf("counter_write: unknown +counter_rule=%s", rule));
+    end
+    m.progress(released_counter_rule ? "outcomes expected by the released rule: a write clears its counter and wins" :
+               "outcomes expected by the ECO 2 rule: a write leaves the increment of its own edge");
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      for (int kind = BEFORE_EVENT; kind <= AFTER_RP_RST_N; kind++) begin
+        if (kind == TWO_ERRORS && counter != 6) continue;
+        counter_case(counter, counter_case_t'(kind));
+      end
+    end
+    if (counter_failures.size() != 0) begin
+      string list;
+      list = "";
+      foreach (counter_failures[k]) list = {list, " ", counter_failures[k]};
+      m.bench_error($sformatf("counter_write: %0d of %0d cases failed:%s", counter_failures.size(), counter_cases, list));
+    end else begin
+      m.progress($sformatf("all %0d counter write cases passed", counter_cases));
+    end
+    check_counters();
+  endtask
+
   real watchdog_ns = 200000.0;
 
   // Assert both resets at time zero from unknown, so that four-state simulation sees the edge
@@ -2581,6 +2851,7 @@
       "workload": run_workload();
       "idle": run_idle();
       "conflict": run_conflict();
+      "counter_write": run_counter_write();
       default: m.bench_error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -36,12 +36,18 @@
     "+test=idle +seed=12",
 ]
 
+# Directed runs outside the sign-off's list, which --run selects by name
+DIRECTED_RUNS = [
+    "+test=counter_write +seed=13",
+]
+
 # Keep equal to the extra bench of the sign-off configuration
 GATE_RUNS = [
     "+test=idle +seed=21",
     "+test=latency +seed=22",
     "+test=reset +seed=23",
     "+test=gating +seed=24",
+    "+test=counter_write +seed=25",
 ]
 GATE_CHECK_FILE = "tb/lq_gating_check.sv"
 
@@ -363,6 +369,8 @@
     parser.add_argument("--netlist", metavar="NETLIST",
                         help="with --four-state: run on this gate-level netlist, with the kit's cell models, in place "
                              "of the RTL")
+    parser.add_argument("--plusargs", default="", metavar="TEXT",
+                        help="extra plusargs for every selected run, such as +counter_rule=released")
     parser.add_argument("--quick-build", action="store_true",
                         help="compile the C++ without optimisation: faster to build, slower to run")
     args = parser.parse_args()
@@ -380,7 +388,8 @@
         runs = GATE_RUNS
     selected = runs
     if args.run:
-        selected = [plusargs for plusargs in runs if f"+test={args.run} " in plusargs + " "]
+        selected = [plusargs for plusargs in runs + ([] if args.gate_checks else DIRECTED_RUNS)
+                    if f"+test={args.run} " in plusargs + " "]
         if not selected:
             sys.exit(f"no run named {args.run}")
         if args.seed is not None:
@@ -389,6 +398,8 @@
             selected = [f"+test={args.run} +seed={seed}" for seed in args.seeds]
     elif args.seeds:
         sys.exit("--seeds needs --run")
+    if args.plusargs:
+        selected = [f"{plusargs} {args.plusargs}" for plusargs in selected]
 
     if (args.expect_error or args.expect_part or args.after_pass) and not args.expect_fail:
         sys.exit("--expect-error, --expect-part and --after-pass need --expect-fail")
