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

endpackage
