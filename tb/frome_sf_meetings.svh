  // MEETINGS
  // Each meeting is counted where the bench decides its outcome, from the reference model and
  // the cycle model, and the counts are printed once at the end of the run.
  string  meeting_names [$];
  int     meeting_hits [string];

  function automatic void meeting(string name);
    if (!meeting_hits.exists(name))
      fail($sformatf("bench: unknown meeting %s", name));
    else
      meeting_hits[name]++;
  endfunction

  initial begin
    meeting_names = '{"bank_in_slot", "set_in_next_slot", "line_in_cycle", "victim_then_snoop", "snoop_then_victim",
                      "update_after_inval", "txwr_after_read", "ack_without_copy",
                      "aborts_snoop_first", "aborts_update_first", "snoop_at_commit", "update_at_commit", "evict_at_commit",
                      "abort_before_commit", "commit_after_end", "begin_while_active", "begin_with_commit", "wire_in_window",
                      "begin_before_pass", "begin_in_pass_window", "walker_slot", "begin_in_walk",
                      "csr_in_clk_reset", "ring_reset_in_access", "words_in_ring_reset", "hop0_while_open", "clear_with_aborts"};
    foreach (meeting_names[i])
      meeting_hits[meeting_names[i]] = 0;
  end

  function automatic void print_meetings();
    foreach (meeting_names[i])
      $display("meeting %s %0d", meeting_names[i], meeting_hits[meeting_names[i]]);
  endfunction

  // REQUESTS IN THEIR CONFLICT CYCLE
  bit          grouped [int];             // requests already looked at with their conflict cycle
  longint      abort_conflict [8];        // conflict cycle of each thread's last abort
  longint      abort_pulses [$];          // cycles of abort pulses the model owes, for the clear window
  bit          bank_known [8];
  longint      bank_conflict [8];
  int          bank_set [8];
  longint      snoop_conflict_of_bank [8];
  logic [41:0] snoop_line_of_bank [8];
  longint      victim_conflict_of_bank [8];
  logic [41:0] victim_line_of_bank [8];
  longint      line_cycle = -1;
  logic [41:0] cycle_lines [$];

  initial
    for (int i = 0; i < 8; i++) begin
      abort_conflict[i] = -1000000;
      bank_known[i] = 0;
      snoop_conflict_of_bank[i] = -1000000;
      victim_conflict_of_bank[i] = -1000000;
    end

  // Active threads that the request aborts when it is processed alone, whatever the commits
  // and the other requests of its conflict cycle do
  function automatic logic [7:0] threatened(request_t r);
    int          b = r.addr[2:0];
    int          s = r.addr[10:3];
    int          k = model.find(r.addr);
    int          c = r.source - 1;
    logic [7:0]  threads = '0;
    model_way_t  w = '0;
    if (k >= 0)
      w = model.way[b][s][k];
    if (r.source == 0) begin
      if (k >= 0)
        threads = r.inval ? (w.read | w.write) : w.write;
      if (r.inval)
        for (int t = 0; t < 8; t++)
          if (model.signature_hit(t, r.addr))
            threads[t] = 1;
    end else
      case (r.op)
        OP_FILL:
          if (k < 0 && model.valid(model.way[b][s][0]) && model.valid(model.way[b][s][1]))
            threads = model.way[b][s][model.replace[b][s]].write;
        OP_TXRD, OP_TXWR:
          if (k < 0 || !w.presence[c] || (r.op == OP_TXWR && w.pending[c]))
            threads[r.thread] = 1;
        OP_EVICT:
          if (k >= 0)
            threads = w.write & (8'h03 << (2 * c));
        default: ;
      endcase
    for (int t = 0; t < 8; t++)
      threads[t] = threads[t] && model.active[t];
    return threads;
  endfunction

  // All requests of one conflict cycle, looked at before the first of them is processed
  function automatic void note_conflict_cycle(longint k);
    logic [7:0] commits = commits_at(k);
    int         threats [8];
    bit         snoop_first [8];
    foreach (threats[t]) begin
      threats[t] = 0;
      snoop_first[t] = 0;
    end
    foreach (pending[i])
      if (pending[i].conflict == k) begin
        logic [7:0] hit = threatened(pending[i]);
        grouped[pending[i].number] = 1;
        for (int t = 0; t < 8; t++)
          if (hit[t]) begin
            if (threats[t] == 0)
              snoop_first[t] = pending[i].source == 0;
            threats[t]++;
            if (commits[t])
              meeting(pending[i].source == 0 ? "snoop_at_commit" : pending[i].op == OP_EVICT ? "evict_at_commit" : "update_at_commit");
          end
      end
    for (int t = 0; t < 8; t++)
      if (threats[t] > 1 && !commits[t])
        meeting(snoop_first[t] ? "aborts_snoop_first" : "aborts_update_first");
  endfunction

  // Meetings on one bank, set or line
  function automatic void note_lines(request_t r);
    int          b = r.addr[2:0];
    int          s = r.addr[10:3];
    int          k = model.find(r.addr);
    int          c = r.source - 1;
    model_way_t  w = '0;
    if (k >= 0)
      w = model.way[b][s][k];

    if (bank_known[b]) begin
      if (next_issue_after(r.accepted) <= bank_conflict[b] - 3 && r.conflict > bank_conflict[b])
        meeting("bank_in_slot");
      if (bank_set[b] == s && r.conflict == bank_conflict[b] + 2)
        meeting("set_in_next_slot");
    end
    bank_known[b] = 1;
    bank_conflict[b] = r.conflict;
    bank_set[b] = s;

    if (r.accepted != line_cycle) begin
      line_cycle = r.accepted;
      cycle_lines.delete();
    end
    foreach (cycle_lines[i])
      if (cycle_lines[i] == r.addr) begin
        meeting("line_in_cycle");
        break;
      end
    cycle_lines.push_back(r.addr);

    if (r.source == 0) begin
      if (victim_conflict_of_bank[b] == r.conflict - 2 && victim_line_of_bank[b] == r.addr)
        meeting("victim_then_snoop");
      snoop_conflict_of_bank[b] = r.conflict;
      snoop_line_of_bank[b] = r.addr;
      return;
    end

    case (r.op)
      OP_FILL:
        if (k < 0 && model.valid(model.way[b][s][0]) && model.valid(model.way[b][s][1])) begin
          logic [41:0] victim = {model.way[b][s][model.replace[b][s]].tag, 8'(s), 3'(b)};
          if (snoop_conflict_of_bank[b] == r.conflict - 2 && snoop_line_of_bank[b] == victim)
            meeting("snoop_then_victim");
          victim_conflict_of_bank[b] = r.conflict;
          victim_line_of_bank[b] = victim;
        end
      OP_ACK:
        if (k < 0 || !w.presence[c])
          meeting("ack_without_copy");
      default: ;
    endcase
    if (k >= 0 && r.op <= OP_TXWR && !w.presence[c] && w.pending[c])
      meeting("update_after_inval");
    if (k >= 0 && r.op == OP_TXWR && w.presence[c] && w.pending[c])
      meeting("txwr_after_read");
  endfunction

  // Called with the next request before it is processed
  function automatic void note_due(request_t r);
    if (!grouped.exists(r.number))
      note_conflict_cycle(r.conflict);
    grouped.delete(r.number);
    note_lines(r);
  endfunction

  // Called with the model's result of a request
  function automatic void note_result(request_t r, result_t res);
    for (int t = 0; t < 8; t++)
      if (res.aborted[t]) begin
        abort_conflict[t] = r.conflict;
        abort_pulses.push_back(r.conflict + 1);
      end
    while (abort_pulses.size() > 0 && abort_pulses[0] < cyc - 4000)
      void'(abort_pulses.pop_front());
  endfunction

  // WIRES
  // Called with each wire pulse as it is sampled, before the bench decides whether it counts
  function automatic void note_wire_sample(int t, bit b, bit c);
    if (walking) begin
      if (b && !c)
        meeting("begin_in_walk");
      return;
    end
    if (b && c)
      meeting("begin_with_commit");
    if ((wire_kind[t] == 1 || wire_kind[t] == 2) && cyc > wire_sample[t] && cyc <= wire_effect[t])
      meeting("wire_in_window");
  endfunction

  // Called with a begin or commit in its conflict cycle, before it is applied
  function automatic void note_wire(int t);
    longint k = wire_effect[t];
    if (wire_kind[t] == 2) begin
      if (model.active[t])
        return;
      meeting(abort_conflict[t] == k - 2 ? "abort_before_commit" : "commit_after_end");
    end else if (model.active[t])
      meeting("begin_while_active");
    else if (k - ended_at[t] < 512) begin
      meeting("begin_before_pass");
      abort_pulses.push_back(k + 1);
    end else if (k - ended_at[t] < 17420)
      meeting("begin_in_pass_window");
  endfunction

  // WALKER
  function automatic void note_forced_slot(int run);
    if (run == 16)
      meeting("walker_slot");
  endfunction

  // RING
  // Called with the first response word of a CSR access, once its class is known
  function automatic void note_csr_response(frame_t f, int cls);
    if (cls != 0)
      meeting("csr_in_clk_reset");
    if (f.must_error)
      meeting("hop0_while_open");
    if (f.word0[14] && f.word0[7:0] == 8'h01 && f.word1[1]) begin
      longint from = cyc - longint'(($realtime - ring_arrival[f.number]) / period_ns) - 1;
      foreach (abort_pulses[i])
        if (abort_pulses[i] >= from && abort_pulses[i] <= cyc) begin
          meeting("clear_with_aborts");
          break;
        end
    end
  endfunction

  // Called with the ring words still due when ring_rst_n falls
  function automatic void note_ring_reset(longint due [$]);
    bit counted [int];
    foreach (due[i]) begin
      slot_t s = ring_expect[due[i]];
      if ((s.kind == 2 || s.kind == 3) && !counted.exists(s.frame)) begin
        counted[s.frame] = 1;
        meeting("ring_reset_in_access");
      end
    end
  endfunction

  // Called with a frame whose word arrives in a ring reset or just after it. A frame whose header
  // was already in the station when the reset fell counts too.
  bit ring_lost_counted [int];

  function automatic void note_ring_lost(frame_t f);
    if (!ring_lost_counted.exists(f.number))
      meeting("words_in_ring_reset");
    ring_lost_counted[f.number] = 1;
  endfunction

  // DIRECTED MEETINGS
  // Each case is timed in exact mode so that it reaches its meeting by construction, and checks
  // that the meeting was counted as well as its outcome.
  int meeting_set = 0;

  function automatic logic [41:0] meeting_line(int bank);
    meeting_set = (meeting_set + 1) % 40;
    return line(bank, 200 + meeting_set, fresh_tag++);
  endfunction

  function automatic longint issue_from(longint c);
    return is_issue(c) ? c : c + 1;
  endfunction

  task automatic expect_meeting(string name, int hits_before, int count);
    expect_count($sformatf("meeting %s", name), meeting_hits[name] - hits_before, count);
  endtask

  // A snoop accepted after the commit's sample meets it behind the thread's TXRD, and loses
  task automatic snoop_meets_commit(int t, bit inval);
    int          c = core_of(t);
    logic [41:0] x = meeting_line(t);
    logic [41:0] y = meeting_line((t + 4) % 8);
    int          cause = inval ? CAUSE_INVAL_HIT_SET : CAUSE_READ_HIT_WRITE_SET;
    int          commits_before = commits_seen[t];
    int          aborts_before;
    int          hits_before = meeting_hits["snoop_at_commit"];
    longint      s;
    update(c, t % 2, OP_FILL, x);
    update(c, t % 2, OP_FILL, y);
    update(c, t % 2, inval ? OP_TXRD : OP_TXWR, x);
    exact_mode = 1;
    drain(14);
    aborts_before = aborts_seen[t][cause];
    s = issue_from(now() + 10) + 1;
    update(c, t % 2, OP_TXRD, y, s);
    snoop(inval, x, s + 1);
    schedule_commit(t, s);
    drain(14);
    exact_mode = 0;
    expect_meeting("snoop_at_commit", hits_before, 1);
    expect_count($sformatf("thread %0d commits against a later snoop", t), commits_seen[t] - commits_before, 1);
    expect_count($sformatf("no abort of thread %0d by the later snoop", t), aborts_seen[t][cause] - aborts_before, 0);
    if (!inval)
      update(c, t % 2, OP_ACK, x);
    update(c, t % 2, OP_EVICT, x);
    update(c, t % 2, OP_EVICT, y);
    drain(14);
  endtask

  // Line v of thread t's write set in a full set, named by the replacement bit
  task automatic write_set_victim(int t, int other, output logic [41:0] v, output logic [41:0] w);
    int c = core_of(t);
    v = meeting_line((t + 2) % 8);
    w = {fresh_tag++, v[10:0]};
    update(c, t % 2, OP_FILL, v);
    update(c, t % 2, OP_TXWR, v);
    drain(14);
    update(other, 0, OP_FILL, w);
    drain(14);
    if (model.find(v) != model.replace[v[2:0]][v[10:3]] || !model.way[v[2:0]][v[10:3]][model.find(v)].write[t])
      fail($sformatf("directed case not reached: victim of thread %0d not named", t));
  endtask

  // A FILL of another core takes a write-set line of t as victim in t's commit cycle
  task automatic victim_meets_commit(int t);
    int          c = core_of(t);
    int          other = (c + 1) % 4;
    int          filler = (c + 2) % 4;
    logic [41:0] v;
    logic [41:0] w;
    logic [41:0] z;
    int          commits_before = commits_seen[t];
    int          aborts_before = aborts_seen[t][CAUSE_CAPACITY];
    int          recalls_before = recall_count;
    int          hits_before = meeting_hits["update_at_commit"];
    longint      s;
    write_set_victim(t, other, v, w);
    z = {fresh_tag++, v[10:0]};
    exact_mode = 1;
    drain(14);
    s = issue_from(now() + 10);
    update(filler, 0, OP_FILL, z, s - 4);
    schedule_commit(t, s);
    drain(14);
    exact_mode = 0;
    expect_meeting("update_at_commit", hits_before, 1);
    expect_count($sformatf("thread %0d commits against a victim of its write set", t), commits_seen[t] - commits_before, 1);
    expect_count($sformatf("no CAPACITY of thread %0d in its commit cycle", t), aborts_seen[t][CAUSE_CAPACITY] - aborts_before, 0);
    expect_count("the victim is recalled", recall_count - recalls_before, 1);
    update(c, t % 2, OP_EVICT, v);
    update(other, 0, OP_EVICT, w);
    update(filler, 0, OP_EVICT, z);
    drain(14);
  endtask

  // A write-set EVICT sent with the other thread's number falls in t's commit cycle
  task automatic evict_meets_commit(int t);
    int          c = core_of(t);
    logic [41:0] e = meeting_line((t + 3) % 8);
    int          commits_before = commits_seen[t];
    int          aborts_before = aborts_seen[t][CAUSE_WRITE_SET_EVICTED];
    int          hits_before = meeting_hits["evict_at_commit"];
    longint      s;
    update(c, t % 2, OP_FILL, e);
    update(c, t % 2, OP_TXWR, e);
    exact_mode = 1;
    drain(14);
    s = issue_from(now() + 10);
    update(c, (t % 2) ^ 1, OP_EVICT, e, s - 4);
    schedule_commit(t, s);
    drain(14);
    exact_mode = 0;
    expect_meeting("evict_at_commit", hits_before, 1);
    expect_count($sformatf("thread %0d commits against a write-set EVICT", t), commits_seen[t] - commits_before, 1);
    expect_count($sformatf("no WRITE_SET_EVICTED of thread %0d", t), aborts_seen[t][CAUSE_WRITE_SET_EVICTED] - aborts_before, 0);
  endtask

  // A snoop and the thread's stale TXRD in one slot, the snoop first
  task automatic snoop_and_update_abort(int t, bit inval);
    int          c = core_of(t);
    logic [41:0] x = meeting_line(t);
    logic [41:0] m = meeting_line((t + 5) % 8);
    int          cause = inval ? CAUSE_INVAL_HIT_SET : CAUSE_READ_HIT_WRITE_SET;
    int          aborts_before;
    int          capacity_before;
    int          hits_before = meeting_hits["aborts_snoop_first"];
    longint      a;
    update(c, t % 2, OP_FILL, x);
    update(c, t % 2, inval ? OP_TXRD : OP_TXWR, x);
    exact_mode = 1;
    drain(14);
    aborts_before = aborts_seen[t][cause];
    capacity_before = aborts_seen[t][CAUSE_CAPACITY];
    a = issue_from(now() + 10);
    snoop(inval, x, a);
    update(c, t % 2, OP_TXRD, m, a);
    drain(14);
    exact_mode = 0;
    expect_meeting("aborts_snoop_first", hits_before, 1);
    expect_count($sformatf("the snoop gives thread %0d's cause", t), aborts_seen[t][cause] - aborts_before, 1);
    expect_count($sformatf("the TXRD finds thread %0d ended", t), aborts_seen[t][CAUSE_CAPACITY] - capacity_before, 0);
    if (!inval)
      update(c, t % 2, OP_ACK, x);
    update(c, t % 2, OP_EVICT, x);
    drain(14);
  endtask

  // A FILL whose victim is in t's write set and t's write-set EVICT in one slot. The earlier
  // port gives the cause.
  task automatic two_updates_abort(int t, int filler);
    int          c = core_of(t);
    int          other = (c + 1) % 4;
    logic [41:0] v;
    logic [41:0] w;
    logic [41:0] e = meeting_line((t + 6) % 8);
    logic [41:0] z;
    int          cause = filler < c ? CAUSE_CAPACITY : CAUSE_WRITE_SET_EVICTED;
    int          aborts_before;
    int          hits_before = meeting_hits["aborts_update_first"];
    int          ended_before;
    longint      a;
    update(c, t % 2, OP_FILL, e);
    update(c, t % 2, OP_TXWR, e);
    write_set_victim(t, other, v, w);
    z = {fresh_tag++, v[10:0]};
    exact_mode = 1;
    drain(14);
    aborts_before = aborts_seen[t][cause];
    ended_before = aborts_seen[t][CAUSE_CAPACITY] + aborts_seen[t][CAUSE_WRITE_SET_EVICTED];
    a = issue_from(now() + 10);
    update(filler, 0, OP_FILL, z, a);
    update(c, t % 2, OP_EVICT, e, a);
    drain(14);
    exact_mode = 0;
    expect_meeting("aborts_update_first", hits_before, 1);
    expect_count($sformatf("port %0d gives thread %0d's cause %0d", filler < c ? filler : c, t, cause), aborts_seen[t][cause] - aborts_before, 1);
    expect_count($sformatf("one abort of thread %0d", t),
                 aborts_seen[t][CAUSE_CAPACITY] + aborts_seen[t][CAUSE_WRITE_SET_EVICTED] - ended_before, 1);
    update(c, t % 2, OP_EVICT, v);
    update(other, 0, OP_EVICT, w);
    update(filler, 0, OP_EVICT, z);
    drain(14);
  endtask

  task automatic begin_of_active(int t);
    int hits_before = meeting_hits["begin_while_active"];
    exact_mode = 1;
    drain(14);
    wires_now(8'h01 << t, 8'h00);
    drain(14);
    exact_mode = 0;
    expect_meeting("begin_while_active", hits_before, 1);
    if (!model.active[t])
      fail($sformatf("thread %0d ended by a begin while active", t));
  endtask

  // A begin sampled in the commit's conflict cycle is ignored
  task automatic begin_in_commit_window(int t, bit issue);
    int     commits_before = commits_seen[t];
    int     busy_before = aborts_seen[t][CAUSE_BUSY];
    int     hits_before = meeting_hits["wire_in_window"];
    longint s;
    exact_mode = 1;
    drain(14);
    s = issue_from(now() + 10) + !issue;
    schedule_commit(t, s);
    schedule_begin(t, next_conflict_after(s));
    wait_until(next_conflict_after(s) + 2);
    drain(14);
    exact_mode = 0;
    expect_meeting("wire_in_window", hits_before, 1);
    expect_count($sformatf("thread %0d commits", t), commits_seen[t] - commits_before, 1);
    expect_count($sformatf("begin of thread %0d in the commit's conflict cycle ignored", t), aborts_seen[t][CAUSE_BUSY] - busy_before, 0);
    if (model.active[t])
      fail($sformatf("thread %0d active after a begin in its commit's conflict cycle", t));
  endtask

  task automatic race_meetings();
    begin_all();
    for (int i = 0; i < 10; i++)
      begin_of_active(i % 8);
    for (int t = 0; t < 8; t++)
      snoop_meets_commit(t, 0);
    begin_all();
    for (int t = 0; t < 8; t++)
      victim_meets_commit(t);
    begin_all();
    for (int t = 0; t < 8; t++)
      evict_meets_commit(t);
    begin_all();
    for (int t = 0; t < 8; t++)
      snoop_and_update_abort(t, 0);
    begin_all();
    for (int t = 0; t < 8; t++)
      begin_in_commit_window(t, t % 2);
    begin_all();
    snoop_meets_commit(0, 1);
    snoop_meets_commit(1, 1);
    victim_meets_commit(2);
    victim_meets_commit(3);
    evict_meets_commit(4);
    evict_meets_commit(5);
    snoop_and_update_abort(6, 1);
    snoop_and_update_abort(7, 1);
    begin_all();
    two_updates_abort(0, 1);
    two_updates_abort(2, 0);
    two_updates_abort(3, 3);
    two_updates_abort(4, 1);
    two_updates_abort(5, 3);
    two_updates_abort(6, 2);
    begin_all();
    two_updates_abort(2, 2);
    two_updates_abort(3, 0);
    two_updates_abort(4, 3);
    two_updates_abort(5, 0);
    begin_in_commit_window(0, 0);
    begin_in_commit_window(1, 1);
  endtask

  // RING AND REGISTER MEETINGS

  // A hop-0 request two cycles behind another is refused with an error and not done
  task automatic hop0_pairs();
    int hits_before = meeting_hits["hop0_while_open"];
    for (int i = 0; i < 10; i++) begin
      int first;
      int second;
      while (ring_sending || ring_queue.size() > 0)
        @(negedge ring_clk);
      ring_fixed_gap = 0;
      case (i % 3)
        0: ring_frame(2, 16'h0000, 16'(rand32()), 1, 16'h5F01, 16'hFFFF, first);
        1: ring_frame(2, 16'h0003, 16'(rand32()), 1, 16'(model.sig_bits / 64), 16'hFFFF, first);
        default: ring_frame(2, 16'h4001, 16'h0001, 0, 0, 0, first);
      endcase
      if (i % 2 == 0)
        ring_frame(2, 16'h4001, 16'h0000, 0, 0, 0, second);
      else
        ring_frame(2, 16'h0000, 16'(rand32()), 0, 0, 0, second);
      ring_queue[ring_queue.size() - 1].must_error = 1;
      ring_wait(first);
      ring_wait(second);
      ring_fixed_gap = -1;
      csr_read(8'h01, 16'h0001);
    end
    expect_meeting("hop0_while_open", hits_before, 10);
  endtask

  // Counters cleared while every thread's begin is refused in every issue cycle. The clear's own
  // cycle is not seen at the ports, so the counters must agree with one clear cycle in the
  // write's window, with the abort of that cycle left out.
  task automatic clear_during_refusals();
    int hits_before = meeting_hits["clear_with_aborts"];
    for (int round = 0; round < 10; round++) begin
      longint      pulses [$];
      longint      start;
      longint      from;
      longint      to;
      logic [15:0] value [8];
      bit          error;
      bit          agreed = 0;
      int          n;
      begin_all();
      exact_mode = 1;
      drain(14);
      wires_now(8'h00, 8'hFF);
      start = issue_from(now() + 4);
      for (longint s = start; s < start + 240; s += 2) begin
        for (int t = 0; t < 8; t++)
          schedule_begin(t, s);
        pulses.push_back(next_conflict_after(s) + 1);
      end
      wait_until(start + 60 + 2 * (round % 4));
      ring_frame(2, 16'h4001, 16'h0003, 0, 0, 0, n);
      while (!ring_done[n] && now() < start + 230)
        step();
      if (!ring_done[n] || ring_error[n])
        fail("directed case not reached: counter clear not done within the refusals");
      from = cyc - longint'(($realtime - ring_arrival[n]) / period_ns) - 1;
      to = now();
      wait_until(start + 250);
      drain(14);
      exact_mode = 0;
      for (int t = 0; t < 8; t++) begin
        logic [15:0] r;
        csr_access(0, 8'h10 + 8'(t), 0, 0, 0, 0, r, error);
        value[t] = r;
      end
      for (longint cut = from; cut <= to && !agreed; cut++) begin
        int later = 0;
        foreach (pulses[i])
          later += pulses[i] > cut;
        agreed = 1;
        for (int t = 0; t < 8; t++)
          if (value[t] != 16'(later))
            agreed = 0;
      end
      if (!agreed)
        fail($sformatf("counters %h %h %h %h %h %h %h %h after a clear between cycles %0d and %0d fit no single clear cycle",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], from, to));
      for (int t = 0; t < 8; t++)
        abort_counter[t] = value[t];
      csr_read(8'h01, 16'h0001);
    end
    expect_meeting("clear_with_aborts", hits_before, 10);
  endtask

  // RESET MEETINGS

  // Begins of every thread in the walk after a minimum clk reset
  task automatic begins_in_walk();
    int busy_before [8];
    int hits_before = meeting_hits["begin_in_walk"];
    drain();
    for (int t = 0; t < 8; t++)
      busy_before[t] = aborts_seen[t][CAUSE_BUSY];
    reset_fall_at = now() + 1;
    reset_rise_at = now() + 5;
    for (int i = 0; i < 10; i++)
      schedule_begin(i % 8, reset_rise_at + 20 + 16 * i);
    wait_until(reset_rise_at + 1);
    wait_ready();
    drain();
    expect_meeting("begin_in_walk", hits_before, 10);
    for (int t = 0; t < 8; t++)
      expect_count($sformatf("BUSY of thread %0d in the walk", t), aborts_seen[t][CAUSE_BUSY] - busy_before[t], t < 2 ? 2 : 1);
  endtask

  // A ring reset that falls while a CSR read waits in the station for its response
  task automatic ring_resets_in_access();
    int hits_before = meeting_hits["ring_reset_in_access"];
    for (int i = 0; i < 10; i++) begin
      int n;
      while (ring_sending || ring_queue.size() > 0)
        @(negedge ring_clk);
      ring_frame(2, 16'h0000, 16'(rand32()), 1, 16'h5F01, 16'hFFFF, n);
      while (!ring_arrival.exists(n))
        @(negedge ring_clk);
      ring_reset_fall_at = ring_cycle + 2 + i % 5;
      ring_reset_rise_at = ring_reset_fall_at + 4;
      while (ring_cycle < ring_reset_rise_at + 2)
        @(negedge ring_clk);
      csr_read(8'h00, 16'h5F01);
    end
    expect_meeting("ring_reset_in_access", hits_before, 10);
  endtask
