diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -36,8 +36,8 @@
 ``build/model/``, compiled with ``cc -O2 -mcx16`` and run with two threads
 and a limit of 300 seconds (``MODEL_THREADS`` and ``MODEL_TIME_LIMIT``
 change them). A run without a verdict in time counts as failed. The whole
-script took 11.5 minutes at commit e0e006a, most of it in the three passing
-pipeline runs.
+script took 15.7 minutes in the run given under Results, most of it in the
+five passing pipeline runs.
 
 Reference model
 ===============
@@ -63,9 +63,9 @@
        queue never holds more than ``ENTRIES_PER_THREAD`` loads
    * - ``rtT_``
      - no retired load lacks its writeback, was written back fewer than four
-       edges before, is marked by a search accepted at or before R-4, was hit
-       by a store accepted at or before R-4, was named by a clear, or failed
-       its re-read
+       edges before, is marked by a search accepted at or before R-4 or by
+       ``CTRL[4]``, was hit by a store accepted at or before R-4, was named by
+       a clear, or failed its re-read
    * - ``clT_``
      - names a live load, with a cause that it has, and no older load has a
        store hit that was due for a clear
@@ -76,6 +76,9 @@
    * - ``rrq_``
      - names a live, written-back load at the head or the one after it that
        has been marked, and carries its line, offset, size and ``rob``
+   * - ``rrq_`` with the re-read disabled
+     - no request once ``rrq_ready`` has been high at 16 edges since the write
+       that cleared ``CTRL[2]``
    * - missing re-read
      - a marked load that a waiting ``rtT_`` request covers, with no held load
        ahead of it, gets its ``rrq_`` transfer within 16 edges at which
@@ -100,6 +103,26 @@
 re-read clears the marks of snoops accepted at or before the edge at which
 the L1 took the request, since the L1 read its data no earlier than that.
 
+The model keeps ``CTRL`` from the register writes in the trace, with five
+bits. While ``CTRL[2]`` and ``CTRL[4]`` are both 1, a kept writeback marks
+its load unless the load is exempt. A load is exempt when it was allocated
+into its thread's empty queue, counted after the retirement and the flush of
+the same edge, and of two loads allocated at one edge only the first is. The
+model keeps this on the load itself, so the exemption ends when the load
+leaves. A mark set under the field stays when ``CTRL[4]`` or ``CTRL[2]`` is
+cleared. With ``CTRL[2]`` at 0, a clear with cause 1 is accepted for every
+load that was marked.
+
+A register write is traced when its handshake ends. With the testbench's
+clocks that is about 80 edges after the queue performed it, because the
+handshake crosses into ``clk`` and back twice. A writeback accepted within
+128 edges before a traced write of ``CTRL`` that turns the field's marking
+on or off may therefore be marked or not, and either is accepted. A finding
+that such a write could explain is held for 128 edges and dropped when the
+write comes. These are a retirement whose only mark came from the field, a
+re-read of a load that was never marked (unless it is exempt), and a clear
+with cause 1 without a failed re-read.
+
 The model is lenient where the trace cannot show the exact cycle. The
 following are not checked, or only loosely:
 
@@ -108,7 +131,8 @@
 * the idle bits of STATUS, because they follow work in flight that the trace
   does not show;
 * register values across a write or a change of CTRL, which are accepted
-  within a window of 64 edges;
+  within a window of 64 edges, and the marks of writebacks within 128 edges
+  before a write that turns the field's marking on or off;
 * a request withdrawn by a flush, which the L1 can still take one edge later,
   is accepted without a check;
 * the data that a retired load returns, which the testbench's own
@@ -283,11 +307,107 @@
 states after two minutes and was still growing, so it was stopped and that
 combination was cut.
 
+Re-read every load
+------------------
+
+The constant ``REREAD_ALL`` sets ``CTRL[4]`` for a whole run, with
+``CTRL[2]`` at 1. A writeback then marks its load when the compare fields
+are written at W+1, unless the load is the head and the thread's exemption
+flag is set. The flag is set when the first load of an allocation lands in
+the empty queue, counted after the retirement and the flush of that edge,
+and it is cleared by a retirement or by a flush from the head. With
+``ALWAYS_MISMATCH`` the L1 answers every re-read with a mismatch, which
+stands for a split load with ``line[5:0]`` = ``6'h3f`` and for a stored word
+with two bad bits.
+
+The checker works out the exemption on its own, from the allocation, and
+reports a load that the field marked and that retires without a matching
+re-read. It also counts the clears of the load at each position and reports
+the third one. A replay is allocated at the position of the load that was
+cleared, so it inherits the count. A retirement from the position resets
+the count, and so does a flush that answers no clear, because the loads
+allocated after it are new.
+
+What the writer had to decide:
+
+* In the runs with a failing re-read, the reorder buffer is prompt
+  (``PROMPT_RETIREMENT``), while it is free in the other runs, as in those
+  of release 1.1. A prompt reorder buffer asks only for loads that are
+  written back, and it asks for a written-back head at once, alone when the
+  next load is not written back. A reorder buffer that may hold a written-back head back
+  until the replay behind it is written back, and then ask for both, lets
+  that replay be cleared for ever (counterexample 14). The interface document
+  bounds the clears of such a load to two and does not state this condition.
+* The load pipe cancels a late writeback before the generation of its
+  thread comes round to its tag, as the integration notes require. The runs
+  with a failing re-read flush often enough for the generation to wrap, and
+  without this rule a late writeback lands on a new load at the same
+  position. The runs of release 1.1 explore the same number of states with
+  the rule.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - L1
+     - reorder buffer
+     - allocations
+     - store checks
+     - snoops
+   * - ``pipeline_reread_all_mixed``
+     - match or mismatch
+     - free
+     - 3
+     - 1
+     - 1
+   * - ``pipeline_reread_all_failing``
+     - mismatch
+     - prompt
+     - 8
+     - 0
+     - 0
+   * - ``pipeline_no_exemption``
+     - mismatch
+     - prompt
+     - 4
+     - 0
+     - 0
+   * - ``pipeline_exempt_stays``
+     - match or mismatch
+     - free
+     - 4
+     - 0
+     - 0
+   * - ``pipeline_reread_all_paired``
+     - mismatch
+     - free
+     - 4
+     - 0
+     - 0
+
+``pipeline_reread_all_failing`` shows that, with the exemption and a prompt
+reorder buffer, no load is cleared a third time and the queue always drains,
+within the budget of eight allocations and one flush of the reorder
+buffer's own. A load can be cleared
+twice and then retire, which was confirmed by a trial run that reported the
+second clear and the retirement after it as errors. The run has no stores
+and snoops, because the clears that they cause are not bounded by the
+field. ``pipeline_no_exemption`` (``BUG_NO_EXEMPTION``) and
+``pipeline_exempt_stays`` (``BUG_EXEMPT_STAYS``, a flag that a retirement
+does not clear) must fail. ``pipeline_reread_all_paired`` keeps
+counterexample 14 in the runs until the interface document settles it.
+
+What it leaves out: a write of ``CTRL`` during a run, so the outcomes of
+``0x07`` and ``0x13`` with marks left and the timing of the write are left to
+the reference model and the testbench, ``CTRL[2]`` at 0, and the second
+thread's own exemption flag.
+
 Results
 =======
 
-The figures below come from ``bash model/run_models.sh`` on 2026-12-20 at
-commit 7eb803e, with two threads. A broken variant passes when Rumur finds a
+The figures below come from ``bash model/run_models.sh`` on 2026-12-21 on
+commit 78a0993 with the release 1.2 changes to the models applied,
+with two threads. A broken variant passes when Rumur finds a
 counterexample with the expected message.
 
 .. list-table::
@@ -337,17 +457,17 @@
      - no error
      - no error
      - 6,107,419
-     - 176
+     - 192
    * - ``pipeline_stores``
      - no error
      - no error
      - 6,078,994
-     - 132
+     - 136
    * - ``pipeline_mixed``
      - no error
      - no error
      - 3,605,637
-     - 84
+     - 82
    * - ``pipeline_pair_head_only``
      - stuck queue
      - counterexample
@@ -357,7 +477,7 @@
      - snoop at R-4 not honoured
      - counterexample
      - 
-     - 1
+     - 0
    * - ``pipeline_no_gen_check``
      - retirement without own writeback
      - counterexample
@@ -368,6 +488,31 @@
      - counterexample
      - 
      - 2
+   * - ``pipeline_reread_all_mixed``
+     - no error
+     - no error
+     - 5,922,956
+     - 150
+   * - ``pipeline_reread_all_failing``
+     - no error
+     - no error
+     - 2,047,441
+     - 63
+   * - ``pipeline_no_exemption``
+     - third clear of a load
+     - counterexample
+     - 
+     - 0
+   * - ``pipeline_exempt_stays``
+     - field's mark not honoured
+     - counterexample
+     - 
+     - 0
+   * - ``pipeline_reread_all_paired``
+     - third clear of a load (open)
+     - counterexample
+     - 
+     - 3
 
 The message model was also run with the liveness property replaced by one
 that never holds, and Rumur reported it, so the property is evaluated. The
@@ -478,6 +623,28 @@
      - 0
      - 0
 
+With ``CTRL`` kept in five bits, the ``ecc_registers`` trace of commit
+c499b12 disagrees on two ``CTRL`` reads (``f`` and ``a`` read, ``1f`` and
+``1a`` expected), because the run writes ``0xffffffff`` and ``0xa5a55a5a``
+to a release 1.1 block, which keeps four bits. The ``random``, ``reset`` and
+``ecc_registers`` runs of the release 1.2 design with the release 1.1
+testbench pass the check, although ``ecc_registers`` prints ``BENCH FAIL``
+for the same two reads. These runs leave ``CTRL[4]`` at 0 while loads flow,
+so they do not check the field. No trace of the release 1.2 testbench has
+been checked yet.
+
+For a trial, the ``random`` run of the release 1.1 testbench was changed to
+write ``CTRL`` with ``0x17`` before its first phase, ``0x13`` and ``0x17``
+around the drain of that phase and ``0x07`` at the end of its second phase,
+and was run on the release 1.2 design. The testbench itself fails, because
+it does not expect the re-reads, but the trace check passed over 17,169
+edges with 1,993 retired loads and 1,344 re-read requests. Four changes to
+the model were each reported on that trace: no exemption (82
+disagreements), no forced mark (374), both loads of an allocation exempt
+(31), and the field marking without ``CTRL[2]`` (122). A window of 64 edges
+for the ``CTRL`` write reported two clears with cause 1 and two retirements
+around the write of ``0x13``, which is why the window is 128 edges.
+
 You can repeat a check with the testbench runner: ``python3 tb/run_bench.py
 --run NAME --trace`` leaves the log in ``build/bench/``, which
 ``check_trace.py`` then reads.
@@ -556,3 +723,20 @@
     carries the tag of a live load again (message model, found while it was
     written, ``BUG_KEEP_LATE_MESSAGES``). The load pipe must cancel it
     before then.
+13. With ``CTRL`` = ``0x17``, a lone load whose re-read always fails is
+    marked by the field, cleared and flushed from the head, and its replay is
+    marked and cleared again, and a third time (review finding E1,
+    ``BUG_NO_EXEMPTION``). With the exemption, the replay is allocated into
+    the empty queue, is not marked and retires.
+14. The reorder buffer asks for the exempt head and the load behind it
+    together. The second load fails its re-read and is cleared, and its
+    replay is allocated behind the head, which is still there, so it is not
+    exempt. Asked for together again, the replay is cleared a second and a
+    third time (``pipeline_reread_all_paired``, where the head is not even
+    written back). A trial run with a reorder buffer that asked only for
+    written-back loads, but could wait before it asked, found the same. This
+    is open, because only a reorder buffer that asks for a written-back head
+    at once avoids it, and the interface document does not require that.
+15. An exemption flag that a retirement does not clear passes to the load
+    behind the exempt load, which then retires without a re-read
+    (``BUG_EXEMPT_STAYS``).
diff -ruN a/model/check_trace.py b/model/check_trace.py
--- a/model/check_trace.py
+++ b/model/check_trace.py
@@ -100,6 +100,12 @@
             reported += 1
         if edge % 10000 == 0:
             print(f"checked {edge} of {last} edges", flush=True)
+
+    # Report what the last edges still held back
+    model.finish()
+    while reported < len(model.findings) and reported < limit:
+        print(f"DISAGREE {model.findings[reported]}")
+        reported += 1
     return model, last, transfers
 
 
diff -ruN a/model/lq_model.py b/model/lq_model.py
--- a/model/lq_model.py
+++ b/model/lq_model.py
@@ -16,6 +16,10 @@
 # Register reads cross into rp_clk, so a value seen this many clk edges
 # before the acknowledge is still a correct answer.
 REGISTER_WINDOW = 64
+# A CTRL write is traced when its handshake ends, which is about 80 clk edges
+# after the queue performed it with the testbench's clocks (rp_clk at nine
+# clk periods), because the handshake crosses into clk and back twice.
+CTRL_WRITE_WINDOW = 128
 # A load that waits this long with rt valid held is reported as stuck.
 STUCK_EDGES = 400
 # The trace cannot time these exactly, so the bounds are generous. A failed
@@ -127,6 +131,10 @@
     # snoop edges whose mark waits for the head test at E+2
     pending_marks: list = field(default_factory=list)
     snooped_mark: bool = False
+    # set by a writeback under CTRL[4], and kept when the field is cleared
+    forced_mark: bool = False
+    # allocated into its thread's empty queue
+    exempt: bool = False
     store_hits: list = field(default_factory=list)
     failed: tuple = None
     clear_sent: int = None
@@ -135,12 +143,15 @@
     ever_marked: bool = False
 
     def marked_before(self, edge):
-        if self.snooped_mark:
+        if self.snooped_mark or self.forced_mark:
             return True
         return any(mark <= edge for mark in self.marks)
 
+    def searched_before(self, edge):
+        return self.snooped_mark or any(mark <= edge for mark in self.marks)
+
     def is_marked(self):
-        return self.snooped_mark or bool(self.marks) or bool(self.pending_marks)
+        return self.snooped_mark or self.forced_mark or bool(self.marks) or bool(self.pending_marks)
 
 
 @dataclass
@@ -213,6 +224,9 @@
         self.in_reset = False
         self.edge_number = 0
         self.rrq_ready = False
+        # Findings that a CTRL write traced later could explain, held for
+        # CTRL_WRITE_WINDOW edges. Each is (edge, text, kind, entry).
+        self.provisional = []
         self.reset_queue()
 
     # state
@@ -225,11 +239,29 @@
         self.counter_high = [0] * 7
         self.counter_events = [[] for _ in range(7)]
         self.ctrl = 0x7
+        self.reread_off_ready = 0
         self.rrq_ready = False
 
     def report(self, text):
         self.findings.append(Finding(self.edge_number, text))
 
+    def report_later(self, text, kind, entry):
+        self.provisional.append((self.edge_number, text, kind, entry))
+
+    def settle(self, last_edge):
+        """Turn held findings from edges up to last_edge into findings."""
+        keep = []
+        for held in self.provisional:
+            if held[0] <= last_edge:
+                self.findings.append(Finding(held[0], held[1]))
+            else:
+                keep.append(held)
+        self.provisional = keep
+
+    def finish(self):
+        """Call after the last edge of a trace."""
+        self.settle(self.edge_number)
+
     @property
     def store_check(self):
         return bool(self.ctrl & 1)
@@ -242,11 +274,17 @@
     def reread_enable(self):
         return bool(self.ctrl & 4)
 
+    @staticmethod
+    def forcing(ctrl):
+        """True when CTRL re-reads every load, which needs CTRL[2] as well as CTRL[4]."""
+        return ctrl & 0x14 == 0x14
+
     # one edge
 
     def edge(self, number, events):
         """Apply every transfer of one rising edge, given as (name, fields) pairs."""
         self.edge_number = number
+        self.settle(number - CTRL_WRITE_WINDOW)
         by_name = {}
         for name, fields in events:
             by_name.setdefault(name, []).append(fields)
@@ -287,6 +325,8 @@
                 self.allocate(thread, fields)
 
         # Apply writebacks, searches and re-read transfers
+        if not self.reread_enable and self.rrq_ready:
+            self.reread_off_ready += 1
         for port in range(3):
             for fields in by_name.get(f"wb{port}", []):
                 self.writeback(fields)
@@ -317,6 +357,8 @@
 
     def apply_reset(self, fields):
         if fields.get("clk", 1) == 0:
+            # a register access pending in the reset is performed after it
+            self.settle(self.edge_number)
             self.in_reset = True
             self.reset_queue()
             self.history.clear()
@@ -424,7 +466,11 @@
             pass
         elif cause in (CAUSE_MISMATCH, CAUSE_ECC):
             if entry.failed is None or entry.failed[0] != cause:
-                self.report(f"cl{thread} tag {tag:x} cause {cause} without that re-read result")
+                text = f"cl{thread} tag {tag:x} cause {cause} without that re-read result"
+                if cause == CAUSE_MISMATCH and entry.ever_marked:
+                    self.report_later(text, "disabled", entry)
+                else:
+                    self.report(text)
         else:
             self.report(f"cl{thread} tag {tag:x} has the unused cause 3")
         for older_linear, older in self.due_hits(state, self.edge_number - STORE_CLEAR_EDGES):
@@ -448,7 +494,13 @@
             self.report(f"rrq tag {fields['tag']:x} for a load that is not written back")
             return
         if not entry.ever_marked:
-            self.report(f"rrq tag {fields['tag']:x} for a load that was never marked")
+            text = f"rrq tag {fields['tag']:x} for a load that was never marked"
+            if entry.exempt:
+                self.report(text)
+            else:
+                self.report_later(text, "mark", entry)
+        if not self.reread_enable and self.reread_off_ready > REREAD_START_EDGES:
+            self.report(f"rrq tag {fields['tag']:x} while the re-read is disabled")
         if state.distance(linear) > 1:
             self.report(f"rrq tag {fields['tag']:x} is neither the head nor the load after it")
         writeback = entry.writeback
@@ -479,6 +531,7 @@
         else:
             entry.marks = [mark for mark in entry.marks if mark > entry.reread_edge]
             entry.snooped_mark = False
+            entry.forced_mark = False
 
     # retirement
 
@@ -507,7 +560,7 @@
                     break
                 if entry.writeback is None:
                     continue
-                if entry.snooped_mark or entry.marks:
+                if entry.snooped_mark or entry.forced_mark or entry.marks:
                     target = entry
                     break
         if target is None:
@@ -542,8 +595,10 @@
             return
         if entry.writeback.edge > edge - WRITEBACK_MARGIN:
             self.report(f"{name} retires {edge - entry.writeback.edge} edges after its writeback")
-        if entry.marked_before(edge - SEARCH_MARGIN):
+        if entry.searched_before(edge - SEARCH_MARGIN):
             self.report(f"{name} retires marked")
+        elif entry.marked_before(edge - SEARCH_MARGIN):
+            self.report_later(f"{name} retires marked by CTRL[4]", "mark", entry)
         if any(hit <= edge - SEARCH_MARGIN for hit in entry.store_hits):
             self.report(f"{name} retires after a store hit at edge {min(entry.store_hits)}")
         if entry.clear_sent is not None:
@@ -577,12 +632,14 @@
         if state.count() + count > self.entries_per_thread:
             self.report(f"al{thread} allocates {count} into a queue holding {state.count()}")
             return
+        empty = state.count() == 0
         for slot in range(count):
             tag = state.tag_of(state.tail, state.gen)
             given = fields.get(f"tag{slot}")
             if given is not None and given != tag:
                 self.report(f"al{thread} tag{slot} is {given:x}, expected {tag:x}")
-            state.slots[state.tail] = Entry(tag=tag, alloc_edge=self.edge_number)
+            state.slots[state.tail] = Entry(tag=tag, alloc_edge=self.edge_number,
+                                            exempt=empty and slot == 0)
             state.tail = (state.tail + 1) % state.span()
 
     # writeback and searches
@@ -599,7 +656,8 @@
                                     ecc=fields["ecc"], offset=fields["offset"], size=fields["size"],
                                     rob=fields["rob"], snooped=bool(fields.get("snooped", 0)))
         entry.snooped_mark = entry.writeback.snooped
-        entry.ever_marked = entry.writeback.snooped
+        entry.forced_mark = self.forcing(self.ctrl) and not entry.exempt
+        entry.ever_marked = entry.snooped_mark or entry.forced_mark
 
     def store(self, fields):
         if not self.store_check:
@@ -647,12 +705,42 @@
         self.counter_high[index] += 1
         self.counter_events[index].append(self.edge_number)
 
+    def write_ctrl(self, value):
+        old = self.ctrl
+        self.ctrl = value
+        window_start = self.edge_number - CTRL_WRITE_WINDOW
+
+        # Loosen the marks of writebacks that may have seen either value
+        if self.forcing(old) != self.forcing(value):
+            for state in self.threads:
+                for entry in state.slots.values():
+                    if entry.writeback is not None and entry.writeback.edge > window_start and not entry.exempt:
+                        entry.forced_mark = False
+                        entry.ever_marked = True
+
+        # Drop held findings that the write explains
+        keep = []
+        for held in self.provisional:
+            edge, _, kind, entry = held
+            if edge <= window_start:
+                keep.append(held)
+            elif kind == "mark" and self.forcing(old) != self.forcing(value) and not entry.exempt \
+                    and entry.writeback is not None and entry.writeback.edge > window_start:
+                continue
+            elif kind == "disabled" and old & 4 and not value & 4:
+                continue
+            else:
+                keep.append(held)
+        self.provisional = keep
+        if old & 4 and not value & 4:
+            self.reread_off_ready = 0
+
     def register_access(self, fields):
         address = fields["addr"]
         if fields.get("write", 0):
             # the write lands at an edge inside the window, so events just before it may survive
             if address == 0:
-                self.ctrl = fields["wdata"] & 0xF
+                self.write_ctrl(fields["wdata"] & 0x1F)
             elif 2 <= address <= 8:
                 index = address - 2
                 recent = [edge for edge in self.counter_events[index]
diff -ruN a/model/murphi/lq_pipeline.m b/model/murphi/lq_pipeline.m
--- a/model/murphi/lq_pipeline.m
+++ b/model/murphi/lq_pipeline.m
@@ -12,6 +12,11 @@
   BUG_MARK_LATE : 0;
   BUG_NO_GEN_CHECK : 0;
   BUG_MATCH_CLEARS_MARK : 0;
+  REREAD_ALL : 0;
+  ALWAYS_MISMATCH : 0;
+  BUG_NO_EXEMPTION : 0;
+  BUG_EXEMPT_STAYS : 0;
+  PROMPT_RETIREMENT : 0;
 
 type
   index_t : 0..N-1;
@@ -21,6 +26,7 @@
   addr_t : 0..1;
   age_t : 0..4;
   duty_t : 0..5;
+  clears_t : 0..3;
   reread_t : enum { RR_IDLE, RR_DECIDE, RR_READ, RR_LOAD, RR_REQUEST, RR_WAIT };
 
   entry_t : record
@@ -35,7 +41,8 @@
   end;
 
   -- checker view of one entry: duties count edges since the search that
-  -- created them, plus one, and saturate
+  -- created them, plus one, and saturate. first marks a load allocated into
+  -- the empty queue, and forced a mark of the field still owed a re-read.
   ghost_t : record
     own : boolean;
     wb_age : age_t;
@@ -43,6 +50,8 @@
     late_duty : duty_t;
     struck : duty_t;
     sent : boolean;
+    first : boolean;
+    forced : boolean;
   end;
 
   recent_store_t : record
@@ -82,6 +91,7 @@
   rr_state : reread_t;
   rr_index : index_t;
   rr_gen : gen_t;
+  exempt : boolean;
 
   -- environment: load pipe, reorder buffer and L1. A load may present its
   -- writeback with snooped set once a snoop to its line has been accepted
@@ -103,6 +113,11 @@
 
   ghost : array [index_t] of ghost_t;
 
+  -- clears of the load at each position since a load last retired from it.
+  -- A replay is allocated at the position of the load that was cleared, so
+  -- it inherits the count.
+  clears : array [pos_t] of clears_t;
+
   -- inputs that the environment may present at the next edge, kept in the
   -- state so that the rule guards stay cheap
   west_ok : array [0..10] of boolean;
@@ -201,6 +216,8 @@
   ghost[i].late_duty := 0;
   ghost[i].struck := 0;
   ghost[i].sent := false;
+  ghost[i].first := false;
+  ghost[i].forced := false;
 end;
 
 procedure Age(var d : duty_t);
@@ -224,6 +241,12 @@
   if ghost[i].struck != 0 then
     error "a load hit by a store retires";
   endif;
+  if ghost[i].forced then
+    error "a load marked by the field retires without a matching re-read";
+  endif;
+  if ALWAYS_MISMATCH = 1 then
+    clears[(head + Offset(i)) % P] := 0;
+  endif;
   Free(i);
 end;
 
@@ -248,6 +271,7 @@
   next_ready : boolean;
   visible : boolean;
   search_addr : addr_t;
+  forced : boolean;
 begin
   -- age the checker duties
   for j : index_t do
@@ -345,6 +369,9 @@
     retired := rt_request;
     head := (head + retired) % P;
     rt_request := 0;
+    if BUG_EXEMPT_STAYS = 0 then
+      exempt := false;
+    endif;
   endif;
 
   -- re-read result
@@ -360,6 +387,7 @@
       endif;
       ghost[rr_index].duty := ghost[rr_index].late_duty;
       ghost[rr_index].late_duty := 0;
+      ghost[rr_index].forced := false;
     else
       entry[rr_index].held := true;
       if !candidate_valid | Older(rr_index, candidate) then
@@ -391,6 +419,12 @@
     owed_valid := true;
     owed_pos := (head + Offset(clear_index)) % P;
     clear_valid := false;
+    if ALWAYS_MISMATCH = 1 then
+      if clears[owed_pos] = 2 then
+        error "a load is cleared a third time";
+      endif;
+      clears[owed_pos] := clears[owed_pos] + 1;
+    endif;
   endif;
   if candidate_valid then
     if !clear_valid | Older(candidate, clear_index) then
@@ -449,9 +483,14 @@
   if wb_in_valid then
     if entry[wb_in_index].allocated & !entry[wb_in_index].executed
        & (entry[wb_in_index].gen = wb_in_gen | BUG_NO_GEN_CHECK = 1) then
+      forced := REREAD_ALL = 1
+                & !(exempt & Offset(wb_in_index) = 0 & BUG_NO_EXEMPTION = 0);
       entry[wb_in_index].executed := true;
       entry[wb_in_index].addr := wb_in_addr;
-      entry[wb_in_index].marked := wb_in_snooped;
+      entry[wb_in_index].marked := wb_in_snooped | forced;
+      if REREAD_ALL = 1 then
+        ghost[wb_in_index].forced := !ghost[wb_in_index].first;
+      endif;
       entry[wb_in_index].age := 0;
       ghost[wb_in_index].own := !wb_in_stale;
       ghost[wb_in_index].wb_age := 1;
@@ -552,6 +591,14 @@
           undefine owed_pos;
         endif;
       endif;
+      -- the loads allocated after this flush are new, not replays
+      if ALWAYS_MISMATCH = 1 then
+        for p : pos_t do
+          if Distance(p) >= Distance(flush_pos) then
+            clears[p] := 0;
+          endif;
+        endfor;
+      endif;
     endif;
     for j : index_t do
       if Live(j) & Offset(j) >= Distance(flush_pos) then
@@ -582,8 +629,19 @@
         Free(j);
       endif;
     endfor;
+    if Distance(flush_pos) = 0 then
+      exempt := false;
+    endif;
     tail := flush_pos;
     gen := (gen + 1) % 4;
+    -- the load pipe cancels a late writeback before the generation comes
+    -- round to its tag
+    if stale_wb_valid & stale_wb_gen = gen then
+      stale_wb_valid := false;
+      undefine stale_wb_index;
+      undefine stale_wb_gen;
+      undefine stale_wb_addr;
+    endif;
     if rt_request != 0 & Distance(flush_pos) < rt_request then
       rt_request := 0;
     endif;
@@ -592,6 +650,10 @@
     for n : 1..2 do
       if n <= other then
         i := tail % N;
+        if n = 1 & Count() = 0 & REREAD_ALL = 1 then
+          exempt := true;
+          ghost[i].first := true;
+        endif;
         entry[i].allocated := true;
         entry[i].gen := gen;
         snoop_since_alloc[i] := false;
@@ -672,7 +734,7 @@
     west_ok[4 + k] := waiting & snoop_since_alloc[k];
   endfor;
   west_ok[7] := stale_wb_valid;
-  west_ok[8] := rr_state = RR_WAIT;
+  west_ok[8] := rr_state = RR_WAIT & ALWAYS_MISMATCH = 0;
   west_ok[9] := rr_state = RR_WAIT;
   west_ok[10] := stale_rrs;
 
@@ -696,6 +758,20 @@
   other_ok[10] := rt_request = 0 & count >= 2 & !owed_valid & StoreGuard(2);
   other_ok[23] := snoops_left != 0;
   other_ok[24] := snoops_left != 0;
+
+  -- a prompt reorder buffer asks only for written-back loads, and asks for
+  -- a written-back head at once
+  if PROMPT_RETIREMENT = 1 then
+    other_ok[9] := other_ok[9] & entry[At(0)].executed;
+    other_ok[10] := other_ok[10] & entry[At(0)].executed & entry[At(1)].executed;
+    if other_ok[9] then
+      for k : 0..24 do
+        if k != 9 & k != 10 then
+          other_ok[k] := false;
+        endif;
+      endfor;
+    endif;
+  endif;
 end;
 
 function Drained() : boolean;
@@ -714,6 +790,8 @@
   west := 0;
   if west_ok[8] then
     west := 8;
+  elsif west_ok[9] then
+    west := 9;
   elsif west_ok[10] then
     west := 10;
   elsif west_ok[7] then
@@ -761,6 +839,10 @@
   clear_valid := false;
   rt_ready := true;
   rr_state := RR_IDLE;
+  exempt := false;
+  for p : pos_t do
+    clears[p] := 0;
+  endfor;
   stale_wb_valid := false;
   stale_rrs := false;
   rt_request := 0;
diff -ruN a/model/run_models.sh b/model/run_models.sh
--- a/model/run_models.sh
+++ b/model/run_models.sh
@@ -113,5 +113,16 @@
 run_model lq_pipeline pipeline_no_gen_check "a load retires without its own writeback" BUG_NO_GEN_CHECK=1 STORES=0 SNOOPS=0
 run_model lq_pipeline pipeline_match_clears_mark "$snoop_error" BUG_MATCH_CLEARS_MARK=1 STORES=0 SNOOPS=2
 
+# Re-read every load, with ordinary traffic and with a re-read that always fails
+third_clear="a load is cleared a third time"
+run_model lq_pipeline pipeline_reread_all_mixed pass REREAD_ALL=1 ALLOCS=3 STORES=1 SNOOPS=1
+run_model lq_pipeline pipeline_reread_all_failing pass REREAD_ALL=1 ALWAYS_MISMATCH=1 PROMPT_RETIREMENT=1 ALLOCS=8 STORES=0 SNOOPS=0
+run_model lq_pipeline pipeline_no_exemption "$third_clear" REREAD_ALL=1 ALWAYS_MISMATCH=1 PROMPT_RETIREMENT=1 BUG_NO_EXEMPTION=1 ALLOCS=4 STORES=0 SNOOPS=0
+run_model lq_pipeline pipeline_exempt_stays "a load marked by the field retires" REREAD_ALL=1 BUG_EXEMPT_STAYS=1 STORES=0 SNOOPS=0
+
+# A reorder buffer that holds a written-back head back, to pair it with the
+# replay behind it, lets a load be cleared a third time
+run_model lq_pipeline pipeline_reread_all_paired "$third_clear" REREAD_ALL=1 ALWAYS_MISMATCH=1 ALLOCS=4 STORES=0 SNOOPS=0
+
 echo "models: $passed passed, $failed failed"
 [ "$failed" -eq 0 ]
diff -ruN a/model/test_lq_model.py b/model/test_lq_model.py
--- a/model/test_lq_model.py
+++ b/model/test_lq_model.py
@@ -31,6 +31,7 @@
         last = max(script) if last is None else last
         for edge in range(1, last + 1):
             self.model.edge(edge, script.get(edge, []))
+        self.model.finish()
         return [str(finding) for finding in self.model.findings]
 
 
@@ -387,6 +388,211 @@
         self.assertTrue(any("while the queue is in reset" in text for text in findings), findings)
 
 
+def write_ctrl(value):
+    return ("reg", {"write": 1, "addr": 0, "wdata": value, "rdata": 0})
+
+
+def read_ctrl(value):
+    return ("reg", {"write": 0, "addr": 0, "wdata": 0, "rdata": value})
+
+
+def reread(thread, tag_value, line=0x1000, rob=1):
+    return ("rrq", {"thread": thread, "tag": tag_value, "line": line, "offset": 0, "size": 3, "rob": rob})
+
+
+class RereadEveryLoadTest(unittest.TestCase):
+    def pair(self, ctrl=0x17):
+        return {
+            1: [level(), write_ctrl(ctrl)],
+            100: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
+            102: [writeback(0, tag(0)), ("wb1", writeback(0, tag(1))[1])],
+            110: [("rt0", {"n": 2})],
+            111: [("cr0", {"count": 2})],
+        }
+
+    def test_field_resets_to_zero(self):
+        print("CTRL[4] reset value")
+        self.assertEqual(Sequence().run({1: [read_ctrl(0x07)]}), [])
+        findings = Sequence().run({1: [read_ctrl(0x17)]})
+        self.assertEqual(findings, ["edge 1: CTRL read 17, expected 7"])
+        script = self.pair()
+        script[50] = [("rst", {"clk": 0, "rp": 0})]
+        script[60] = [("rst", {"clk": 1, "rp": 1})]
+        script[70] = [read_ctrl(0x07)]
+        self.assertEqual(Sequence().run(script), [])
+
+    def test_register_port_reset_keeps_the_field(self):
+        print("CTRL[4] kept through a register port reset")
+        script = self.pair()
+        script[50] = [("rst", {"clk": 1, "rp": 0})]
+        script[60] = [("rst", {"clk": 1, "rp": 1})]
+        script[70] = [read_ctrl(0x17)]
+        findings = Sequence().run(script)
+        self.assertEqual(findings, ["edge 110: rt0 tag 1 retires marked by CTRL[4]"])
+
+    def test_forced_mark_needs_a_reread(self):
+        print("forced mark on every writeback but the exempt one")
+        findings = Sequence().run(self.pair())
+        self.assertEqual(findings, ["edge 110: rt0 tag 1 retires marked by CTRL[4]"])
+        script = self.pair()
+        script[104] = [reread(0, tag(1))]
+        script[106] = [("rrs", {"thread": 0, "tag": tag(1), "data": 0x5A5A})]
+        del script[110], script[111]
+        script[112] = [("rt0", {"n": 2})]
+        script[113] = [("cr0", {"count": 2})]
+        self.assertEqual(Sequence().run(script), [])
+
+    def test_forced_mark_starts_a_reread(self):
+        print("missing re-read of a forced mark")
+        script = self.pair()
+        script[1] = [level(rt0=1, rt0two=1), write_ctrl(0x17)]
+        del script[110], script[111]
+        findings = Sequence().run(script, last=140)
+        self.assertIn("edge 118: thread 0: no re-read request for the marked tag 1 while rt0 waits", findings)
+
+    def test_failing_split_load_retires_as_an_exempt_replay(self):
+        print("split load across a page under CTRL = 0x17")
+        split = {"line": 0x103F, "offset": 60}
+        script = {
+            1: [level(), write_ctrl(0x17)],
+            100: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
+            102: [writeback(0, tag(0)), ("wb1", writeback(0, tag(1), **split)[1])],
+            110: [("rt0", {"n": 1})],
+            111: [("cr0", {"count": 1})],
+            114: [("rrq", {"thread": 0, "tag": tag(1), "line": 0x103F, "offset": 60, "size": 3, "rob": 1})],
+            116: [("rrs", {"thread": 0, "tag": tag(1), "data": 0x5A5A})],
+            120: [("cl0", {"tag": tag(1), "cause": 1})],
+            121: [("fl0", {"pos": 1}), ("al0", {"n": 1, "tag0": tag(1, gen=1)})],
+            122: [("cr0", {"count": 1})],
+            124: [writeback(0, tag(1, gen=1), **split)],
+            130: [("rt0", {"n": 1})],
+            131: [("cr0", {"count": 1})],
+        }
+        self.assertEqual(Sequence().run(script), [])
+        script[126] = [("rrq", {"thread": 0, "tag": tag(1, gen=1), "line": 0x103F, "offset": 60, "size": 3,
+                                "rob": 1})]
+        findings = Sequence().run(script)
+        self.assertIn("edge 126: rrq tag 101 for a load that was never marked", findings)
+
+    def test_exempt_load_is_not_reread(self):
+        print("no re-read for the exempt load")
+        script = self.pair()
+        script[104] = [reread(0, tag(0))]
+        findings = Sequence().run(script)
+        self.assertIn("edge 104: rrq tag 0 for a load that was never marked", findings)
+
+    def test_field_marks_nothing_with_the_reread_disabled(self):
+        print("CTRL = 0x13 marks nothing")
+        self.assertEqual(Sequence().run(self.pair(0x13)), [])
+        self.assertEqual(Sequence().run(self.pair(0x07)), [])
+
+    def exemption_script(self, same_edge):
+        script = {
+            1: [level(), write_ctrl(0x17)],
+            100: [("al0", {"n": 1, "tag0": tag(0)})],
+            102: [writeback(0, tag(0))],
+            110: same_edge,
+            111: [("cr0", {"count": 1})],
+        }
+        return script
+
+    def test_exemption_passes_to_a_load_allocated_as_the_queue_empties(self):
+        print("exemption at the edge of a retirement or a flush from the head")
+        for same_edge, new_tag in (([("rt0", {"n": 1})], tag(1)),
+                                   ([("fl0", {"pos": 0})], tag(0, gen=1))):
+            script = self.exemption_script(same_edge + [("al0", {"n": 1, "tag0": new_tag})])
+            script[112] = [writeback(0, new_tag)]
+            script[120] = [("rt0", {"n": 1})]
+            script[121] = [("cr0", {"count": 1})]
+            self.assertEqual(Sequence().run(script), [], same_edge)
+
+    def test_exemption_ends_with_its_load(self):
+        print("the load behind a retired exempt load is not exempt")
+        script = {
+            1: [level(), write_ctrl(0x17)],
+            100: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
+            102: [writeback(0, tag(0)), ("wb1", writeback(0, tag(1))[1])],
+            110: [("rt0", {"n": 1}), ("al0", {"n": 1, "tag0": tag(2)})],
+            111: [("cr0", {"count": 1})],
+            112: [writeback(0, tag(2))],
+            120: [("rt0", {"n": 2})],
+            121: [("cr0", {"count": 2})],
+        }
+        findings = Sequence().run(script)
+        self.assertEqual(findings, ["edge 120: rt0 tag 1 retires marked by CTRL[4]",
+                                    "edge 120: rt0 tag 2 retires marked by CTRL[4]"])
+
+    def test_flush_behind_the_exempt_load_keeps_its_exemption(self):
+        print("flush behind the exempt load")
+        script = {
+            1: [level(), write_ctrl(0x17)],
+            100: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
+            101: [("fl0", {"pos": 1})],
+            102: [("cr0", {"count": 1}), ("al0", {"n": 1, "tag0": tag(1, gen=1)})],
+            104: [writeback(0, tag(0)), ("wb1", writeback(0, tag(1, gen=1))[1])],
+            110: [("rt0", {"n": 2})],
+            111: [("cr0", {"count": 2})],
+        }
+        findings = Sequence().run(script)
+        self.assertEqual(findings, ["edge 110: rt0 tag 101 retires marked by CTRL[4]"])
+
+    def marked_then_written(self, value):
+        return {
+            1: [level(), write_ctrl(0x17)],
+            2: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
+            4: [writeback(0, tag(0)), ("wb1", writeback(0, tag(1))[1])],
+            200: [write_ctrl(value)],
+        }
+
+    def test_marks_survive_clearing_the_field(self):
+        print("CTRL = 0x07 with forced marks left")
+        script = self.marked_then_written(0x07)
+        script[210] = [("rt0", {"n": 2})]
+        script[211] = [("cr0", {"count": 2})]
+        findings = Sequence().run(script)
+        self.assertEqual(findings, ["edge 210: rt0 tag 1 retires marked by CTRL[4]"])
+        script = self.marked_then_written(0x07)
+        script[206] = [reread(0, tag(1))]
+        script[208] = [("rrs", {"thread": 0, "tag": tag(1), "data": 0x5A5A})]
+        script[212] = [("rt0", {"n": 2})]
+        script[213] = [("cr0", {"count": 2})]
+        self.assertEqual(Sequence().run(script), [])
+
+    def test_reread_disabled_clears_forced_marks_without_a_request(self):
+        print("CTRL = 0x13 with forced marks left")
+        script = self.marked_then_written(0x13)
+        script[210] = [("cl0", {"tag": tag(1), "cause": 1})]
+        script[211] = [("fl0", {"pos": 1})]
+        script[212] = [("cr0", {"count": 1})]
+        self.assertEqual(Sequence().run(script, last=250), [])
+        script[240] = [reread(0, tag(0))]
+        findings = Sequence().run(script, last=250)
+        self.assertIn("edge 240: rrq tag 0 while the re-read is disabled", findings)
+
+    def test_write_traced_after_the_edge_that_it_explains(self):
+        print("CTRL write traced after its effect")
+        script = self.marked_then_written(0x13)
+        script[200] = [("cl0", {"tag": tag(1), "cause": 1})]
+        script[201] = [("fl0", {"pos": 1})]
+        script[202] = [("cr0", {"count": 1})]
+        script[210] = [write_ctrl(0x13)]
+        self.assertEqual(Sequence().run(script), [])
+        del script[210]
+        findings = Sequence().run(script, last=300)
+        self.assertEqual(findings, ["edge 200: cl0 tag 1 cause 1 without that re-read result"])
+        script = {
+            1: [level()],
+            100: [("al0", {"n": 2, "tag0": tag(0), "tag1": tag(1)})],
+            102: [writeback(0, tag(0)), ("wb1", writeback(0, tag(1))[1])],
+            108: [reread(0, tag(1))],
+            120: [write_ctrl(0x17)],
+        }
+        self.assertEqual(Sequence().run(script), [])
+        del script[120]
+        findings = Sequence().run(script, last=200)
+        self.assertEqual(findings, ["edge 108: rrq tag 1 for a load that was never marked"])
+
+
 class TraceTest(unittest.TestCase):
     LOG = [
         "progress line that the checker skips",
