--- tb/frome_sf_tb.sv
+++ tb/frome_sf_tb.sv
@@ -347,6 +347,7 @@
       readings.push_back(h);
     end
     model = new();
+    read_revision();
     unavailable_start.push_back(0.0);
     unavailable_stop.push_back(1.0e18);
   end
@@ -372,6 +373,8 @@
   longint last_snoop_accept = -1;
   longint ring_start_at = 0;
 
+`include "frome_sf_tb_eco.svh"
+
   // ADDRESS HELPERS
   function automatic logic [41:0] line(int bank, int set, logic [30:0] tag);
     return {tag, 8'(set), 3'(bank)};
@@ -664,9 +667,11 @@
     entry_t e;
     logic [7:0] mask;
     mask = commits_at(r.conflict);
-    if (r.source == 0)
-      model.snoop_into(r.inval, r.addr, mask, res);
-    else
+    if (r.source == 0) begin
+      logic [7:0] first = commits_after(r.accepted, r.conflict);
+      model.snoop_into(r.inval, r.addr, mask, first, res);
+      note_snoop(r, first, res);
+    end else
       model.update_into(r.source - 1, r.thread, r.op, r.addr, mask, res);
     if (debug)
       $display("cycle %0d: request %0d from %0d accepted %0d conflict %0d: %s %h thread %0d -> hit %b presence %b aborted %b cause %h recall %b %h %b",
@@ -988,6 +993,7 @@
       fail($sformatf("snoop response id %h hit %b presence %b aborted %b, expected id %h hit %b presence %b aborted %b (%s line %h)",
                      snp_rsp_id, snp_rsp_hit, snp_rsp_presence, snp_rsp_aborted, e.id, e.hit, e.presence, e.aborted,
                      e.inval ? "INVAL" : "READ", e.addr));
+    seen_aborted[int'(snp_rsp_id)] = snp_rsp_aborted;
     for (int t = 0; t < 8; t++)
       if (e.aborted[t]) begin
         if (!pulse_seen_cycle.exists(e.number * 8 + t))
@@ -1407,6 +1413,7 @@
       $finish;
     end
 
+    trace_ports();
     drive_channels();
   end
 
@@ -3041,6 +3048,8 @@
       k = next_conflict_after(at + d);
       if (k == cc && commits_seen[t] == commits_before + 1)
         commit_wins_same++;
+      if (k == cc && aborts_seen[t][CAUSE_READ_HIT_WRITE_SET] == aborts_before + 1)
+        snoop_wins_same++;
       if (k == cc + 2 && aborts_seen[t][CAUSE_READ_HIT_WRITE_SET] == aborts_before + 1)
         abort_wins_next++;
     end
@@ -3086,8 +3095,9 @@
     end
     drain(14);
     exact_mode = 0;
-    if (commit_wins_same == 0 || abort_wins_next == 0)
-      fail($sformatf("directed case not reached: commit wins %0d, abort wins %0d", commit_wins_same, abort_wins_next));
+    if ((eco_revision ? snoop_wins_same : commit_wins_same) == 0 || abort_wins_next == 0)
+      fail($sformatf("directed case not reached: commit wins %0d, snoop wins %0d, abort wins %0d",
+                     commit_wins_same, snoop_wins_same, abort_wins_next));
 
     // an INVAL, a write-set EVICT and a commit meeting in one conflict cycle
     for (int i = 0; i < 3; i++) begin
@@ -3119,8 +3129,13 @@
       drain(14);
     end
     exact_mode = 0;
-    expect_count("commit wins over an INVAL and an EVICT in its conflict cycle", commits_seen[0] - commits_before[0], 1);
-    expect_count("no abort when the commit wins", aborts_seen[0][CAUSE_INVAL_HIT_SET] - inval_before[0], 0);
+    if (eco_revision) begin
+      expect_count("an INVAL accepted first wins over the commit in its conflict cycle", aborts_seen[0][CAUSE_INVAL_HIT_SET] - inval_before[0], 1);
+      expect_count("no tx_committed when the INVAL wins", commits_seen[0] - commits_before[0], 0);
+    end else begin
+      expect_count("commit wins over an INVAL and an EVICT in its conflict cycle", commits_seen[0] - commits_before[0], 1);
+      expect_count("no abort when the commit wins", aborts_seen[0][CAUSE_INVAL_HIT_SET] - inval_before[0], 0);
+    end
     expect_count("abort wins two cycles before the commit", aborts_seen[1][CAUSE_INVAL_HIT_SET] - inval_before[1], 1);
     expect_count("commit two cycles earlier ends first", commits_seen[2] - commits_before[2], 1);
 
@@ -3653,6 +3668,7 @@
       "reset":        test_reset();
       "ring":         test_ring();
       "signature":    test_signature();
+      "commit_order": test_commit_order();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- tb/sf_ref_model.sv
+++ tb/sf_ref_model.sv
@@ -27,6 +27,7 @@
     logic        hit;
     logic [3:0]  presence;
     logic [7:0]  aborted;                // threads this request aborted
+    logic [7:0]  met;                    // active threads it would abort whose commit takes effect now
     logic [23:0] cause;                  // cause of each aborted thread
     logic        recall;
     logic [41:0] recall_addr;
@@ -53,6 +54,7 @@
     bit   active [8];
     bit   signature [8][768];
     int   sig_bits;
+    bit   eco;                           // ECO revision of the commit against a snoop
 
     function new();
       sig_bits = 512;
@@ -119,21 +121,30 @@
 
     // Threads in commit_mask commit in this conflict cycle, so their aborts are dropped
     function void abort(ref result_t res, input int t, input int cause, input logic [7:0] commit_mask);
-      if (!active[t] || commit_mask[t])
+      if (!active[t])
         return;
+      if (commit_mask[t]) begin
+        res.met[t] = 1;
+        return;
+      end
       res.aborted = res.aborted | (8'h01 << t);
       res.cause = res.cause | (24'(cause) << (3 * t));
       end_transaction(t);
     endfunction
 
     // SNOOPS
-    function result_t snoop(bit inval, logic [41:0] addr, logic [7:0] commit_mask);
+    // In the ECO revision a snoop accepted no later than a commit's sample wins over that
+    // commit when both fall in one conflict cycle. Those commits are in first_mask.
+    function result_t snoop(bit inval, logic [41:0] addr, logic [7:0] commit_mask, logic [7:0] first_mask);
       result_t res;
       int b = addr[2:0];
       int s = addr[10:3];
       int k;
       logic [7:0] set_hit;
+      logic [7:0] all_commits = commit_mask;
       res = '0;
+      if (eco)
+        commit_mask = commit_mask & ~first_mask;
       k = find(addr);
       set_hit = '0;
       if (k >= 0) begin
@@ -148,6 +159,7 @@
               abort(res, t, CAUSE_READ_HIT_WRITE_SET, commit_mask);
           way[b][s][k].pending |= way[b][s][k].presence;
         end
+        res.met = res.met | (res.aborted & all_commits);
         return res;
       end
 
@@ -166,6 +178,7 @@
         way[b][s][k].read = '0;
         way[b][s][k].write = '0;
       end
+      res.met = res.met | (res.aborted & all_commits);
       return res;
     endfunction
 
@@ -265,8 +278,9 @@
     endfunction
 
     // Output-argument forms, because Verilator may evaluate both arms of an if that assigns one result
-    function void snoop_into(bit inval, logic [41:0] addr, logic [7:0] commit_mask, output result_t res);
-      res = snoop(inval, addr, commit_mask);
+    function void snoop_into(bit inval, logic [41:0] addr, logic [7:0] commit_mask, logic [7:0] first_mask,
+                             output result_t res);
+      res = snoop(inval, addr, commit_mask, first_mask);
     endfunction
 
     function void update_into(int core, int t, int op, logic [41:0] addr, logic [7:0] commit_mask, output result_t res);
--- /dev/null
+++ tb/frome_sf_tb_eco.svh
@@ -0,0 +1,435 @@
+  // REVISION AND PORT TRACE
+  bit          eco_revision = 0;         // +revision=eco, else the base revision
+  bit          trace_on = 0;             // +trace: the port trace on standard output, as @trace lines
+  logic [7:0]  seen_aborted [int];       // snp_rsp_aborted of each answered snoop, by id
+  longint      snoop_conflict [int];     // conflict cycle of each processed snoop, by id
+  int          meetings = 0;
+  int          snoop_wins_same = 0;
+
+  // Called where the model is made, so that every run reads its revision before the first edge
+  function automatic void read_revision();
+    string value = "base";
+    void'($value$plusargs("revision=%s", value));
+    if (value == "eco")
+      eco_revision = 1;
+    else if (value != "base") begin
+      fail($sformatf("unknown revision %s, expected base or eco", value));
+      $display("BENCH FAIL (%0d errors)", errors);
+      $finish;
+    end
+    model.eco = eco_revision;
+    if (!$test$plusargs("trace"))
+      return;
+    trace_on = 1;
+    $write("@trace # revision %s\n", value);
+    $write("@trace # T cycle rst_n ring_rst_n snp_req_valid snp_req_ready snp_req_id snp_req_op snp_req_addr");
+    $write(" snp_rsp_valid snp_rsp_id snp_rsp_hit snp_rsp_presence snp_rsp_aborted snp_rsp_recall_valid");
+    $write(" snp_rsp_recall_addr snp_rsp_recall_presence snp_rsp_ready upd_valid upd_ready upd_thread");
+    $write(" upd0_op upd0_addr upd1_op upd1_addr upd2_op upd2_addr upd3_op upd3_addr");
+    $write(" tx_begin tx_commit tx_abort tx_abort_cause tx_committed");
+    $write(" ring_in_valid ring_in_data ring_out_valid ring_out_data scan_en scan_in scan_out\n");
+    $write("@trace # M conflict_cycle thread snoop_first snoop_accepted commit_sampled\n");
+  endfunction
+
+  // Every port as the monitor sees it at this clk edge
+  function automatic void trace_ports();
+    if (!trace_on)
+      return;
+    $write("@trace T %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
+            cyc, rst_n, ring_rst_n, snp_req_valid, snp_req_ready, snp_req_id, snp_req_op, snp_req_addr,
+            snp_rsp_valid, snp_rsp_id, snp_rsp_hit, snp_rsp_presence, snp_rsp_aborted, snp_rsp_recall_valid,
+            snp_rsp_recall_addr, snp_rsp_recall_presence, snp_rsp_ready, upd_valid, upd_ready, upd_thread,
+            upd_op[0], upd_addr[0], upd_op[1], upd_addr[1], upd_op[2], upd_addr[2], upd_op[3], upd_addr[3]);
+    $write(" %h %h %h %h %h %h %h %h %h %h %h %h\n",
+            tx_begin, tx_commit, tx_abort, tx_abort_cause, tx_committed,
+            ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_in, scan_out);
+  endfunction
+
+  // Commits taking effect in conflict cycle k that were sampled in or after the snoop's acceptance
+  function automatic logic [7:0] commits_after(longint accepted, longint k);
+    logic [7:0] mask = '0;
+    for (int t = 0; t < 8; t++)
+      if (wire_kind[t] == 2 && wire_effect[t] == k && wire_sample[t] >= accepted)
+        mask[t] = 1;
+    return mask;
+  endfunction
+
+  function automatic void note_snoop(request_t r, logic [7:0] first, result_t res);
+    snoop_conflict[int'(r.id)] = r.conflict;
+    for (int t = 0; t < 8; t++)
+      if (res.met[t]) begin
+        meetings++;
+        if (debug)
+          $display("cycle %0d: snoop %h accepted %0d meets the commit of thread %0d sampled %0d in conflict cycle %0d",
+                   cyc, r.id, r.accepted, t, wire_sample[t], r.conflict);
+        if (trace_on)
+          $write("@trace M %0d %0d %0d %0d %0d\n", r.conflict, t, first[t], r.accepted, wire_sample[t]);
+      end
+  endfunction
+
+  // COMMIT AGAINST A SNOOP IN EVERY ORDER
+  localparam int HELD_NONE = 0;
+  localparam int HELD_QUEUE = 1;         // response queue full, the commit does not wait
+  localparam int HELD_QUEUE_UPDATE = 2;  // response queue full, a later update of the thread waits behind
+  localparam int HELD_WALKER = 3;        // the bank's walker takes the snoop's slot
+  localparam int HELD_INPUT = 4;         // the snoop offered in s behind two queued snoops
+  localparam int NO_UPDATE = 99;
+  localparam int RESPONSE_PLACES = 20;
+
+  typedef struct {
+    string name;
+    bit    issue;                        // the commit is sampled in an issue cycle
+    int    snoop_at;                     // snoop acceptance, from the commit's sample
+    int    snoop_offer;                  // the cycle its valid rises, at snoop_at or the issue cycle before
+    int    update_at;                    // acceptance of an update of the thread, or NO_UPDATE
+    int    update_offer;
+    int    held;
+    int    order;                        // -1 for j < k, 0 for j = k, 1 for j > k
+    bit    base_abort;
+    bit    eco_abort;
+  } order_case_t;
+
+  order_case_t order_cases[$];
+  int          order_runs [string];
+  int          order_passed [string];
+
+  // A request offered in an issue cycle is taken in the conflict cycle after it
+  function automatic void add_order(string name, bit issue, int snoop_offer, int update_offer, int held, int order,
+                                    bit base_abort, bit eco_abort);
+    order_case_t c;
+    c.name = name;
+    c.issue = issue;
+    c.snoop_offer = snoop_offer;
+    c.snoop_at = snoop_offer + ((snoop_offer % 2 != 0) == issue ? 0 : 1);
+    c.update_offer = update_offer;
+    c.update_at = update_offer == NO_UPDATE ? NO_UPDATE : update_offer + ((update_offer % 2 != 0) == issue ? 0 : 1);
+
+    // The commit holds its core's ready from s + 1 to k, so an update offered there is taken in
+    // the conflict cycle after k
+    if (update_offer != NO_UPDATE && update_offer >= (issue ? 0 : 1))
+      c.update_at = issue ? 3 : 4;
+    c.held = held;
+    c.order = order;
+    c.base_abort = base_abort;
+    c.eco_abort = eco_abort;
+    order_cases.push_back(c);
+    order_runs[name] = 0;
+    order_passed[name] = 0;
+  endfunction
+
+  function automatic void build_order_cases();
+    order_cases.delete();
+    add_order("early_issue_s-5",           1, -5, NO_UPDATE, HELD_NONE, -1, 1, 1);
+    add_order("early_conflict_s-4",        0, -4, NO_UPDATE, HELD_NONE, -1, 1, 1);
+    add_order("meet_issue_offered_s-4",    1, -4, NO_UPDATE, HELD_NONE,  0, 0, 1);
+    add_order("meet_issue_s-3",            1, -3, NO_UPDATE, HELD_NONE,  0, 0, 1);
+    add_order("meet_conflict_offered_s-3", 0, -3, NO_UPDATE, HELD_NONE,  0, 0, 1);
+    add_order("meet_conflict_s-2",         0, -2, NO_UPDATE, HELD_NONE,  0, 0, 1);
+    add_order("late_issue_offered_s-2",    1, -2, NO_UPDATE, HELD_NONE,  1, 0, 0);
+    add_order("late_issue_s-1",            1, -1, NO_UPDATE, HELD_NONE,  1, 0, 0);
+    add_order("late_conflict_offered_s-1", 0, -1, NO_UPDATE, HELD_NONE,  1, 0, 0);
+    add_order("own_cycle_issue_offered_s", 1,  0, NO_UPDATE, HELD_NONE,  1, 0, 0);
+    add_order("own_cycle_conflict_s",      0,  0, NO_UPDATE, HELD_NONE,  1, 0, 0);
+    add_order("after_issue_s+1",           1,  1, NO_UPDATE, HELD_NONE,  1, 0, 0);
+    add_order("after_conflict_offered_s+1", 0, 1, NO_UPDATE, HELD_NONE,  1, 0, 0);
+
+    // The thread's update, taken in u, moves the commit to the conflict cycle after the update's.
+    add_order("update_before_snoop",       1, -5, -3, HELD_NONE, -1, 1, 1);
+    add_order("update_with_snoop",         1, -3, -3, HELD_NONE, -1, 1, 1);
+    add_order("update_meet_issue_offered_s-2", 1, -2, -3, HELD_NONE, 0, 0, 1);
+    add_order("update_meet_issue_s-1",     1, -1, -3, HELD_NONE,  0, 0, 1);
+    add_order("update_meet_own_cycle",     0,  0, -2, HELD_NONE,  0, 0, 1);
+    add_order("update_meet_offered_own_cycle", 0, -1, -2, HELD_NONE, 0, 0, 1);
+    add_order("update_meet_after_conflict", 0, 1, 0, HELD_NONE, 0, 0, 0);
+
+    // An update offered in an issue cycle is taken with the snoop of the conflict cycle after it,
+    // behind the snoop. One offered in s waits for the commit, which does not wait for it.
+    add_order("update_offered_with_snoop", 1, -1, -2, HELD_NONE, -1, 1, 1);
+    add_order("update_offered_in_s",       1, -3,  0, HELD_NONE,  0, 0, 1);
+    add_order("update_held_in_s_snoop_s+1", 1, 0, 0, HELD_NONE, 1, 0, 0);
+
+    // The thread's last update comes one or two cycles before s and no snoop is offered from it
+    // to s, so the snoop taken after s that meets the waiting commit was not first.
+    add_order("update_s-1_meet_issue_s+1",    1, 1, -1, HELD_NONE, 0, 0, 0);
+    add_order("update_offered_s-2_meet_issue_s+1", 1, 1, -2, HELD_NONE, 0, 0, 0);
+    add_order("update_offered_s-1_meet_conflict_s+1", 0, 1, -1, HELD_NONE, 0, 0, 0);
+    add_order("update_offered_s-1_meet_conflict_s+2", 0, 2, -1, HELD_NONE, 0, 0, 0);
+
+    // The snoop is offered in s, an issue cycle with snp_req_ready low, and two snoops before it
+    // are still queued, so it is taken in s + 1 and is not first either.
+    add_order("offered_in_s_taken_s+1",       1, 0, -1, HELD_INPUT, 0, 0, 0);
+
+    // Busy banks. The snoop is accepted where it would meet the commit (s - 3) unless stated.
+    add_order("held_queue_past_commit", 1, -3, NO_UPDATE, HELD_QUEUE, 1, 0, 0);
+    add_order("held_queue_update_behind", 0, -2, -1, HELD_QUEUE_UPDATE, -1, 1, 1);
+    add_order("held_walker_past_commit", 1, -3, NO_UPDATE, HELD_WALKER, 1, 0, 0);
+  endfunction
+
+  // Lines that no core holds, in sets that the cases leave empty
+  function automatic logic [41:0] filler_line(int bank);
+    logic [30:0] tag = fresh_tag++;
+    return line(bank, 150 + int'(tag % 100), tag);
+  endfunction
+
+  // Two passes back to back take about 1,050 cycles on idle banks, so none runs after 1,300 quiet cycles
+  task automatic quiet_passes();
+    longint last_end = 0;
+    for (int u = 0; u < 8; u++)
+      if (ended_at[u] > last_end)
+        last_end = ended_at[u];
+    wait_until(last_end + 1300);
+  endtask
+
+  task automatic run_order_case(order_case_t c, int cause, int number);
+    int          t = number % 8;
+    int          core = core_of(t);
+    bit          inval = cause != CAUSE_READ_HIT_WRITE_SET;
+    logic [41:0] target = line(t, 100 + (number / 8) % 40, fresh_tag++);
+    logic [41:0] other = line((t + 4) % 8, 100 + (number / 8) % 40, fresh_tag++);
+    int          commits_before;
+    int          aborts_before;
+    longint      s;
+    longint      a;
+    longint      u;
+    longint      release_at;
+    longint      j;
+    longint      k;
+    logic [7:0]  id;
+    bit          expect_abort = eco_revision ? c.eco_abort : c.base_abort;
+    bit          aborted;
+    bit          committed;
+    bit          reported;
+    int          helper = (t + 1) % 8;
+
+    // the thread with the target line in the set that the snoop reaches
+    drain();
+    if (c.held == HELD_WALKER) begin
+      quiet_passes();
+      begin_granted((8'h01 << t) | (8'h01 << helper));
+    end else
+      begin_granted(8'h01 << t);
+    update(core, t % 2, OP_FILL, target);
+    update(core, t % 2, OP_FILL, other);
+    update(core, t % 2, cause == CAUSE_READ_HIT_WRITE_SET ? OP_TXWR : OP_TXRD, target);
+    if (cause == CAUSE_INVAL_HIT_SIGNATURE)
+      update(core, t % 2, OP_EVICT, target);
+    drain(14);
+    if (!model.active[t] || (cause == CAUSE_INVAL_HIT_SIGNATURE && !model.signature_hit(t, target))) begin
+      fail($sformatf("directed case not reached: %s set-up of thread %0d", c.name, t));
+      return;
+    end
+    commits_before = commits_seen[t];
+    aborts_before = aborts_seen[t][cause];
+
+    case (c.held)
+      HELD_NONE: begin
+        exact_mode = 1;
+        drain(14);
+        s = now() + 10;
+        if (is_issue(s) != c.issue)
+          s++;
+        a = s + c.snoop_at;
+        u = s + c.update_at;
+        push_snoop(inval, target, s + c.snoop_offer, id);
+        if (c.update_at != NO_UPDATE)
+          update(core, t % 2, OP_TXRD, other, s + c.update_offer);
+        schedule_commit(t, s);
+        drain(14);
+        exact_mode = 0;
+      end
+
+      // Twenty snoops, one a slot, take every place of the held response queue
+      HELD_QUEUE, HELD_QUEUE_UPDATE: begin
+        longint start;
+        drain(14);
+        rsp_hold_low = 1;
+        start = now() + 4;
+        if (is_issue(start))
+          start++;
+        for (int i = 0; i < RESPONSE_PLACES; i++)
+          snoop(0, filler_line((t + 2) % 8), start + 2 * i);
+        a = start + 2 * RESPONSE_PLACES + 4;
+        s = a - c.snoop_at;
+        u = s + c.update_at;
+        release_at = s + 30;
+        push_snoop(inval, target, a, id);
+        if (c.held == HELD_QUEUE_UPDATE)
+          update(core, t % 2, OP_TXRD, other, s + c.update_offer);
+        schedule_commit(t, s);
+        wait_until(release_at - 1);
+        rsp_hold_low = 0;
+        drain(14);
+      end
+
+      // A fresh pass, then sixteen snoops in a row to the target's bank before the target
+      HELD_WALKER: begin
+        longint start;
+        wires_now(8'h00, 8'h01 << helper);
+        drain(14);
+        exact_mode = 1;
+        start = now() + 20;
+        if (is_issue(start))
+          start++;
+        for (int i = 0; i < 16; i++)
+          snoop(0, filler_line(t), start + 2 * i);
+        a = start + 32;
+        s = a - c.snoop_at;
+        push_snoop(inval, target, a, id);
+        schedule_commit(t, s);
+        drain(14);
+        exact_mode = 0;
+      end
+
+      // Two snoops from s - 4 are taken in s - 3 and s - 1, the thread's TXRD with the second
+      HELD_INPUT: begin
+        exact_mode = 1;
+        drain(14);
+        s = now() + 10;
+        if (!is_issue(s))
+          s++;
+        a = s + c.snoop_at;
+        u = s + c.update_at;
+        for (int i = 0; i < 2; i++)
+          snoop(0, filler_line((t + 2) % 8), s - 4);
+        push_snoop(inval, target, s + c.snoop_offer, id);
+        update(core, t % 2, OP_TXRD, other, s + c.update_offer);
+        schedule_commit(t, s);
+        wait_until(s);
+        if (snp_req_valid !== 1'b1 || snp_req_id !== id || snp_req_ready !== 1'b0)
+          fail($sformatf("directed case not reached: %s snoop %h not waiting for snp_req_ready in %0d", c.name, id, s));
+        drain(14);
+        exact_mode = 0;
+      end
+
+      default: fail($sformatf("bench: unknown hold %0d", c.held));
+    endcase
+
+    // the case was reached as planned
+    if (last_snoop_accept != a)
+      fail($sformatf("directed case not reached: %s snoop accepted in %0d, planned %0d", c.name, last_snoop_accept, a));
+    if (c.update_at != NO_UPDATE && last_update_of_thread[t] != u)
+      fail($sformatf("directed case not reached: %s update accepted in %0d, planned %0d", c.name, last_update_of_thread[t], u));
+    if (wire_sample[t] != s)
+      fail($sformatf("directed case not reached: %s commit sampled in %0d, planned %0d", c.name, wire_sample[t], s));
+    if ((c.held == HELD_NONE || c.held == HELD_INPUT) && is_issue(s) != c.issue)
+      fail($sformatf("bench: %s commit sampled in %0d, not of the planned parity", c.name, s));
+    j = snoop_conflict.exists(int'(id)) ? snoop_conflict[int'(id)] : -1;
+    k = wire_effect[t];
+    if ((j < k ? -1 : j == k ? 0 : 1) != c.order)
+      fail($sformatf("bench: %s planned with snoop conflict cycle %0d against the commit's %0d", c.name, j, k));
+
+    // outcome, pulse and response
+    aborted = aborts_seen[t][cause] == aborts_before + 1;
+    committed = commits_seen[t] == commits_before + 1;
+    reported = seen_aborted.exists(int'(id)) && seen_aborted[int'(id)][t];
+    order_runs[c.name]++;
+    if (expect_abort ? (aborted && !committed && reported) : (committed && !aborted && !reported && seen_aborted.exists(int'(id))))
+      order_passed[c.name]++;
+    else
+      fail($sformatf("%s, cause %0d, thread %0d: expected %s, seen abort %0d commit %0d snp_rsp_aborted %0d",
+                     c.name, cause, t, expect_abort ? "abort" : "commit", aborted, committed, reported));
+    seen_aborted.delete(int'(id));
+
+    // the L1 acknowledges the READ and gives up its lines
+    if (!inval)
+      update(core, t % 2, OP_ACK, target);
+    if (cause != CAUSE_INVAL_HIT_SIGNATURE)
+      update(core, t % 2, OP_EVICT, target);
+    update(core, t % 2, OP_EVICT, other);
+    drain(14);
+  endtask
+
+  // BEGIN AFTER A COMMIT
+  // A begin sampled in the commit's conflict cycle k is ignored. One sampled in k + 1 takes
+  // effect in k + 2 and is refused with BUSY in k + 3, well inside 512 cycles of the end.
+  int begin_runs [2];
+  int begin_passed [2];
+
+  task automatic run_begin_case(int t, bit issue, int offset);
+    int     errors_before;
+    int     commits_before;
+    int     busy_before;
+    longint s;
+    longint k;
+    bit     planned;
+
+    drain();
+    begin_granted(8'h01 << t);
+    exact_mode = 1;
+    drain(14);
+    errors_before = errors;
+    commits_before = commits_seen[t];
+    busy_before = aborts_seen[t][CAUSE_BUSY];
+    s = now() + 10;
+    if (is_issue(s) != issue)
+      s++;
+    k = next_conflict_after(s);
+    schedule_commit(t, s);
+    schedule_begin(t, k + offset);
+    wait_until(k + offset + 1);
+    if (offset == 0)
+      planned = wire_sample[t] == s && wire_effect[t] == k;
+    else
+      planned = wire_sample[t] == k + 1 && wire_effect[t] == k + 2;
+    drain(14);
+    exact_mode = 0;
+    if (!planned)
+      fail($sformatf("bench: begin of thread %0d in k + %0d not planned as sampled", t, offset));
+
+    // the thread stays inactive and busy in STATUS
+    check_status();
+    begin_runs[offset]++;
+    if (planned && errors == errors_before && !model.active[t] && commits_seen[t] == commits_before + 1 &&
+        aborts_seen[t][CAUSE_BUSY] == busy_before + offset)
+      begin_passed[offset]++;
+    else
+      fail($sformatf("begin of thread %0d in k + %0d after a commit in %0d (k = %0d): %0d commits, %0d BUSY refusals, active %0d",
+                     t, offset, s, k, commits_seen[t] - commits_before, aborts_seen[t][CAUSE_BUSY] - busy_before, model.active[t]));
+  endtask
+
+  function automatic string outcome_name(bit abort);
+    return abort ? "abort" : "commit";
+  endfunction
+
+  task automatic test_commit_order();
+    int causes [3] = '{CAUSE_READ_HIT_WRITE_SET, CAUSE_INVAL_HIT_SET, CAUSE_INVAL_HIT_SIGNATURE};
+    int number = 0;
+    int total = 0;
+    int passed = 0;
+    int decided = 0;
+
+    build_order_cases();
+    foreach (causes[i])
+      foreach (order_cases[n])
+        run_order_case(order_cases[n], causes[i], number++);
+    for (int t = 0; t < 8; t++)
+      for (int offset = 0; offset < 2; offset++)
+        run_begin_case(t, t % 2, offset);
+
+    $display("commit against a snoop, revision %s:", eco_revision ? "eco" : "base");
+    foreach (order_cases[n]) begin
+      order_case_t c = order_cases[n];
+      string order = c.order < 0 ? "j<k" : c.order == 0 ? "j=k" : "j>k";
+      string outcome;
+      total += order_runs[c.name];
+      passed += order_passed[c.name];
+      if (c.base_abort == c.eco_abort)
+        outcome = {outcome_name(c.base_abort), " in both revisions (order rule, same on both revisions)"};
+      else begin
+        outcome = {outcome_name(c.base_abort), " in base, ", outcome_name(c.eco_abort), " in eco (decided by the revision)"};
+        decided += order_runs[c.name];
+      end
+      $display("  %-28s %s  %0d of %0d as expected, %s", c.name, order, order_passed[c.name], order_runs[c.name], outcome);
+    end
+    $display("commit order: begin in k after a commit, %0d of %0d ignored as expected, same on both revisions",
+             begin_passed[0], begin_runs[0]);
+    $display("commit order: begin in k + 1 after a commit, %0d of %0d refused with BUSY in k + 3 as expected, same on both revisions",
+             begin_passed[1], begin_runs[1]);
+    for (int offset = 0; offset < 2; offset++) begin
+      total += begin_runs[offset];
+      passed += begin_passed[offset];
+    end
+    $display("commit order: %0d of %0d cases as expected, %0d decided by the revision, %0d the same on both revisions, %0d meetings",
+             passed, total, decided, total - decided, meetings);
+    $display("FIGURE commit_order_cases %0d", passed);
+  endtask
