  // PORT LOG OF THE DIRECTED CASES
  // End pulses and acceptances as the ports show them in mid-cycle, while a case watches
  typedef struct {
    int     who;                         // thread of a pulse, or port of an acceptance
    longint cycle;
    bit     committed;
    bit     aborted;
    int     cause;
  } port_event_t;

  port_event_t ends_seen[$];
  port_event_t accepts_seen[$];          // ports are 0 for the snoop, then 1 to 4 for upd0 to upd3
  bit          port_log_on = 0;
  int          recalls_seen = 0;         // recall lanes taken while the log is on

  function automatic void log_event(ref port_event_t log[$], input int who, input bit committed, input bit aborted,
                                    input int cause);
    port_event_t e;
    e.who = who;
    e.cycle = now();
    e.committed = committed;
    e.aborted = aborted;
    e.cause = cause;
    log.push_back(e);
  endfunction

  always @(negedge clk) begin
    if (port_log_on && rst_n === 1'b1) begin
      for (int t = 0; t < 8; t++)
        if (tx_abort[t] === 1'b1 || tx_committed[t] === 1'b1)
          log_event(ends_seen, t, tx_committed[t] === 1'b1, tx_abort[t] === 1'b1, int'(tx_abort_cause[3*t +: 3]));
      if (snp_req_valid && snp_req_ready === 1'b1)
        log_event(accepts_seen, 0, 0, 0, 0);
      for (int c = 0; c < 4; c++)
        if (upd_valid[c] && upd_ready[c] === 1'b1)
          log_event(accepts_seen, c + 1, 0, 0, 0);
      if (snp_rsp_ready)
        recalls_seen += (snp_rsp_recall_valid[0] === 1'b1) + (snp_rsp_recall_valid[1] === 1'b1);
    end
  end

  function automatic void port_log_start();
    ends_seen.delete();
    accepts_seen.delete();
    recalls_seen = 0;
    port_log_on = 1;
  endfunction

  function automatic string ends_text(int t, output int count, output port_event_t first);
    string s = "";
    string kind;
    count = 0;
    foreach (ends_seen[i])
      if (ends_seen[i].who == t) begin
        if (count == 0)
          first = ends_seen[i];
        count++;
        kind = ends_seen[i].committed ? " tx_committed" : "";
        if (ends_seen[i].aborted)
          kind = {kind, ends_seen[i].committed ? " and" : "", $sformatf(" tx_abort cause %0d", ends_seen[i].cause)};
        s = {s, kind, $sformatf(" in %0d", ends_seen[i].cycle)};
      end
    return s == "" ? " nothing" : s;
  endfunction

  // The one end pulse of thread t, in cycle at
  function automatic void expect_end(string what, int t, longint at, bit committed, int cause);
    int count;
    port_event_t first;
    string seen = ends_text(t, count, first);
    if (count != 1 || first.cycle != at || first.committed != committed || first.aborted == committed ||
        (!committed && first.cause != cause))
      fail($sformatf("%s, thread %0d: expected %s in %0d, seen%s", what, t,
                     committed ? "tx_committed" : $sformatf("tx_abort cause %0d", cause), at, seen));
  endfunction

  function automatic void expect_no_end(string what, int t);
    int count;
    port_event_t first;
    string seen = ends_text(t, count, first);
    if (count != 0)
      fail($sformatf("%s, thread %0d: expected no end pulse, seen%s", what, t, seen));
  endfunction

  function automatic void expect_accepts(string what, int port, longint planned [$]);
    longint seen [$];
    string s = "";
    foreach (accepts_seen[i])
      if (accepts_seen[i].who == port) begin
        seen.push_back(accepts_seen[i].cycle);
        s = {s, $sformatf(" %0d", accepts_seen[i].cycle)};
      end
    if (seen != planned)
      fail($sformatf("directed case not reached: %s, port %0d accepted in%s", what, port, s == "" ? " no cycle" : s));
  endfunction

  // PULSES IN THE FIRST CYCLES OF rst_n LOW
  // A wire sampled in the first two cycles of rst_n low may still take effect, and its pulse may
  // come before the outputs clear, which they must by the fifth cycle. Each such wire, and each
  // pulse owed when rst_n fell, explains at most one pulse of its kind.
  localparam int ALLOW_COMMIT = 0;
  localparam int ALLOW_BUSY = 1;
  localparam int ALLOW_ABORT = 2;

  typedef struct {
    int     thread;
    int     kind;
    int     cause;                       // 0 for any cause of an abort
    longint earliest;
  } allowance_t;

  allowance_t reset_allowed[$];
  bit         reset_may_be_active [8];
  longint     reset_ended [8];
  int         reset_low = 0;             // cycles of rst_n low so far
  bit         reset_armed = 0;           // rst_n has been high, so the power-on reset is over
  int         reset_wire_pulses = 0;     // pulses that a wire of the first two cycles explained

  function automatic void allow(int t, int kind, int cause, longint earliest);
    allowance_t a;
    a.thread = t;
    a.kind = kind;
    a.cause = cause;
    a.earliest = earliest;
    reset_allowed.push_back(a);
  endfunction

  // The bench's view still holds the state from before the fall in the first cycle
  function automatic void reset_owed();
    reset_allowed.delete();
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < expected_pulses[t].size(); i++)
        allow(t, expected_pulses[t][i].committed ? ALLOW_COMMIT : expected_pulses[t][i].cause == CAUSE_BUSY ? ALLOW_BUSY : ALLOW_ABORT,
              expected_pulses[t][i].cause, 0);
      if (wire_kind[t] == 2 && model.active[t])
        allow(t, ALLOW_COMMIT, 0, 0);
      if (wire_kind[t] == 1 && !model.active[t])
        allow(t, ALLOW_BUSY, 0, 0);
      reset_may_be_active[t] = model.active[t] || wire_kind[t] == 1;
      if (reset_may_be_active[t] && pending.size() > 0)
        allow(t, ALLOW_ABORT, 0, 0);
      reset_ended[t] = ended_at[t];
    end
  endfunction

  function automatic void reset_wires_in();
    for (int t = 0; t < 8; t++) begin
      bit may_end = 0;
      foreach (reset_allowed[i])
        if (reset_allowed[i].thread == t && reset_allowed[i].kind != ALLOW_BUSY)
          may_end = 1;
      if (tx_commit[t] === 1'b1) begin
        if (reset_may_be_active[t])
          allow(t, ALLOW_COMMIT, 0, now() + 2);
      end else if (tx_begin[t] === 1'b1) begin
        if (now() - reset_ended[t] < 17420 || may_end)
          allow(t, ALLOW_BUSY, 0, now() + 2);
        reset_may_be_active[t] = 1;
      end
    end
  endfunction

  function automatic void reset_pulses_in();
    for (int t = 0; t < 8; t++) begin
      bit a = tx_abort[t] === 1'b1;
      bit m = tx_committed[t] === 1'b1;
      int cause = int'(tx_abort_cause[3*t +: 3]);
      int kind = m ? ALLOW_COMMIT : cause == CAUSE_BUSY ? ALLOW_BUSY : ALLOW_ABORT;
      int found = -1;
      if (!a && !m)
        continue;
      if (a && m) begin
        fail($sformatf("thread %0d has tx_abort and tx_committed together, %0d cycles into rst_n low", t, reset_low));
        continue;
      end
      foreach (reset_allowed[i])
        if (found < 0 && reset_allowed[i].thread == t && reset_allowed[i].kind == kind && reset_allowed[i].earliest <= now() &&
            (kind != ALLOW_ABORT || reset_allowed[i].cause == 0 || reset_allowed[i].cause == cause))
          found = i;
      if (found < 0) begin
        fail($sformatf("thread %0d: %s in cycle %0d of rst_n low, with no wire of the first two cycles or owed pulse to explain it",
                       t, m ? "tx_committed" : $sformatf("tx_abort cause %0d", cause), reset_low));
        continue;
      end
      if (reset_allowed[found].earliest > 0)
        reset_wire_pulses++;
      reset_allowed.delete(found);
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      reset_low = 0;
      reset_armed = !shift_mode;
    end else if (reset_armed) begin
      reset_low++;
      if (reset_low == 1)
        reset_owed();
      if (reset_low <= 4)
        reset_pulses_in();
      if (reset_low <= 2)
        reset_wires_in();
    end
  end

  // WIRES AROUND A RESET
  // Each round gives every role to another thread: a commit of an active thread and a begin of an
  // inactive one, in the first, second and third cycle of rst_n low and in the first cycle after
  // the walk. The inactive threads have just ended in the first two rounds, and have not ended
  // since an earlier reset in the last two. Rounds alternate the fall between an issue and a
  // conflict cycle.
  task automatic reset_wires();
    longint ready_offset;
    longint pulses_before = reset_wire_pulses;

    drain();
    clk_reset(4);
    while (snp_req_ready !== 1'b1 && now() < reset_rise_at + 600)
      step();
    ready_offset = now() - reset_rise_at;

    for (int round = 0; round < 4; round++) begin
      int committer [4];
      int beginner [4];
      logic [7:0] commit_mask = '0;
      logic [7:0] begin_mask = '0;
      longint fall;
      longint rise;
      longint ready_at;
      for (int w = 0; w < 4; w++) begin
        committer[w] = (2 * w + round) % 8;
        beginner[w] = (2 * w + 1 + round) % 8;
        commit_mask[committer[w]] = 1;
        begin_mask[beginner[w]] = 1;
      end

      if (round < 2) begin
        begin_granted(8'hFF);
        wires_now(8'h00, begin_mask);
      end else begin
        clk_reset(4);
        wait_ready();
        wires_now(commit_mask, 8'h00);
      end
      drain(20);
      fall = now() + 3;
      if (is_issue(fall) != (round % 2 == 0))
        fall++;
      rise = fall + 4 + round;
      ready_at = rise + ready_offset;
      reset_fall_at = fall;
      reset_rise_at = rise;
      for (int w = 0; w < 3; w++) begin
        schedule_commit(committer[w], fall + w);
        schedule_begin(beginner[w], fall + w);
      end
      schedule_begin(committer[1], rise + 200);
      schedule_commit(committer[3], ready_at);
      schedule_begin(beginner[3], ready_at);

      wait_until(ready_at - 1);
      if (snp_req_ready !== 1'b0)
        fail($sformatf("directed case not reached: snp_req_ready high in %0d, before the planned first ready cycle", now()));
      step();
      if (snp_req_ready !== 1'b1)
        fail($sformatf("directed case not reached: snp_req_ready low in %0d, the planned first ready cycle", now()));

      // only the begin of the first ready cycle counts, and nothing else survives
      step(8);
      check_status();
      if (active_mask() != 8'(1) << beginner[3])
        fail($sformatf("after the walk the active threads are %b, expected only thread %0d", active_mask(), beginner[3]));
      wires_now(8'h00, 8'hFF);
      wires_now(~(8'(1) << beginner[3]), 8'h00);
      drain(40);
      if (active_mask() != ~(8'(1) << beginner[3]))
        fail($sformatf("begins after the walk left the active threads %b", active_mask()));
    end
    $display("reset wires: %0d pulses before the outputs cleared, readys first high %0d cycles after the rise",
             reset_wire_pulses - pulses_before, ready_offset);
  endtask

  // EVICT AGAINST COMMIT
  // Thread t has line L in its write set, EVICT L is accepted in s - 3 and tx_commit[t] is
  // sampled in issue cycle s. As t's own update the EVICT holds the commit back and aborts t. As
  // the other thread's it meets the commit in its conflict cycle, where the commit wins.
  task automatic evict_against_commit();
    logic [41:0] held [8];
    for (int t = 0; t < 8; t++)
      held[t] = line((t + 3) % 8, 110, fresh_tag++);

    for (int own = 1; own >= 0; own--) begin
      for (int t = 0; t < 8; t++)
        update(core_of(t), t % 2, OP_FILL, held[t]);
      begin_granted(8'hFF);
      for (int t = 0; t < 8; t++)
        update(core_of(t), t % 2, OP_TXWR, held[t]);
      drain();

      for (int t = 0; t < 8; t++) begin
        longint s;
        longint planned [$];
        drain(14);
        s = now() + 6;
        if (!is_issue(s))
          s++;
        port_log_start();
        update(core_of(t), own ? t % 2 : (t % 2) ^ 1, OP_EVICT, held[t], s - 3);
        schedule_commit(t, s);
        drain(14);
        port_log_on = 0;
        planned = {s - 3};
        expect_accepts("EVICT at s - 3", core_of(t) + 1, planned);
        if (own)
          expect_end("EVICT of the thread's own, then its commit", t, s + 2, 0, CAUSE_WRITE_SET_EVICTED);
        else
          expect_end("EVICT of the other thread meeting the commit", t, s + 2, 1, 0);
        expect_no_end("the other thread of the core", t ^ 1);
      end
    end
  endtask

  // SNOOPS ACCEPTED AFTER THE COMMIT THAT THEY MEET
  // The commit waits for the thread's TXRD, accepted in conflict cycle u with a snoop to its bank
  // that takes the slot first, and a READ of the thread's write-set line accepted after the
  // commit meets it. The commit wins in both revisions. In the first form nothing is offered on
  // the snoop port in the commit's cycle u + 1, in the second the READ is offered there while
  // snp_req_ready is low.
  task automatic snoops_after_commit();
    logic [41:0] read_line [8];
    logic [41:0] write_line [8];
    for (int t = 0; t < 8; t++) begin
      read_line[t] = line(t, 120, fresh_tag++);
      write_line[t] = line((t + 4) % 8, 121, fresh_tag++);
    end

    for (int form = 0; form < 2; form++) begin
      for (int t = 0; t < 8; t++) begin
        update(core_of(t), t % 2, OP_FILL, read_line[t]);
        update(core_of(t), t % 2, OP_FILL, write_line[t]);
      end
      begin_granted(8'hFF);
      for (int t = 0; t < 8; t++)
        update(core_of(t), t % 2, OP_TXWR, write_line[t]);
      drain();

      for (int t = 0; t < 8; t++) begin
        int ahead = (t + 2) % 8;
        longint u;
        longint planned [$];
        longint committed_at;
        drain(14);
        u = now() + 6;
        if (is_issue(u))
          u++;
        port_log_start();
        snoop(0, line(ahead, 122, fresh_tag++), u - 2);
        snoop(0, line(t, 123, fresh_tag++), u);
        snoop(0, write_line[t], form == 0 ? u + 2 : u + 1);
        planned = {u - 2, u, u + 2};
        committed_at = u + 9;
        update(core_of(t), t % 2, OP_TXRD, read_line[t], u);
        schedule_commit(t, u + 1);
        drain(14);
        port_log_on = 0;
        expect_accepts(form == 0 ? "snoops around a waiting commit" : "snoops around a waiting commit, the READ offered in its cycle", 0, planned);
        planned = {u};
        expect_accepts("TXRD of the thread", core_of(t) + 1, planned);
        expect_end(form == 0 ? "READ accepted after the commit meets it" : "READ held by a low snp_req_ready meets the commit",
                   t, committed_at, 1, 0);
        update(core_of(t), t % 2, OP_ACK, write_line[t]);
      end
    end
    drain();
  endtask

  // END OF A PASS THAT ONE BANK FINISHES LAST
  // The walkers are alike, so a pass in which bank b loses the same slots to READs ends at the
  // same cycle after the commit that started it, whichever bank b is. Begins probe each conflict
  // cycle near the end, and the first one granted marks it.
  task automatic walker_ends();
    longint grant [9];
    string list = "";
    bit alike = 1;

    begin_all();
    for (int b = -1; b < 8; b++) begin
      int t = b < 0 ? 0 : b;
      longint at;
      longint probes [$];
      longint granted = -1;
      begin_granted(8'(1) << t);
      drain(20);
      at = now() + 2;
      if (!is_issue(at))
        at++;
      schedule_commit(t, at);
      if (b >= 0)
        for (int i = 0; i < 12; i++)
          snoop(0, line(b, 130 + i, fresh_tag++), at + 40);
      wait_until(at + 500);
      while (granted < 0 && now() < at + 9000) begin
        if (probes.size() > 0 && probes[0] + 2 == now()) begin
          if (!(tx_abort[t] === 1'b1 && tx_abort_cause[3*t +: 3] === 3'(CAUSE_BUSY)))
            granted = probes[0];
          void'(probes.pop_front());
        end
        if (granted < 0 && is_issue(now() + 1)) begin
          schedule_begin(t, now() + 1);
          probes.push_back(now() + 1);
        end
        step();
      end
      drain(20);
      if (granted < 0 || !model.active[t])
        fail($sformatf("directed case not reached: no begin of thread %0d granted after the pass of bank %0d", t, b));
      grant[b + 1] = granted - at;
      if (b >= 0) begin
        list = {list, $sformatf(" %0d", grant[b + 1])};
        if (grant[b + 1] != grant[1])
          alike = 0;
        if (grant[b + 1] <= grant[0])
          fail($sformatf("directed case not reached: bank %0d did not finish its pass last (begin granted %0d cycles after the commit, %0d with no bank held)",
                         b, grant[b + 1], grant[0]));
      end
    end
    $display("walker ends: begin granted%s cycles after the commit with banks 0 to 7 held, %0d with none", list, grant[0]);
    if (!alike)
      fail($sformatf("the pass that bank b finishes last ends at a cycle that depends on b:%s", list));
  endtask

  // A WALKER SLOT AFTER A TXWR
  // A bank's last request is a TXWR of line A, and a pass then walks the set of line B, which has
  // A's tag. The walker's write-back must set nothing, so a READ of B aborts no thread.
  task automatic walker_after_txwr();
    for (int half = 0; half < 2; half++) begin
      int starter = half == 0 ? 1 : 0;
      logic [41:0] written [4];
      logic [41:0] twin [4];
      int owner [4];
      begin_granted(8'hFF);
      for (int i = 0; i < 4; i++) begin
        int b = 4 * half + i;
        logic [30:0] tag = fresh_tag++;
        owner[i] = 2 * i + half;
        written[i] = line(b, 140, tag);
        twin[i] = line(b, 141, tag);
        update(core_of(owner[i]), owner[i] % 2, OP_FILL, written[i]);
        update(core_of(owner[i]), owner[i] % 2, OP_FILL, twin[i]);
      end
      drain();
      for (int i = 0; i < 4; i++)
        update(core_of(owner[i]), owner[i] % 2, OP_TXWR, written[i]);
      drain();
      wires_now(8'h00, 8'(1) << starter);
      step(700);
      port_log_start();
      for (int i = 0; i < 4; i++)
        snoop(0, twin[i]);
      drain();
      port_log_on = 0;
      for (int i = 0; i < 4; i++) begin
        expect_no_end("READ of a line that shares its tag with a write-set line", owner[i]);
        update(core_of(owner[i]), owner[i] % 2, OP_ACK, twin[i]);
      end
      drain();
    end
  endtask

  // A FILL THAT WAITS FOR ITS CORE'S EVICT
  // After an INVAL, line A's way holds only core c's pending bit, and the replacement bit names
  // that way. Core c's FILL of A changes nothing, the replacement bit included, so the next FILL
  // into the full set takes A's way, which makes no recall, and not the way of line B, which
  // would recall B from core d. A sits in way 0 in one set and in way 1 in the other.
  task automatic fill_before_evict();
    for (int b = 0; b < 8; b++)
      for (int way = 0; way < 2; way++) begin
        int c = b % 4;
        int d = (c + 1) % 4;
        logic [41:0] waiting = line(b, 150 + way, fresh_tag++);
        logic [41:0] held = line(b, 150 + way, fresh_tag++);
        logic [41:0] incoming = line(b, 150 + way, fresh_tag++);
        if (way == 1) begin
          update(d, 0, OP_FILL, held);
          drain(14);
        end
        update(c, 0, OP_FILL, waiting);
        drain(14);
        update(d, 0, OP_FILL, held);
        drain(14);
        snoop(1, waiting);
        drain(14);
        update(c, 0, OP_FILL, waiting);
        drain(14);
        port_log_start();
        update(d, 0, OP_FILL, incoming);
        drain(14);
        port_log_on = 0;
        if (recalls_seen != 0)
          fail($sformatf("bank %0d: a FILL into a set whose pending-only way %0d waits for an EVICT recalled %0d lines, expected none",
                         b, way, recalls_seen));
        update(c, 0, OP_EVICT, waiting);
        update(d, 0, OP_EVICT, held);
        update(d, 0, OP_EVICT, incoming);
        drain(14);
      end
  endtask

  // STATUS AROUND THE END OF A TRANSACTION
  // All eight threads end two conflict cycles apart, by a TXRD of a line that their core does
  // not hold or by a commit, around the clk-side read of one ring read of STATUS. A thread reads
  // as active up to its conflict cycle k and as busy from k + 1, so the value must split the
  // threads in the order of their ends. The port does not show the read's cycle, so each round
  // centres the ends on the split that the round before found. The ring phase drifts against
  // clk by about 1.6 ns a round, which moves the read over both parities of the conflict cycles.
  task automatic status_around_ends();
    string  how [2] = '{"abort", "commit"};
    int     centred [2] = '{0, 0};
    int     splits [2][9];
    real    offset = 12.0;                // read cycle after the first clk edge after the arrival
    for (int kind = 0; kind < 2; kind++)
      for (int m = 0; m < 9; m++)
        splits[kind][m] = 0;

    for (int round = 0; round < 16; round++) begin
      bit          by_commit = round % 2;
      int          order [8];
      longint      k [8];
      longint      arrival;
      longint      base;
      real         edge_time;
      int          n;
      int          split;
      logic [15:0] value;
      logic [15:0] fits;
      logic [15:0] result;
      bit          error;
      for (int i = 0; i < 8; i++)
        order[i] = (i + 3 * round) % 8;
      begin_all();
      drain(14);
      exact_mode = 1;

      // the read's first word arrives at a planned ring edge
      while (ring_sending || ring_queue.size() > 0 || ring_gap > 0)
        @(negedge ring_clk);
      ring_start_at = ring_cycle + 12;
      ring_frame(2, 16'h0002, 16'(rand32()), 0, 0, 0, n);
      edge_time = $realtime + ring_half_ns + 2.0 * ring_half_ns * real'(ring_start_at - ring_cycle - 1);
      arrival = cyc + longint'($ceil((edge_time - clk_rise_time) / period_ns));
      base = arrival + longint'($floor(offset)) - 7;
      if (is_issue(base))
        base++;
      @(negedge clk);
      if (base - 6 < now())
        fail($sformatf("bench: STATUS round %0d planned its first end in %0d, too close to %0d", round, base, now()));

      // the ends, with commits sampled in issue and conflict cycles in turn
      port_log_start();
      for (int i = 0; i < 8; i++) begin
        int t = order[i];
        k[i] = base + 2 * i;
        if (by_commit)
          schedule_commit(t, k[i] - 1 - i % 2);
        else
          update(core_of(t), t % 2, OP_TXRD, line(t, 170 + round, fresh_tag++), k[i] - 4);
      end
      while (!ring_done[n] && now() < arrival + 200)
        step();
      drain(14);
      port_log_on = 0;
      exact_mode = 0;
      for (int i = 0; i < 8; i++)
        expect_end($sformatf("STATUS round %0d", round), order[i], k[i] + 1, by_commit, CAUSE_CAPACITY);

      // the value splits the threads once, in the order of their ends
      result = ring_result.exists(n) ? ring_result[n] : 16'hxxxx;
      if (!ring_done[n] || ring_error[n]) begin
        fail($sformatf("STATUS round %0d: the read did not complete", round));
        continue;
      end
      split = -1;
      for (int m = 0; m <= 8 && split < 0; m++) begin
        value = '0;
        for (int i = 0; i < 8; i++)
          value[i < m ? 8 + order[i] : order[i]] = 1;
        if (value === result)
          split = m;
      end
      if (split < 0) begin
        string threads = "";
        for (int i = 0; i < 8; i++)
          threads = {threads, $sformatf(" %0d", order[i])};
        fits = '0;
        for (int t = 0; t < 8; t++)
          fits[t] = result[t] ^ result[8 + t];
        fail($sformatf("STATUS read %h around the ends by %s of threads%s in conflict cycles %0d to %0d, step 2: threads %b neither active nor busy or both",
                       result, how[by_commit], threads, k[0], k[7], ~fits[7:0]));
        continue;
      end
      splits[by_commit][split]++;
      if (split >= 2 && split <= 7)
        centred[by_commit]++;
      if (split == 0)
        offset -= 10.0;
      else if (split == 8)
        offset += 10.0;
      else
        offset = real'(k[split - 1] - arrival) + 1.5;
    end

    $display("STATUS around the ends: split after 0 to 8 ended threads %0d %0d %0d %0d %0d %0d %0d %0d %0d (aborts), %0d %0d %0d %0d %0d %0d %0d %0d %0d (commits)",
             splits[0][0], splits[0][1], splits[0][2], splits[0][3], splits[0][4], splits[0][5], splits[0][6], splits[0][7], splits[0][8],
             splits[1][0], splits[1][1], splits[1][2], splits[1][3], splits[1][4], splits[1][5], splits[1][6], splits[1][7], splits[1][8]);
    for (int kind = 0; kind < 2; kind++)
      if (centred[kind] < 6)
        fail($sformatf("directed case not reached: %0d STATUS reads with ends by %s from k - 1 to k + 3", centred[kind], how[kind]));
  endtask

  // SHIFT MODE FROM FUNCTIONAL TRAFFIC
  // The SRAM model's write-back check has armed on an earlier walk and stays armed. Shift mode
  // keeps no state, so both resets follow it, as at power-up, and the bench then runs on.
  function automatic bit ring_words_due();
    foreach (ring_expect[m])
      if (m >= ring_cycle)
        return 1;
    return 0;
  endfunction

  task automatic shift_from_traffic(int cycles);
    longint shift_start;
    longint shift_end;
    while (ring_sending || ring_queue.size() > 0 || ring_words_due())
      @(negedge ring_clk);
    @(negedge clk);
    ring_random_percent = 0;
    random_traffic = 1;
    update_rate = 70;
    snoop_rate = 60;
    step(300);

    // shift in mid-traffic
    random_traffic = 0;
    shift_mode = 1;
    reset_armed = 0;
    scan_en = 1;
    shift_start = now();
    tester_cycles(cycles);
    scan_en = 0;
    scan_in = 0;
    shift_end = now();

    // both resets, applied while the functional clocks are still stopped
    rst_n = 0;
    ring_rst_n = 0;
    reset_rise_at = now() + 6;
    ring_reset_fall_at = ring_cycle + 1;
    ring_reset_rise_at = ring_cycle + 6;
    shift_mode = 0;
    tester_clock = 0;
    wait_ready();
    $display("shift mode: %0d cycles of the 100 MHz tester clock from clk cycle %0d to %0d, then both resets", cycles, shift_start, shift_end);

    // and on as after power-up
    read_config();
    csr_read(8'h00, 16'h5F01);
    csr_read(8'h01, 16'h0001);
    check_status();
    random_traffic = 1;
    step(300);
    random_traffic = 0;
    drain();
    check_counters();
  endtask
