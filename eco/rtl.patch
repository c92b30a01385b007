--- rtl/frome_sf.sv
+++ rtl/frome_sf.sv
@@ -105,6 +105,8 @@
   logic [3:0][7:0]   snp_issue_sig_index;
   logic [3:0]        upd_accepted;
   logic [3:0]        upd_accepted_thread;
+  logic              snp_taken;
+  logic [3:0]        upd_taken;
   logic [3:0]        core_block;
   logic [THREADS-1:0] thread_active;
   logic [THREADS-1:0] thread_epoch;
@@ -130,6 +132,9 @@
   logic [15:0]       csr_rdata;
 
   // FRONT END
+  assign snp_taken = snp_req_valid & snp_req_ready;
+  assign upd_taken = {upd3_valid, upd2_valid, upd1_valid, upd0_valid} & {upd3_ready, upd2_ready, upd1_ready, upd0_ready};
+
   sf_frontend #(.SIG_BITS(SIG_BITS)) u_frontend (
     .clk                 (clk),
     .rst                 (rst),
@@ -188,6 +193,9 @@
     .snp_issue_sig_index   (snp_issue_sig_index),
     .upd_accepted          (upd_accepted),
     .upd_accepted_thread   (upd_accepted_thread),
+    .snp_taken             (snp_taken),
+    .upd_taken             (upd_taken),
+    .upd_taken_thread      ({upd3_thread, upd2_thread, upd1_thread, upd0_thread}),
     .tx_begin              (tx_begin),
     .tx_commit             (tx_commit),
     .thread_busy           (thread_busy),
--- rtl/sf_conflict.sv
+++ rtl/sf_conflict.sv
@@ -17,6 +17,9 @@
   input  logic [3:0][7:0]       snp_issue_sig_index,
   input  logic [3:0]            upd_accepted,
   input  logic [3:0]            upd_accepted_thread,
+  input  logic                  snp_taken,              // handshakes of this cycle
+  input  logic [3:0]            upd_taken,
+  input  logic [3:0]            upd_taken_thread,
   input  logic [THREADS-1:0]    tx_begin,
   input  logic [THREADS-1:0]    tx_commit,
   input  logic [THREADS-1:0]    thread_busy,
@@ -232,6 +235,36 @@
     assign core_block[c] = wire_wait[2*c] | wire_wait[2*c+1];
   end
 
+  // SNOOP AHEAD OF A COMMIT
+  // Set by a snoop taken since the thread's last update, and frozen while a commit waits.
+  // Requests issue in acceptance order, so a snoop that meets the commit in its conflict cycle
+  // was taken by the commit's sampling cycle only when this is set, and its abort then wins.
+  // A snoop taken with an update of the thread is ordered first, so the update clears it.
+  logic [THREADS-1:0] update_taken;
+  logic [THREADS-1:0] snoop_first;
+  logic [THREADS-1:0] commit_first;            // commit wins over the snoop's abort
+  logic [THREADS-1:0] commit_done;
+
+  always_comb begin
+    for (int t = 0; t < THREADS; t++) begin
+      update_taken[t] = upd_taken[t/2] & (upd_taken_thread[t/2] == 1'(t % 2));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      snoop_first <= '0;
+    end else begin
+      for (int t = 0; t < THREADS; t++) begin
+        if (~(wire_wait[t] & wire_commit[t])) begin
+          snoop_first[t] <= ~update_taken[t] & (snoop_first[t] | snp_taken);
+        end
+      end
+    end
+  end
+
+  assign commit_first = commit_now & ~snoop_first;
+
   // SIGNATURE INSERTS
   // Inserts are written in the issue cycle after the result, together with the clear of a thread
   // that flipped, so the clear wins and neither the far bank results nor the flip reach the
@@ -322,8 +355,8 @@
 
   always_comb begin
     for (int t = 0; t < THREADS; t++) begin
-      early_abort[t] = (snoop_abort[t] | update_abort_any[t]) & ~commit_now[t];
-      if (snoop_abort[t] & ~commit_now[t]) begin
+      early_abort[t] = (snoop_abort[t] & ~commit_first[t]) | (update_abort_any[t] & ~commit_now[t]);
+      if (snoop_abort[t] & ~commit_first[t]) begin
         early_cause[t] = snoop_cause;
       end else if (update_abort_any[t] & ~commit_now[t]) begin
         early_cause[t] = update_cause_first[t];
@@ -332,12 +365,13 @@
       end else begin
         early_cause[t] = CAUSE_NONE;
       end
-      lookup_enable[t] = snoop_inval & thread_active[t] & ~snoop_abort[t] & ~commit_now[t];
+      lookup_enable[t] = snoop_inval & thread_active[t] & ~snoop_abort[t] & ~commit_first[t];
     end
   end
 
   assign sig_abort = lookup_enable & sig_hit;
   assign abort = early_abort | sig_abort;
+  assign commit_done = commit_now & ~abort;
 
   // THREAD STATE
   always_ff @(posedge clk) begin
@@ -350,10 +384,10 @@
       tx_committed <= '0;
     end else begin
       thread_active <= (thread_active & ~abort & ~commit_now) | begin_now;
-      thread_epoch <= thread_epoch ^ abort ^ commit_now;
+      thread_epoch <= thread_epoch ^ abort ^ commit_done;
       thread_flip <= abort | commit_now;
       tx_abort <= abort | begin_refused;
-      tx_committed <= commit_now;
+      tx_committed <= commit_done;
       for (int t = 0; t < THREADS; t++) begin
         tx_abort_cause[3*t +: 3] <= sig_abort[t] ? CAUSE_INVAL_HIT_SIGNATURE : early_cause[t];
       end
@@ -387,7 +421,7 @@
     queue_snoop_id <= snoop_id_compare;
     queue_snoop_hit <= snoop_hit;
     queue_snoop_presence <= snoop_presence;
-    queue_snoop_aborted <= (snoop_abort & ~commit_now) | sig_abort;
+    queue_snoop_aborted <= (snoop_abort & ~commit_first) | sig_abort;
   end
 
   for (genvar c = 0; c < 4; c++) begin : g_recall
