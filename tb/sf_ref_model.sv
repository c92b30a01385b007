package sf_ref_model_pkg;

  // ENCODINGS
  localparam int OP_FILL = 0;
  localparam int OP_TXRD = 1;
  localparam int OP_TXWR = 2;
  localparam int OP_EVICT = 3;
  localparam int OP_ACK = 4;

  localparam int CAUSE_READ_HIT_WRITE_SET = 1;
  localparam int CAUSE_INVAL_HIT_SET = 2;
  localparam int CAUSE_INVAL_HIT_SIGNATURE = 3;
  localparam int CAUSE_WRITE_SET_EVICTED = 4;
  localparam int CAUSE_CAPACITY = 5;
  localparam int CAUSE_BUSY = 6;

  typedef struct packed {
    logic [30:0] tag;
    logic [3:0]  presence;
    logic [3:0]  pending;
    logic [7:0]  read;
    logic [7:0]  write;
  } model_way_t;

  // RESULT OF ONE REQUEST
  typedef struct packed {
    logic        hit;
    logic [3:0]  presence;
    logic [7:0]  aborted;                // threads this request aborted
    logic [23:0] cause;                  // cause of each aborted thread
    logic        recall;
    logic [41:0] recall_addr;
    logic [3:0]  recall_presence;
  } result_t;

  // SIGNATURE HASH
  function automatic int signature_index(logic [41:0] addr, int partition, int size);
    logic [41:0] rotated;
    logic [41:0] mixed;
    logic [11:0] hash;
    int r;
    r = 11 * partition + 5;
    rotated = (addr << r) | (addr >> (42 - r));
    mixed = addr ^ rotated;
    hash = mixed[11:0] ^ mixed[23:12] ^ mixed[35:24] ^ {6'b0, mixed[41:36]};
    return int'(hash) % size;
  endfunction

  class sf_ref_model;

    model_way_t way [8][256][2];
    bit   replace [8][256];
    bit   active [8];
    bit   signature [8][768];
    int   sig_bits;

    function new();
      sig_bits = 512;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++) begin
          way[b][s][0] = '0;
          way[b][s][1] = '0;
          replace[b][s] = 0;
        end
      for (int t = 0; t < 8; t++) begin
        active[t] = 0;
        clear_signature(t);
      end
    endfunction

    function void clear_signature(int t);
      for (int i = 0; i < 768; i++)
        signature[t][i] = 0;
    endfunction

    // ENTRY HELPERS
    function automatic bit valid(model_way_t w);
      return (w.presence | w.pending) != 0;
    endfunction

    function automatic int find(logic [41:0] addr);
      int b = addr[2:0];
      int s = addr[10:3];
      for (int k = 0; k < 2; k++)
        if (valid(way[b][s][k]) && way[b][s][k].tag == addr[41:11])
          return k;
      return -1;
    endfunction

    function void insert_signature(int t, logic [41:0] addr);
      int n = sig_bits / 4;
      for (int p = 0; p < 4; p++)
        signature[t][p * n + signature_index(addr, p, n)] = 1;
    endfunction

    function bit signature_hit(int t, logic [41:0] addr);
      int n = sig_bits / 4;
      for (int p = 0; p < 4; p++)
        if (!signature[t][p * n + signature_index(addr, p, n)])
          return 0;
      return 1;
    endfunction

    // A transaction ends: its read and write bits stop counting
    function void end_transaction(int t);
      active[t] = 0;
      clear_signature(t);
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++)
          for (int k = 0; k < 2; k++) begin
            way[b][s][k].read = way[b][s][k].read & ~(8'h01 << t);
            way[b][s][k].write = way[b][s][k].write & ~(8'h01 << t);
          end
    endfunction

    // Threads in commit_mask commit in this conflict cycle, so their aborts are dropped
    function void abort(ref result_t res, input int t, input int cause, input logic [7:0] commit_mask);
      if (!active[t] || commit_mask[t])
        return;
      res.aborted = res.aborted | (8'h01 << t);
      res.cause = res.cause | (24'(cause) << (3 * t));
      end_transaction(t);
    endfunction

    // SNOOPS
    function result_t snoop(bit inval, logic [41:0] addr, logic [7:0] commit_mask);
      result_t res;
      int b = addr[2:0];
      int s = addr[10:3];
      int k;
      logic [7:0] set_hit;
      res = '0;
      k = find(addr);
      set_hit = '0;
      if (k >= 0) begin
        res.hit = 1;
        res.presence = way[b][s][k].presence;
      end

      if (!inval) begin
        if (k >= 0) begin
          for (int t = 0; t < 8; t++)
            if (active[t] && way[b][s][k].write[t])
              abort(res, t, CAUSE_READ_HIT_WRITE_SET, commit_mask);
          way[b][s][k].pending |= way[b][s][k].presence;
        end
        return res;
      end

      if (k >= 0)
        for (int t = 0; t < 8; t++)
          if (active[t] && (way[b][s][k].read[t] || way[b][s][k].write[t])) begin
            set_hit[t] = 1;
            abort(res, t, CAUSE_INVAL_HIT_SET, commit_mask);
          end
      for (int t = 0; t < 8; t++)
        if (!set_hit[t] && active[t] && signature_hit(t, addr))
          abort(res, t, CAUSE_INVAL_HIT_SIGNATURE, commit_mask);
      if (k >= 0) begin
        way[b][s][k].pending |= way[b][s][k].presence;
        way[b][s][k].presence = '0;
        way[b][s][k].read = '0;
        way[b][s][k].write = '0;
      end
      return res;
    endfunction

    // UPDATES
    function result_t update(int core, int t, int op, logic [41:0] addr, logic [7:0] commit_mask);
      result_t res;
      int b = addr[2:0];
      int s = addr[10:3];
      int k;
      res = '0;
      k = find(addr);

      case (op)
        OP_FILL: begin
          if (k >= 0) begin
            if (way[b][s][k].presence[core])
              way[b][s][k].pending = way[b][s][k].pending & ~(4'b0001 << core);
            else if (!way[b][s][k].pending[core])
              way[b][s][k].presence = way[b][s][k].presence | (4'b0001 << core);
            else
              return res;
          end else begin
            if (!valid(way[b][s][0]))
              k = 0;
            else if (!valid(way[b][s][1]))
              k = 1;
            else begin
              model_way_t victim;
              logic [41:0] victim_addr;
              k = replace[b][s];
              victim = way[b][s][k];
              victim_addr = {victim.tag, 8'(s), 3'(b)};
              for (int v = 0; v < 8; v++)
                if (active[v] && victim.read[v])
                  insert_signature(v, victim_addr);
              for (int v = 0; v < 8; v++)
                if (active[v] && victim.write[v])
                  abort(res, v, CAUSE_CAPACITY, commit_mask);
              if (victim.presence != 0) begin
                res.recall = 1;
                res.recall_addr = victim_addr;
                res.recall_presence = victim.presence;
              end
            end
            way[b][s][k] = '0;
            way[b][s][k].tag = addr[41:11];
            way[b][s][k].presence = 4'b0001 << core;
          end
          replace[b][s] = !k[0];
        end

        OP_TXRD, OP_TXWR: begin
          if (k >= 0 && way[b][s][k].presence[core])
            replace[b][s] = !k[0];
          if (active[t]) begin
            if (k < 0)
              abort(res, t, CAUSE_CAPACITY, commit_mask);
            else if (!way[b][s][k].presence[core] && way[b][s][k].pending[core])
              abort(res, t, CAUSE_INVAL_HIT_SET, commit_mask);
            else if (!way[b][s][k].presence[core])
              abort(res, t, CAUSE_CAPACITY, commit_mask);
            else if (op == OP_TXWR && way[b][s][k].pending[core])
              abort(res, t, CAUSE_READ_HIT_WRITE_SET, commit_mask);
            else begin
              if (op == OP_TXRD)
                way[b][s][k].read = way[b][s][k].read | (8'h01 << t);
              else
                way[b][s][k].write = way[b][s][k].write | (8'h01 << t);
            end
          end
        end

        OP_EVICT: begin
          if (k >= 0) begin
            way[b][s][k].presence = way[b][s][k].presence & ~(4'b0001 << core);
            way[b][s][k].pending = way[b][s][k].pending & ~(4'b0001 << core);
            for (int v = 2 * core; v < 2 * core + 2; v++) begin
              if (active[v] && way[b][s][k].read[v])
                insert_signature(v, addr);
              if (active[v] && way[b][s][k].write[v])
                abort(res, v, CAUSE_WRITE_SET_EVICTED, commit_mask);
              way[b][s][k].read = way[b][s][k].read & ~(8'h01 << v);
              way[b][s][k].write = way[b][s][k].write & ~(8'h01 << v);
            end
          end
        end

        // A late ACK can find its way taken or invalidated, so it never allocates
        OP_ACK: begin
          if (k >= 0 && way[b][s][k].presence[core])
            way[b][s][k].pending = way[b][s][k].pending & ~(4'b0001 << core);
        end

        default: ;
      endcase
      return res;
    endfunction

    // Output-argument forms, because Verilator may evaluate both arms of an if that assigns one result
    function void snoop_into(bit inval, logic [41:0] addr, logic [7:0] commit_mask, output result_t res);
      res = snoop(inval, addr, commit_mask);
    endfunction

    function void update_into(int core, int t, int op, logic [41:0] addr, logic [7:0] commit_mask, output result_t res);
      res = update(core, t, op, addr, commit_mask);
    endfunction

    // TRANSACTION WIRES
    function void begin_transaction(int t);
      active[t] = 1;
    endfunction

    function bit commit(int t);
      if (!active[t])
        return 0;
      end_transaction(t);
      return 1;
    endfunction

    // QUERIES FOR THE STIMULUS
    function automatic logic [3:0] presence_of(logic [41:0] addr);
      int k = find(addr);
      if (k < 0)
        return '0;
      return way[addr[2:0]][addr[10:3]][k].presence;
    endfunction

    function automatic logic [3:0] pending_of(logic [41:0] addr);
      int k = find(addr);
      if (k < 0)
        return '0;
      return way[addr[2:0]][addr[10:3]][k].pending;
    endfunction

  endclass

  // ISSUE SLOTS
  // One reading of the slot timing. The interface leaves some cycles of a scrub pass open, so
  // the walker is known only within windows, and the bench keeps one reading for each issue
  // that those windows allow.
  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;
  localparam int QUEUE_PLACES = 20;
  localparam int WALK_SETS = 256;
  localparam int BUSY_SLOTS = 16;

  class slot_reading;
    int     issued_upto;                 // number of the first request not issued
    int     trimmed;                     // issue cycles below this number are dropped
    longint issue_of [int];              // issue cycle by request number
    int     busy_run [8];                // slots in a row in which requests took the bank
    longint reserved;                    // response places reserved since reset
    longint released;                    // FILL places given back since reset
    longint release_due [$];             // issue cycle from which a given-back place counts
    int     release_requests [$];        // FILLs without a recall that are not issued here yet
    longint wire_k [8];                  // conflict cycle of each thread's wire, NEVER while open
    longint owed_k [8];                  // conflict cycle of the applied wire whose pulse is owed
    longint flips [$];                   // transaction ends not yet seen by the scrubber
    int     flip_requests [$];           // ends by requests not issued here yet
    int     flip_wires [$];              // ends by wires whose cycle is open here

    // PASS
    bit     pass_on;
    bit     pass_owed;                   // a transaction ended while the pass ran
    longint owed_from;
    longint first_lo;                    // first walker slot, earliest and latest
    longint first_hi;
    longint force_lo;                    // first slot that the walker can take from requests
    longint force_hi;
    int     walked_lo [8];               // sets visited, fewest and most
    int     walked_hi [8];
    longint done_lo;                     // earliest last walker slot, once every bank may be done

    function new(int first_number);
      issued_upto = first_number;
      trimmed = first_number;
      reserved = 0;
      released = 0;
      pass_on = 0;
      pass_owed = 0;
      owed_from = 0;
      done_lo = NEVER;
      for (int t = 0; t < 8; t++) begin
        wire_k[t] = NEVER;
        owed_k[t] = NEVER;
      end
      for (int b = 0; b < 8; b++) begin
        busy_run[b] = 0;
        walked_lo[b] = 0;
        walked_hi[b] = 0;
      end
    endfunction

    function slot_reading copy();
      slot_reading h = new(issued_upto);
      h.trimmed = trimmed;
      h.issue_of = issue_of;
      h.busy_run = busy_run;
      h.reserved = reserved;
      h.released = released;
      h.release_due = release_due;
      h.release_requests = release_requests;
      h.wire_k = wire_k;
      h.owed_k = owed_k;
      h.flips = flips;
      h.flip_requests = flip_requests;
      h.flip_wires = flip_wires;
      h.pass_on = pass_on;
      h.pass_owed = pass_owed;
      h.owed_from = owed_from;
      h.first_lo = first_lo;
      h.first_hi = first_hi;
      h.force_lo = force_lo;
      h.force_hi = force_hi;
      h.walked_lo = walked_lo;
      h.walked_hi = walked_hi;
      h.done_lo = done_lo;
      return h;
    endfunction

    // Same issue from here on, apart from the windows of the pass
    function bit same_issue(slot_reading h, int floor);
      if (issued_upto != h.issued_upto || busy_run != h.busy_run || reserved != h.reserved || released != h.released ||
          release_due != h.release_due || release_requests != h.release_requests || wire_k != h.wire_k ||
          owed_k != h.owed_k || flips != h.flips || flip_requests != h.flip_requests || flip_wires != h.flip_wires ||
          pass_on != h.pass_on || pass_owed != h.pass_owed)
        return 0;
      for (int n = floor; n < issued_upto; n++)
        if (issue_of.exists(n) != h.issue_of.exists(n) || (issue_of.exists(n) && issue_of[n] != h.issue_of[n]))
          return 0;
      return 1;
    endfunction

    function void widen(slot_reading h);
      if (h.owed_from < owed_from) owed_from = h.owed_from;
      if (h.first_lo < first_lo) first_lo = h.first_lo;
      if (h.first_hi > first_hi) first_hi = h.first_hi;
      if (h.force_lo < force_lo) force_lo = h.force_lo;
      if (h.force_hi > force_hi) force_hi = h.force_hi;
      if (h.done_lo < done_lo) done_lo = h.done_lo;
      for (int b = 0; b < 8; b++) begin
        if (h.walked_lo[b] < walked_lo[b]) walked_lo[b] = h.walked_lo[b];
        if (h.walked_hi[b] > walked_hi[b]) walked_hi[b] = h.walked_hi[b];
      end
    endfunction

    // A pass that waited for the running one can take its first slot from a busy bank, and one
    // started by an end takes a busy bank's slot from its second slot on.
    function void start_pass(longint first, bit waited);
      pass_on = 1;
      first_lo = first;
      first_hi = first;
      force_lo = waited ? first : first + 2;
      force_hi = force_lo;
      done_lo = NEVER;
      for (int b = 0; b < 8; b++) begin
        walked_lo[b] = 0;
        walked_hi[b] = 0;
      end
    endfunction

    // An end in conflict cycle k reaches the scrubber in k + 1, and the walker's first slot is
    // the issue cycle after that. Whether that slot can already be taken from a busy bank is open.
    function void take_flips(longint i);
      longint left [$];
      foreach (flips[j]) begin
        if (flips[j] + 3 > i)
          left.push_back(flips[j]);
        else if (!pass_on)
          start_pass(flips[j] + 3, 0);
        else if (!pass_owed) begin
          pass_owed = 1;
          owed_from = flips[j] + 3;
        end
      end
      flips = left;
    endfunction

    // 0 the walker leaves the slot, 1 it takes it, 2 open
    function int walker_takes(int b, longint i);
      if (busy_run[b] < BUSY_SLOTS || !pass_on || i < force_lo || walked_lo[b] >= WALK_SETS)
        return 0;
      if (i >= force_hi && walked_hi[b] < WALK_SETS)
        return 1;
      return 2;
    endfunction

    function void narrow(int b, longint i, bit takes);
      if (takes) begin
        if (force_hi > i) force_hi = i;
        if (first_hi > i) first_hi = i;
        if (walked_hi[b] >= WALK_SETS) walked_hi[b] = WALK_SETS - 1;
      end else if (i < force_hi)
        force_lo = i + 2;
      else begin
        walked_lo[b] = WALK_SETS;
        walked_hi[b] = WALK_SETS;
      end
    endfunction

    // The walker visits one set in each slot that no request takes. A pass has finished five
    // cycles after its last walker slot, and the next one starts a cycle later and takes its
    // first slot at the issue cycle after that.
    function void end_slot(longint i, logic [7:0] taken);
      bit all_lo = 1;
      bit all_hi = 1;
      for (int b = 0; b < 8; b++)
        busy_run[b] = taken[b] ? (busy_run[b] < BUSY_SLOTS ? busy_run[b] + 1 : BUSY_SLOTS) : 0;
      if (!pass_on)
        return;
      for (int b = 0; b < 8; b++) begin
        if (!taken[b] && i >= first_hi && walked_lo[b] < WALK_SETS)
          walked_lo[b]++;
        if (!taken[b] && i >= first_lo && walked_hi[b] < WALK_SETS)
          walked_hi[b]++;
        all_lo &= walked_lo[b] == WALK_SETS;
        all_hi &= walked_hi[b] == WALK_SETS;
      end
      if (all_hi && done_lo == NEVER)
        done_lo = i;
      if (!all_lo)
        return;
      pass_on = 0;
      if (pass_owed) begin
        start_pass(i + 8 > owed_from ? i + 8 : owed_from, 1);
        pass_owed = 0;
      end
    endfunction

    function void trim(int floor);
      for (int n = trimmed; n < floor; n++)
        if (issue_of.exists(n))
          issue_of.delete(n);
      if (floor > trimmed)
        trimmed = floor;
    endfunction

  endclass

endpackage
