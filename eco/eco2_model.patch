--- a/model/README.rst
+++ b/model/README.rst
@@ -89,7 +89,7 @@
        the first edge at which ``clT_ready`` is high
    * - ``rp_``
      - CTRL, the occupancy in STATUS, the clear counters and the corrected
-       count read back values that the queue held within the last 64 edges
+       count read back values that the queue held within the last 128 edges
    * - resets
      - no transfer while ``rst_n`` is low
    * - retirement stall
@@ -108,7 +108,10 @@
 * the idle bits of STATUS, because they follow work in flight that the trace
   does not show;
 * register values across a write or a change of CTRL, which are accepted
-  within a window of 64 edges;
+  within a window of 128 edges, which holds the whole handshake of an access
+  (about 80 edges from the access to the bench's trace line); the window
+  accepts a write at an event's edge under the ECO 2 rule and under the
+  released rule alike;
 * a request withdrawn by a flush, which the L1 can still take one edge later,
   is accepted without a check;
 * the data that a retired load returns, which the testbench's own
--- a/model/lq_model.py
+++ b/model/lq_model.py
@@ -13,9 +13,11 @@
 WRITEBACK_MARGIN = 4
 # A store accepted at E is sampled as a clear at E+4 by the reorder buffer.
 STORE_CLEAR_EDGES = 4
-# Register reads cross into rp_clk, so a value seen this many clk edges
-# before the acknowledge is still a correct answer.
-REGISTER_WINDOW = 64
+# Register accesses cross into rp_clk, and the bench traces an access once its
+# handshake has ended, about 80 clk edges after the access, so a value seen
+# this many clk edges before the trace line is still a correct answer. A write
+# keeps the events of its own edge, so every event in the window may survive it.
+REGISTER_WINDOW = 128
 # A load that waits this long with rt valid held is reported as stuck.
 STUCK_EDGES = 400
 # The trace cannot time these exactly, so the bounds are generous. A failed
@@ -650,7 +652,7 @@
     def register_access(self, fields):
         address = fields["addr"]
         if fields.get("write", 0):
-            # the write lands at an edge inside the window, so events just before it may survive
+            # the write lands at an edge inside the window, and the events of that edge and after it survive
             if address == 0:
                 self.ctrl = fields["wdata"] & 0xF
             elif 2 <= address <= 8:
--- a/model/test_lq_model.py
+++ b/model/test_lq_model.py
@@ -369,7 +369,7 @@
             11: [("cr0", {"count": 1})],
             100: [("reg", {"write": 0, "addr": 2, "wdata": 0, "rdata": 1})],
             101: [("reg", {"write": 0, "addr": 5, "wdata": 0, "rdata": 0})],
-            102: [("reg", {"write": 1, "addr": 2, "wdata": 0, "rdata": 0})],
+            202: [("reg", {"write": 1, "addr": 2, "wdata": 0, "rdata": 0})],
             300: [("reg", {"write": 0, "addr": 2, "wdata": 0, "rdata": 0})],
             301: [("reg", {"write": 0, "addr": 2, "wdata": 0, "rdata": 1})],
             302: [("reg", {"write": 0, "addr": 9, "wdata": 0, "rdata": 0})],
