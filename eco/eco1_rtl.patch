diff -ru a/rtl/ibaneta_lq.sv b/rtl/ibaneta_lq.sv
--- a/rtl/ibaneta_lq.sv
+++ b/rtl/ibaneta_lq.sv
@@ -146,6 +146,10 @@
   logic ctrl_snoop_check;
   logic ctrl_reread;
   logic gate_override;
+  logic ctrl_reread_all;
+  logic reread_all;
+  logic [1:0]      exempt_valid;
+  logic [1:0][6:0] exempt_index;
 
   logic [2:0]       wbq_valid;
   logic [2:0]       wbq_thread;
@@ -246,12 +250,16 @@
     .ctrl_snoop_check (ctrl_snoop_check),
     .ctrl_reread      (ctrl_reread),
     .gate_override    (gate_override),
+    .ctrl_reread_all  (ctrl_reread_all),
     .clear_event      (clear_event),
     .ecc_corrected    (ecc_corrected),
     .occupancy        (occupancy),
     .idle             (idle)
   );
 
+  // Re-read every load only while the re-read itself is enabled
+  assign reread_all = ctrl_reread & ctrl_reread_all;
+
   // Writeback ports, banks and retire-check datapath
   lq_datapath #(
     .ENTRIES_PER_THREAD (EPT)
@@ -260,6 +268,9 @@
     .rst_sync_n    (rst_sync_n),
     .scan_en       (scan_en),
     .gate_override (gate_override),
+    .reread_all    (reread_all),
+    .exempt_valid  (exempt_valid),
+    .exempt_index  (exempt_index),
     .wb0_valid     (wb0_valid),
     .wb0_ready     (wb0_ready),
     .wb0_thread    (wb0_thread),
@@ -495,9 +506,12 @@
       .occupancy        (occupancy[t]),
       .empty            (empty[t]),
       .idle             (idle[t]),
-      .reread_busy      (reread_busy[t])
+      .reread_busy      (reread_busy[t]),
+      .exempt           (exempt_valid[t])
     );
 
+    assign exempt_index[t] = head[6:0];
+
     lq_compare_slice #(
       .ENTRIES_PER_THREAD (EPT),
       .THREAD             (t)
diff -ru a/rtl/lq_datapath.sv b/rtl/lq_datapath.sv
--- a/rtl/lq_datapath.sv
+++ b/rtl/lq_datapath.sv
@@ -7,6 +7,9 @@
   input  logic             rst_sync_n,
   input  logic             scan_en,
   input  logic             gate_override,
+  input  logic             reread_all,
+  input  logic [1:0]       exempt_valid,
+  input  logic [1:0][6:0]  exempt_index,
 
   input  logic             wb0_valid,
   output logic             wb0_ready,
@@ -126,6 +129,16 @@
   assign wb_thread = {wb2_thread, wb1_thread, wb0_thread};
   assign wb_tag = {wb2_tag, wb1_tag, wb0_tag};
   assign wb_snooped = {wb2_snooped, wb1_snooped, wb0_snooped};
+
+  // Mark every writeback while every load is re-read, but that of the load exempt in its thread
+  logic [PORTS-1:0] forced_mark;
+
+  always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      forced_mark[p] = reread_all
+                     & ~(exempt_valid[wb_thread[p]] & (wb_tag[p][6:0] == exempt_index[wb_thread[p]]));
+    end
+  end
   assign wb_payload[0] = {wb0_rob, wb0_size, wb0_offset, wb0_ecc, wb0_data, wb0_line};
   assign wb_payload[1] = {wb1_rob, wb1_size, wb1_offset, wb1_ecc, wb1_data, wb1_line};
   assign wb_payload[2] = {wb2_rob, wb2_size, wb2_offset, wb2_ecc, wb2_data, wb2_line};
@@ -287,7 +300,7 @@
         thread_q <= wb_thread[p];
         tag_q <= wb_tag[p];
         stamp_q <= stamp_count;
-        snooped_q <= wb_snooped[p];
+        snooped_q <= wb_snooped[p] | forced_mark[p];
         bank_q <= bank_id(int'(wb_thread[p]), bank_of(wb_tag[p][6:0]));
         word_q <= word_of(wb_tag[p][6:0]);
         payload_q <= wb_payload[p];
diff -ru a/rtl/lq_register_file.sv b/rtl/lq_register_file.sv
--- a/rtl/lq_register_file.sv
+++ b/rtl/lq_register_file.sv
@@ -7,7 +7,7 @@
 
   input  logic            write_strobe,
   input  logic [5:0]      address,
-  input  logic [3:0]      write_data,
+  input  logic [4:0]      write_data,
   output logic [31:0]     read_data,
 
   input  logic [1:0][2:0] clear_event,
@@ -18,12 +18,13 @@
   output logic            ctrl_store_check,
   output logic            ctrl_snoop_check,
   output logic            ctrl_reread,
-  output logic            gate_override
+  output logic            gate_override,
+  output logic            ctrl_reread_all
 );
 
   localparam int COUNTERS = 7;
 
-  logic [3:0]                  control;
+  logic [4:0]                  control;
   logic [COUNTERS-1:0][31:0]   counter;
   logic [COUNTERS-1:0][1:0]    increment;
   logic                        counter_clk;
@@ -32,11 +33,12 @@
   assign ctrl_snoop_check = control[1];
   assign ctrl_reread = control[2];
   assign gate_override = control[3];
+  assign ctrl_reread_all = control[4];
 
   // Control register
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      control <= 4'h7;
+      control <= 5'h07;
     end else if (write_strobe && address == 6'd0) begin
       control <= write_data;
     end
@@ -77,7 +79,7 @@
   always_comb begin
     read_data = '0;
     if (address == 6'd0) begin
-      read_data = {28'd0, control};
+      read_data = {27'd0, control};
     end
     if (address == 6'd1) begin
       read_data = {14'd0, idle[1], idle[0], occupancy[1], occupancy[0]};
diff -ru a/rtl/lq_register_port.sv b/rtl/lq_register_port.sv
--- a/rtl/lq_register_port.sv
+++ b/rtl/lq_register_port.sv
@@ -23,21 +23,22 @@
   output logic            ctrl_store_check,
   output logic            ctrl_snoop_check,
   output logic            ctrl_reread,
-  output logic            gate_override
+  output logic            gate_override,
+  output logic            ctrl_reread_all
 );
 
   // rp_clk side
   logic        request_q;
   logic        write_q;
   logic [5:0]  address_q;
-  logic [3:0]  write_data_q;
+  logic [4:0]  write_data_q;
   logic        ack_seen;
   logic        rp_ack_q;
   logic [31:0] rdata_q;
 
   // Only the control register keeps written bits
   logic        unused_write_data;
-  assign unused_write_data = ^rp_wdata[31:4];
+  assign unused_write_data = ^rp_wdata[31:5];
 
   // clk side
   logic        request_seen;
@@ -58,7 +59,7 @@
   always_ff @(posedge rp_clk) begin
     write_q <= rp_write;
     address_q <= rp_addr;
-    write_data_q <= rp_wdata[3:0];
+    write_data_q <= rp_wdata[4:0];
   end
 
   // Bring the request into clk
@@ -103,7 +104,8 @@
     .ctrl_store_check (ctrl_store_check),
     .ctrl_snoop_check (ctrl_snoop_check),
     .ctrl_reread      (ctrl_reread),
-    .gate_override    (gate_override)
+    .gate_override    (gate_override),
+    .ctrl_reread_all  (ctrl_reread_all)
   );
 
   // Bring the acknowledge back into rp_clk
diff -ru a/rtl/lq_thread.sv b/rtl/lq_thread.sv
--- a/rtl/lq_thread.sv
+++ b/rtl/lq_thread.sv
@@ -59,7 +59,8 @@
   output logic [7:0]                         occupancy,
   output logic                               empty,
   output logic                               idle,
-  output logic                               reread_busy
+  output logic                               reread_busy,
+  output logic                               exempt
 );
 
   localparam int EPT = ENTRIES_PER_THREAD;
@@ -97,6 +98,9 @@
   logic [1:0] retire_count;
   logic [1:0] gen_next;
   logic [7:0] flush_count;
+  logic [7:0] head_next;
+  logic       lands_at_head;
+  logic       exempt_q;
 
   logic       flush_fire;
   logic [7:0] head_plus_1;
@@ -197,6 +201,8 @@
   assign flush_count = ((tail[7] ^ fl_pos[7]) ? tail_lap : {1'b0, tail[6:0]}) - {1'b0, fl_pos[6:0]};
 
   // Advance head, tail and generation
+  assign head_next = advance(head_q, retire_count);
+
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       head_q <= 8'd0;
@@ -207,7 +213,7 @@
       pending_gen <= 2'd0;
       cr_count_q <= 8'd0;
     end else begin
-      head_q <= advance(head_q, retire_count);
+      head_q <= head_next;
       gen_q <= gen_next;
       tail_start_q <= tail_base;
       pending_valid <= alloc_fire;
@@ -237,6 +243,24 @@
   assign pending_index = tail_start_q[6:0];
 
   assign head = head_q;
+
+  // Exempt the load allocated into an empty queue from forced marks
+  // After this edge's retirement and flush, the queue is empty exactly when the next head equals the position at
+  // which this edge's allocation lands. The flag then follows that allocation, and otherwise clears when its load
+  // retires or is flushed.
+  assign lands_at_head = head_next == tail_base;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      exempt_q <= 1'b0;
+    end else if (lands_at_head) begin
+      exempt_q <= alloc_fire;
+    end else if (retire_fire) begin
+      exempt_q <= 1'b0;
+    end
+  end
+
+  assign exempt = exempt_q;
   assign empty = head_q == tail;
   assign occupancy = distance(tail, head_q);
   assign idle = empty & ~reread_busy;
