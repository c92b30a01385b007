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
    longint s = wire_sample[t];
    longint k = wire_effect[t];
    if (wire_kind[t] == 2) begin
      if (model.active[t])
        return;
      meeting(abort_conflict[t] == k - 2 ? "abort_before_commit" : "commit_after_end");
    end else if (model.active[t])
      meeting("begin_while_active");
    else if (s - ended_at[t] < 512) begin
      meeting("begin_before_pass");
      abort_pulses.push_back(k + 1);
    end else if (s - ended_at[t] < 17420)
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

  // Called with a frame whose word arrives in a ring reset or just after it
  function automatic void note_ring_lost(frame_t f);
    if (!ring_frame_lost.exists(f.number))
      meeting("words_in_ring_reset");
  endfunction
