`timescale 1ns/100fs

module frome_sf_tb;
  import sf_ref_model_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  real  period_ns = 1.25;
  real  ring_half_ns = 2.503;            // slightly off 5.0 ns so the phase drifts against clk

  // DUT PORTS
  logic         snp_req_valid = 0;
  logic         snp_req_ready;
  logic [7:0]   snp_req_id = 0;
  logic         snp_req_op = 0;
  logic [41:0]  snp_req_addr = 0;
  logic         snp_rsp_valid;
  logic [7:0]   snp_rsp_id;
  logic         snp_rsp_hit;
  logic [3:0]   snp_rsp_presence;
  logic [7:0]   snp_rsp_aborted;
  logic [1:0]   snp_rsp_recall_valid;
  logic [83:0]  snp_rsp_recall_addr;
  logic [7:0]   snp_rsp_recall_presence;
  logic         snp_rsp_ready = 0;
  logic [3:0]   upd_valid = 0;
  logic [3:0]   upd_ready;
  logic [2:0]   upd_op [4];
  logic [3:0]   upd_thread = 0;
  logic [41:0]  upd_addr [4];
  logic [7:0]   tx_begin = 0;
  logic [7:0]   tx_commit = 0;
  logic [7:0]   tx_abort;
  logic [23:0]  tx_abort_cause;
  logic [7:0]   tx_committed;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  initial begin
    for (int c = 0; c < 4; c++) begin
      upd_op[c] = 0;
      upd_addr[c] = 0;
    end
  end

  frome_sf dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .snp_req_valid           (snp_req_valid),
    .snp_req_ready           (snp_req_ready),
    .snp_req_id              (snp_req_id),
    .snp_req_op              (snp_req_op),
    .snp_req_addr            (snp_req_addr),
    .snp_rsp_valid           (snp_rsp_valid),
    .snp_rsp_id              (snp_rsp_id),
    .snp_rsp_hit             (snp_rsp_hit),
    .snp_rsp_presence        (snp_rsp_presence),
    .snp_rsp_aborted         (snp_rsp_aborted),
    .snp_rsp_recall_valid    (snp_rsp_recall_valid),
    .snp_rsp_recall_addr     (snp_rsp_recall_addr),
    .snp_rsp_recall_presence (snp_rsp_recall_presence),
    .snp_rsp_ready           (snp_rsp_ready),
    .upd0_valid              (upd_valid[0]),
    .upd0_ready              (upd_ready[0]),
    .upd0_op                 (upd_op[0]),
    .upd0_thread             (upd_thread[0]),
    .upd0_addr               (upd_addr[0]),
    .upd1_valid              (upd_valid[1]),
    .upd1_ready              (upd_ready[1]),
    .upd1_op                 (upd_op[1]),
    .upd1_thread             (upd_thread[1]),
    .upd1_addr               (upd_addr[1]),
    .upd2_valid              (upd_valid[2]),
    .upd2_ready              (upd_ready[2]),
    .upd2_op                 (upd_op[2]),
    .upd2_thread             (upd_thread[2]),
    .upd2_addr               (upd_addr[2]),
    .upd3_valid              (upd_valid[3]),
    .upd3_ready              (upd_ready[3]),
    .upd3_op                 (upd_op[3]),
    .upd3_thread             (upd_thread[3]),
    .upd3_addr               (upd_addr[3]),
    .tx_begin                (tx_begin),
    .tx_commit               (tx_commit),
    .tx_abort                (tx_abort),
    .tx_abort_cause          (tx_abort_cause),
    .tx_committed            (tx_committed),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // RUN CONTROL
  longint cyc = 0;                      // index of the last clk rising edge
  real    clk_rise_time = 0.0;
  string  test_name = "conflicts";
  longint seed = 1;
  int     errors = 0;
  bit     debug = 0;
  longint watchdog_cycles = 400000;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cyc, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // Own generator, so that a run repeats in every simulator
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // CYCLE STATE
  bit     shift_mode = 0;                // scan_en with the tester clock, then both resets
  bit     tester_clock = 0;
  bit     clk_parked = 0;
  bit     ring_parked = 0;
  real    unavailable_start [$];         // clk domain in reset or walk, for ring errors
  real    unavailable_stop [$];
  bit     clocks_ready = 0;
  longint ring_cycle = 0;
  bit     in_reset = 1;
  bit     walking = 0;
  bit     reset_zero_reported = 0;
  longint reset_fall = 1;                // rst_n is first sampled low at edge 1
  longint reset_rise = 0;
  longint first_issue = -1;             // an issue cycle, known after the walk
  bit     issue_ready_reported = 0;
  bit     exact_mode = 0;               // snoops accepted now count in the latency figure
  sf_ref_model model;

  function automatic bit is_issue(longint c);
    return first_issue >= 0 && ((c - first_issue) % 2 == 0);
  endfunction

  function automatic longint next_issue_after(longint c);
    return is_issue(c + 1) ? c + 1 : c + 2;
  endfunction

  function automatic longint next_conflict_after(longint c);
    return is_issue(c + 1) ? c + 2 : c + 1;
  endfunction

  // ACCEPTED REQUESTS AWAITING THEIR CONFLICT CYCLE
  typedef struct {
    int          source;                // 0 snoop, 1 to 4 update of core source-1
    bit          inval;
    int          op;
    int          thread;
    logic [41:0] addr;
    logic [7:0]  id;
    longint      accepted;
    longint      offered;                // cycle in which snp_req_valid rose for a snoop
    longint      conflict;               // earliest over the readings, NEVER until issued
    bit          exact;
    bit          reserve;                // holds a response place from issue
    int          number;
  } request_t;

  request_t pending[$];                  // not yet processed
  request_t unissued[$];                 // not yet issued in every reading
  slot_reading readings[$];
  int       request_count = 0;
  longint   departed = 0;                // response entries taken since reset
  longint   last_departure = -1;         // cycle in which the last entry was taken
  bit       held_at [longint];           // cycles in which an offered beat waited
  int       last_update_number [8];
  int       undetermined_requests = 0;
  int       undetermined_wires = 0;
  int       readings_most = 1;
  int       readings_dropped = 0;
  int       walker_slots = 0;            // slots that a walker took from requests, in the first reading
  longint   last_accept = 0;
  int       op_count [8];                // accepted updates by code

  // EXPECTED RESPONSE ENTRIES, IN ORDER
  typedef struct {
    bit          recall;
    logic [41:0] addr;
    logic [3:0]  presence;
    logic [7:0]  id;
    bit          hit;
    logic [7:0]  aborted;
    bit          inval;
    longint      accepted;
    longint      offered;
    longint      conflict;
    bit          exact;
    int          number;
    longint      ahead_left;             // cycle in which the entry before it was taken
  } entry_t;

  entry_t expected_entries[$];
  int     snoop_latency_max = 0;         // from the cycle in which snp_req_valid rose
  int     snoop_latency_count = 0;
  int     snoop_latency_issue = 0;       // of those, valids that rose in an issue cycle
  int     snoop_accept_latency_max = 0;  // from acceptance, printed beside the figure
  int     recall_count = 0;
  int     response_count = 0;

  // EXPECTED END PULSES PER THREAD
  typedef struct {
    bit     committed;
    int     cause;
    longint earliest;
    int     number;                      // request number of the aborting request, else -1
    int     snoop;                       // request number of the aborting snoop, else -1
    longint wire_sample;                 // sample cycle of the wire that raised it, else -1
  } pulse_t;

  pulse_t expected_pulses [8][$];
  longint ended_at [8];                  // conflict cycle of the last end of each thread
  int     abort_counter [8];
  bit     count_enable = 1;
  longint pulse_seen_cycle [int];        // by request number and thread, for the order check
  int     commits_seen [8];
  int     aborts_seen [8][8];

  // WIRES WAITING FOR THEIR CONFLICT CYCLE
  int     wire_kind [8];                 // 0 none, 1 begin, 2 commit, 3 applied in an open window
  longint wire_sample [8];
  longint wire_effect [8];               // earliest over the readings
  longint wire_effect_latest [8];        // NEVER while a reading has it open
  int     wire_update [8];               // the thread's last update accepted by the sample, else -1
  bit     wire_wait_pulse [8];           // a pulse is owed, and the wire counts as waiting until it is seen
  longint walk_refusal_until [8];        // a begin in the walk must be refused by then
  bit     walk_refusal_owed [8];
  longint walk_refusal_maybe [8];        // a begin just after the rise may or may not be refused
  longint last_update_of_thread [8];
  int     grants_seen [8];
  int     refusals_seen [8];

  // DIRECTED STIMULUS QUEUES
  typedef struct {
    bit          inval;
    logic [41:0] addr;
    logic [7:0]  id;
    longint      not_before;
  } snoop_item_t;

  typedef struct {
    int          op;
    bit          thread;
    logic [41:0] addr;
    longint      not_before;
  } update_item_t;

  snoop_item_t  snoop_queue[$];
  update_item_t update_queue [4][$];
  logic [7:0]   begin_schedule [longint];
  logic [7:0]   commit_schedule [longint];
  longint       reset_fall_at = -1;
  longint       reset_rise_at = -1;
  int           snoop_id_next = 0;

  bit  random_traffic = 0;
  int  snoop_rate = 50;
  int  update_rate = 60;
  int  rsp_ready_percent = 100;
  bit  rsp_hold_low = 0;

  bit          snoop_busy = 0;
  snoop_item_t snoop_current;
  longint      snoop_offered = 0;        // cycle in which snp_req_valid rose for the current snoop
  bit          update_busy [4];
  update_item_t update_current [4];
  int          pause_after [4] = '{0, 0, 0, 0};        // idle cycles after the port's next transfer
  longint      pause_until [4] = '{-1, -1, -1, -1};    // last idle cycle of the port
  longint      pause_from [4] = '{-1, -1, -1, -1};     // transfer that began the last pause

  // L1 MODELS OF THE RANDOM TRAFFIC
  localparam int L1_NONE = 0;
  localparam int L1_HELD = 1;
  localparam int L1_LOST = 2;

  logic [41:0] pool[$];
  int          pool_index [logic [41:0]];
  int          l1_state [4][256];
  bit          l1_ack_owed [4][256];
  int          stale_percent = 5;

  // CHECKED RESPONSE BEAT STATE
  bit          beat_waiting = 0;
  logic [1:0]  beat_recall_valid;
  logic [83:0] beat_recall_addr;
  logic [7:0]  beat_recall_presence;
  bit          beat_snoop_valid;
  logic [7:0]  beat_id;
  logic        beat_hit;
  logic [3:0]  beat_presence;
  logic [7:0]  beat_aborted;
  longint      beat_snoop_first = 0;

  initial begin
    for (int t = 0; t < 8; t++) begin
      ended_at[t] = -1000000;
      abort_counter[t] = 0;
      wire_kind[t] = 0;
      wire_sample[t] = 0;
      wire_effect[t] = 0;
      wire_effect_latest[t] = 0;
      wire_update[t] = -1;
      last_update_number[t] = -1;
      wire_wait_pulse[t] = 0;
      walk_refusal_until[t] = 0;
      walk_refusal_owed[t] = 0;
      walk_refusal_maybe[t] = 0;
      last_update_of_thread[t] = -1000;
      commits_seen[t] = 0;
      grants_seen[t] = 0;
      refusals_seen[t] = 0;
      for (int c = 0; c < 8; c++)
        aborts_seen[t][c] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      update_busy[c] = 0;
    end
    begin
      slot_reading h = new(0);
      readings.push_back(h);
    end
    model = new();
    unavailable_start.push_back(0.0);
    unavailable_stop.push_back(1.0e18);
  end

  // TEST STATE
  int     cycles_exact = 0;
  int     cycles_hold = 0;
  int     cycles_random = 0;
  int     cycles_pattern = 0;
  longint log_from = 64'h7FFFFFFFFFFFFFFF;  // acceptances in this window are logged
  longint accept_log [$];                // source and cycle of each logged acceptance
  int     accept_source [$];
  real    round_cycles = 0.0;
  int commit_wins_same = 0;
  int abort_wins_next = 0;
  bit          pattern_mode = 0;
  bit          pattern_updates = 1;
  bit          pattern_thread [4];
  logic [41:0] pattern_lines [4];
  int          pattern_count [5];
  logic [7:0] ring_unused [6] = '{8'h04, 8'h05, 8'h0F, 8'h18, 8'h1F, 8'hFF};
  logic [30:0] fresh_tag = 31'h2000;
  longint last_snoop_accept = -1;
  longint ring_start_at = 0;

  // ADDRESS HELPERS
  function automatic logic [41:0] line(int bank, int set, logic [30:0] tag);
    return {tag, 8'(set), 3'(bank)};
  endfunction

  function automatic int core_of(int t);
    return t / 2;
  endfunction

  // RESET OF THE BENCH'S VIEW WITH rst_n
  function automatic void clear_clk_state();
    model.reset();
    pending.delete();
    unissued.delete();
    readings.delete();
    begin
      slot_reading h = new(request_count);
      readings.push_back(h);
    end
    departed = 0;
    last_departure = -1;
    expected_entries.delete();
    for (int t = 0; t < 8; t++) begin
      expected_pulses[t].delete();
      ended_at[t] = -1000000;
      abort_counter[t] = 0;
      wire_kind[t] = 0;
      wire_wait_pulse[t] = 0;
      walk_refusal_owed[t] = 0;
    end
    count_enable = 1;
    beat_waiting = 0;
    snoop_busy = 0;
    snoop_queue.delete();
    for (int c = 0; c < 4; c++) begin
      update_busy[c] = 0;
      update_queue[c].delete();
      for (int j = 0; j < 256; j++) begin
        l1_state[c][j] = L1_NONE;
        l1_ack_owed[c][j] = 0;
      end
    end
    first_issue = -1;
  endfunction

  // ACCEPTANCE
  function automatic void accept_request(int source, bit inval, int op, int thread, logic [41:0] addr, logic [7:0] id);
    request_t r;
    r.source = source;
    r.inval = inval;
    r.op = op;
    r.thread = thread;
    r.addr = addr;
    r.id = id;
    r.accepted = cyc;
    r.offered = source == 0 ? snoop_offered : cyc;
    r.conflict = NEVER;
    r.exact = exact_mode;
    r.reserve = source == 0 || op == OP_FILL;
    r.number = request_count++;
    pending.push_back(r);
    unissued.push_back(r);
    last_accept = cyc;
    if (cyc >= log_from) begin
      accept_log.push_back(cyc);
      accept_source.push_back(source);
    end
    if (source == 0)
      last_snoop_accept = cyc;
    if (source > 0) begin
      last_update_of_thread[thread] = cyc;
      last_update_number[thread] = r.number;
      op_count[op]++;
    end
  endfunction

  // ISSUE SLOTS
  // Each reading decides the slot in its issue cycle from the requests accepted before it. A
  // walker slot that the open cycles of a pass leave undecided splits the reading in two.
  function automatic void decide_slot(slot_reading h, longint i, output slot_reading branch);
    logic [7:0] taken = '0;
    int         last = -1;
    int         need = 0;
    int         n = h.issued_upto;
    longint     free;
    int         issued [$];
    longint     due [$];
    branch = null;
    h.take_flips(i);
    foreach (h.release_due[j])
      if (h.release_due[j] <= i)
        h.released++;
      else
        due.push_back(h.release_due[j]);
    h.release_due = due;
    free = QUEUE_PLACES - (h.reserved - h.released - departed);

    while (unissued.size() > 0 && n - unissued[0].number < unissued.size()) begin
      request_t q = unissued[n - unissued[0].number];
      int b = q.addr[2:0];
      int walker;
      if (q.accepted >= i || q.source <= last || taken[b])
        break;
      walker = h.walker_takes(b, i);
      if (walker == 2) begin
        branch = h.copy();
        h.narrow(b, i, 1);
        branch.narrow(b, i, 0);
        return;
      end
      if (walker == 1 && h == readings[0])
        walker_slots++;
      if (walker == 1 || (q.reserve && need + 1 > free))
        break;
      taken[b] = 1;
      last = q.source;
      need += q.reserve;
      issued.push_back(q.number);
      n++;
    end

    foreach (issued[j]) begin
      int number = issued[j];
      int k [$];
      h.issue_of[number] = i;
      if (pending.size() > 0 && number >= pending[0].number && pending[number - pending[0].number].conflict > i + 3)
        pending[number - pending[0].number].conflict = i + 3;
      k = h.flip_requests.find_first_index(x) with (x == number);
      if (k.size() > 0) begin
        h.flips.push_back(i + 3);
        h.flip_requests.delete(k[0]);
      end
      k = h.release_requests.find_first_index(x) with (x == number);
      if (k.size() > 0) begin
        h.release_due.push_back(i + 6);
        h.release_requests.delete(k[0]);
      end
    end
    h.issued_upto = n;
    h.reserved += need;
    h.end_slot(i, taken);
  endfunction

  // Oldest request number that a check still needs
  function automatic int oldest_needed();
    int floor = request_count;
    if (pending.size() > 0 && pending[0].number < floor)
      floor = pending[0].number;
    if (unissued.size() > 0 && unissued[0].number < floor)
      floor = unissued[0].number;
    foreach (expected_entries[j])
      if (!expected_entries[j].recall && expected_entries[j].number < floor)
        floor = expected_entries[j].number;
    for (int t = 0; t < 8; t++)
      foreach (expected_pulses[t][j])
        if (expected_pulses[t][j].number >= 0 && expected_pulses[t][j].number < floor)
          floor = expected_pulses[t][j].number;
    return floor;
  endfunction

  function automatic void issue_slot(longint i);
    int r = 0;
    int floor;
    while (r < readings.size()) begin
      slot_reading branch;
      decide_slot(readings[r], i, branch);
      if (branch == null)
        r++;
      else
        readings.push_back(branch);
      if (readings.size() > 16) begin
        fail("bench: more than 16 readings of the slot timing");
        readings = readings[0:0];
      end
    end

    // readings that issue alike from here on are one
    floor = oldest_needed();
    for (int a = 0; a < readings.size(); a++)
      for (int b = readings.size() - 1; b > a; b--)
        if (readings[a].same_issue(readings[b], floor)) begin
          readings[a].widen(readings[b]);
          readings.delete(b);
        end
    if (readings.size() > readings_most)
      readings_most = readings.size();

    begin
      int upto = readings[0].issued_upto;
      foreach (readings[j])
        if (readings[j].issued_upto < upto)
          upto = readings[j].issued_upto;
      while (unissued.size() > 0 && unissued[0].number < upto)
        void'(unissued.pop_front());
    end
    if (i % 512 == 0)
      foreach (readings[j])
        readings[j].trim(floor);
    resolve_wires();
  endfunction

  // Keeps the readings in mask, after the ports have ruled out the others
  function automatic void keep_readings(logic [15:0] mask);
    slot_reading kept [$];
    foreach (readings[j])
      if (mask[j])
        kept.push_back(readings[j]);
    readings_dropped += readings.size() - kept.size();
    readings = kept;
    foreach (pending[j]) begin
      pending[j].conflict = NEVER;
      foreach (readings[r])
        if (readings[r].issue_of.exists(pending[j].number) && readings[r].issue_of[pending[j].number] + 3 < pending[j].conflict)
          pending[j].conflict = readings[r].issue_of[pending[j].number] + 3;
    end
    resolve_wires();
  endfunction

  // A wire's conflict cycle is known in a reading once the thread's updates up to its sample are issued there
  function automatic void resolve_wires();
    for (int t = 0; t < 8; t++) begin
      if (wire_kind[t] == 0)
        continue;
      wire_effect[t] = NEVER;
      wire_effect_latest[t] = 0;
      foreach (readings[r]) begin
        slot_reading h = readings[r];
        int n = wire_update[t];
        if (h.wire_k[t] == NEVER && (n < 0 || n < h.issued_upto)) begin
          longint k = next_conflict_after(wire_sample[t]);
          if (n >= 0 && h.issue_of.exists(n) && h.issue_of[n] + 5 > k)
            k = h.issue_of[n] + 5;
          h.wire_k[t] = k;
        end
        if (wire_kind[t] == 3 && h.owed_k[t] == NEVER && h.wire_k[t] != NEVER) begin
          int j [$] = h.flip_wires.find_first_index(x) with (x == t);
          h.owed_k[t] = h.wire_k[t];
          if (j.size() > 0) begin
            h.flips.push_back(h.owed_k[t]);
            h.flip_wires.delete(j[0]);
          end
        end
        if (h.wire_k[t] < wire_effect[t])
          wire_effect[t] = h.wire_k[t];
        if (h.wire_k[t] > wire_effect_latest[t])
          wire_effect_latest[t] = h.wire_k[t];
      end
    end
  endfunction

  // PROCESSING IN ACCEPTANCE ORDER
  function automatic logic [7:0] commits_at(longint k);
    logic [7:0] mask = '0;
    for (int t = 0; t < 8; t++)
      if (wire_kind[t] == 2 && wire_effect[t] == k)
        mask[t] = 1;
    return mask;
  endfunction

  function automatic void push_pulse(int t, bit committed, int cause, longint earliest, int number, int snoop_number, longint wire_cycle);
    pulse_t p;
    p.committed = committed;
    p.cause = cause;
    p.earliest = earliest;
    p.number = number;
    p.snoop = snoop_number;
    p.wire_sample = wire_cycle;
    expected_pulses[t].push_back(p);
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_FILL:  return "FILL";
      OP_TXRD:  return "TXRD";
      OP_TXWR:  return "TXWR";
      OP_EVICT: return "EVICT";
      OP_ACK:   return "ACK";
      default:  return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic bit issued_alike(int number);
    foreach (readings[j])
      if (!readings[j].issue_of.exists(number) || readings[j].issue_of[number] != readings[0].issue_of[number])
        return 0;
    return 1;
  endfunction

  function automatic void process_request(request_t r);
    result_t res;
    entry_t e;
    logic [7:0] mask;
    mask = commits_at(r.conflict);
    if (r.source == 0)
      model.snoop_into(r.inval, r.addr, mask, res);
    else
      model.update_into(r.source - 1, r.thread, r.op, r.addr, mask, res);
    if (debug)
      $display("cycle %0d: request %0d from %0d accepted %0d conflict %0d: %s %h thread %0d -> hit %b presence %b aborted %b cause %h recall %b %h %b",
               cyc, r.number, r.source, r.accepted, r.conflict,
               r.source == 0 ? (r.inval ? "INVAL" : "READ") : op_name(r.op),
               r.addr, r.thread, res.hit, res.presence, res.aborted, res.cause, res.recall, res.recall_addr, res.recall_presence);
    if (!issued_alike(r.number))
      undetermined_requests++;
    note_result(r, res);
    for (int t = 0; t < 8; t++)
      if (res.aborted[t])
        push_pulse(t, 0, int'(res.cause[3*t +: 3]), r.conflict + 1, r.number, r.source == 0 ? r.number : -1, -1);
    if (res.aborted != 0)
      foreach (readings[j])
        if (readings[j].issue_of.exists(r.number))
          readings[j].flips.push_back(readings[j].issue_of[r.number] + 3);
        else
          readings[j].flip_requests.push_back(r.number);
    if (r.source > 0 && r.op == OP_FILL && !res.recall)
      foreach (readings[j])
        if (readings[j].issue_of.exists(r.number))
          readings[j].release_due.push_back(readings[j].issue_of[r.number] + 6);
        else
          readings[j].release_requests.push_back(r.number);
    if (r.source == 0) begin
      e.recall = 0;
      e.addr = r.addr;
      e.presence = res.presence;
      e.id = r.id;
      e.hit = res.hit;
      e.aborted = res.aborted;
      e.inval = r.inval;
      e.accepted = r.accepted;
      e.offered = r.offered;
      e.conflict = r.conflict;
      e.exact = r.exact;
      e.number = r.number;
      expected_entries.push_back(e);
    end else if (res.recall) begin
      e = '{default: 0};
      e.recall = 1;
      e.addr = res.recall_addr;
      e.presence = res.recall_presence;
      e.accepted = r.accepted;
      e.conflict = r.conflict;
      e.exact = r.exact;
      e.number = r.number;
      expected_entries.push_back(e);
      recall_count++;
    end
  endfunction

  // Decides a begin from the rules of the busy window, or from the design between its bounds
  function automatic void apply_wire(int t);
    longint s = wire_sample[t];
    longint k = wire_effect[t];
    bit     open = wire_effect_latest[t] != k;
    bit     owed = 0;
    if (open)
      undetermined_wires++;
    foreach (readings[j])
      readings[j].owed_k[t] = readings[j].wire_k[t];
    note_wire(t);
    if (wire_kind[t] == 2) begin
      if (model.commit(t)) begin
        push_pulse(t, 1, 0, k + 1, -1, -1, s);
        owed = 1;
        foreach (readings[j])
          if (readings[j].owed_k[t] != NEVER)
            readings[j].flips.push_back(readings[j].owed_k[t]);
          else
            readings[j].flip_wires.push_back(t);
      end
    end else if (!model.active[t]) begin
      bit refuse;
      bit seen_busy = tx_abort[t] === 1'b1 && tx_abort_cause[3*t +: 3] === 3'(CAUSE_BUSY);
      longint latest = open ? wire_effect_latest[t] : k;
      if (latest != NEVER && latest - ended_at[t] < 512)
        refuse = 1;
      else if (k - ended_at[t] >= 17420)
        refuse = 0;
      else begin
        if (open)
          fail($sformatf("bench: begin of thread %0d in the busy window with its conflict cycle open", t));
        refuse = seen_busy;
      end
      if (refuse) begin
        push_pulse(t, 0, CAUSE_BUSY, k + 1, -1, -1, s);
        owed = 1;
        refusals_seen[t]++;
      end else begin
        model.begin_transaction(t);
        grants_seen[t]++;
      end
    end
    wire_wait_pulse[t] = open && owed;
    wire_kind[t] = open ? 3 : 0;
  endfunction

  function automatic void process_due();
    forever begin
      longint wire_k = 64'h7FFFFFFFFFFFFFFF;
      int wire_t = -1;
      for (int t = 0; t < 8; t++)
        if ((wire_kind[t] == 1 || wire_kind[t] == 2) && wire_effect[t] <= cyc - 1 && wire_effect[t] < wire_k) begin
          wire_k = wire_effect[t];
          wire_t = t;
        end
      if (pending.size() > 0 && pending[0].conflict <= cyc - 1 && pending[0].conflict <= wire_k) begin
        note_due(pending[0]);
        process_request(pending.pop_front());
      end else if (wire_t >= 0) begin
        apply_wire(wire_t);
      end else
        break;
    end
  endfunction

  // WIRES SAMPLED AT THIS EDGE
  function automatic void sample_wires();
    for (int t = 0; t < 8; t++) begin
      bit b = tx_begin[t];
      bit c = tx_commit[t];
      if (!b && !c)
        continue;
      note_wire_sample(t, b, c);
      if (walking) begin
        if (b && !c && cyc >= reset_rise + 4) begin
          walk_refusal_owed[t] = 1;
          walk_refusal_until[t] = cyc + 4;
        end else if (b && !c)
          walk_refusal_maybe[t] = cyc + 8;
        continue;
      end

      // A pulse sampled after the last wire's effect counts, so that wire is applied first
      if ((wire_kind[t] == 1 || wire_kind[t] == 2) && cyc > wire_effect[t])
        process_due();
      if (wire_kind[t] == 3)
        fail($sformatf("bench: wire of thread %0d sampled while the effect of the one before is open", t));
      if (wire_kind[t] != 0)
        continue;
      wire_kind[t] = c ? 2 : 1;
      wire_sample[t] = cyc;
      wire_update[t] = last_update_number[t];
      foreach (readings[j])
        readings[j].wire_k[t] = NEVER;
    end
    resolve_wires();
  endfunction

  // END PULSES
  // A pulse is due in the cycle after its conflict cycle in every reading, and the readings
  // that the ports contradict are dropped.
  function automatic longint pulse_due(slot_reading h, pulse_t p, int t);
    if (p.number >= 0)
      return h.issue_of.exists(p.number) ? h.issue_of[p.number] + 4 : NEVER;
    return h.owed_k[t] == NEVER ? NEVER : h.owed_k[t] + 1;
  endfunction

  function automatic void check_pulses();
    for (int t = 0; t < 8; t++) begin
      bit a = tx_abort[t];
      bit m = tx_committed[t];
      logic [2:0] cause = tx_abort_cause[3*t +: 3];
      if (!tx_abort[t] && cause !== 3'd0)
        fail($sformatf("tx_abort_cause of thread %0d is %0d without tx_abort", t, cause));
      if (tx_abort[t] === 1'bx || tx_committed[t] === 1'bx)
        fail($sformatf("unknown end pulse of thread %0d", t));
      if (a && m)
        fail($sformatf("thread %0d has tx_abort and tx_committed together", t));
      if (!a && !m) begin
        if (expected_pulses[t].size() > 0) begin
          logic [15:0] later = '0;
          foreach (readings[j])
            later[j] = pulse_due(readings[j], expected_pulses[t][0], t) != cyc;
          if (later == '0)
            fail($sformatf("thread %0d: expected %s in this cycle, none seen", t,
                           expected_pulses[t][0].committed ? "tx_committed" : $sformatf("tx_abort cause %0d", expected_pulses[t][0].cause)));
          else if (later != (16'hFFFF >> (16 - readings.size())))
            keep_readings(later);
        end
        if (walk_refusal_owed[t] && cyc >= walk_refusal_until[t]) begin
          fail($sformatf("thread %0d: begin in the init walk not refused", t));
          walk_refusal_owed[t] = 0;
        end
        continue;
      end
      if (a && count_enable && abort_counter[t] < 16'hFFFF)
        abort_counter[t]++;
      if (a && cause < 7)
        aborts_seen[t][cause]++;
      if (m)
        commits_seen[t]++;
      if (expected_pulses[t].size() == 0) begin
        if (a && walk_refusal_owed[t] && cause == CAUSE_BUSY) begin
          walk_refusal_owed[t] = 0;
          continue;
        end
        if (a && walk_refusal_maybe[t] >= cyc && cause == CAUSE_BUSY) begin
          walk_refusal_maybe[t] = 0;
          continue;
        end
        fail($sformatf("thread %0d: unexpected %s", t, m ? "tx_committed" : $sformatf("tx_abort cause %0d", cause)));
        continue;
      end
      begin
        pulse_t p = expected_pulses[t].pop_front();
        logic [15:0] fits = '0;
        if (p.committed != m || (a && p.cause != cause))
          fail($sformatf("thread %0d: expected %s, seen %s", t,
                         p.committed ? "tx_committed" : $sformatf("tx_abort cause %0d", p.cause),
                         m ? "tx_committed" : $sformatf("tx_abort cause %0d", cause)));
        foreach (readings[j])
          fits[j] = pulse_due(readings[j], p, t) == cyc;
        if (fits == '0)
          fail($sformatf("thread %0d: end pulse in cycle %0d, expected %0d", t, cyc, pulse_due(readings[0], p, t)));
        else if (fits != (16'hFFFF >> (16 - readings.size())))
          keep_readings(fits);
        if (p.snoop >= 0)
          pulse_seen_cycle[p.snoop * 8 + t] = cyc;
        if (p.cause != CAUSE_BUSY)
          ended_at[t] = cyc - 1;
        if (wire_kind[t] == 3 && p.wire_sample >= 0)
          wire_kind[t] = 0;
        wire_wait_pulse[t] = 0;
      end
    end
  endfunction

  // Updates of the thread's core stay off from the wire's sample to its effect. A ready seen high
  // in an open window keeps the readings in which the wire has already taken effect.
  function automatic void check_wire_readies();
    for (int t = 0; t < 8; t++) begin
      logic [15:0] past = '0;
      if (wire_kind[t] == 3 && !wire_wait_pulse[t] && cyc > wire_effect_latest[t])
        wire_kind[t] = 0;
      if (wire_kind[t] == 0 || cyc <= wire_sample[t] || upd_ready[core_of(t)] === 1'b0)
        continue;
      foreach (readings[j]) begin
        longint k = wire_kind[t] == 3 ? readings[j].owed_k[t] : readings[j].wire_k[t];
        past[j] = k != NEVER && k < cyc;
      end
      if (past == '0)
        fail($sformatf("upd%0d_ready high in cycle %0d, between the wire of thread %0d (cycle %0d) and its effect (%0d)",
                       core_of(t), cyc, t, wire_sample[t], wire_effect[t]));
      else if (past != (16'hFFFF >> (16 - readings.size())))
        keep_readings(past);
    end
  endfunction

  // L1 REACTIONS TO DELIVERED BEATS
  function automatic void l1_lose(logic [41:0] addr, logic [3:0] presence);
    if (!pool_index.exists(addr))
      return;
    for (int c = 0; c < 4; c++)
      if (presence[c] && l1_state[c][pool_index[addr]] == L1_HELD) begin
        l1_state[c][pool_index[addr]] = L1_LOST;
        l1_ack_owed[c][pool_index[addr]] = 0;
      end
  endfunction

  function automatic void l1_read_seen(logic [41:0] addr, logic [3:0] presence);
    if (!pool_index.exists(addr))
      return;
    for (int c = 0; c < 4; c++)
      if (presence[c] && l1_state[c][pool_index[addr]] == L1_HELD)
        l1_ack_owed[c][pool_index[addr]] = 1;
  endfunction

  // RESPONSE BEATS
  function automatic void check_entry_recall(int lane, logic [41:0] addr, logic [3:0] presence);
    entry_t e;
    if (expected_entries.size() == 0) begin
      fail($sformatf("recall lane %0d (line %h) with no entry expected", lane, addr));
      return;
    end
    e = expected_entries.pop_front();
    if (!e.recall) begin
      fail($sformatf("recall lane %0d (line %h, cores %b) where the response to snoop %h comes next", lane, addr, presence, e.id));
      expected_entries.push_front(e);
      return;
    end
    if (e.addr !== addr || e.presence !== presence)
      fail($sformatf("recall lane %0d: line %h cores %b, expected line %h cores %b", lane, addr, presence, e.addr, e.presence));
    departed++;
    last_departure = cyc;
    l1_lose(e.addr, e.presence);
  endfunction

  // A snoop issued in i is answered from i + 5, and exactly then when the entry before it was
  // taken by i + 4 and the beat of i + 4 did not wait
  function automatic bit response_fits(slot_reading h, entry_t e, longint first);
    longint i;
    if (!h.issue_of.exists(e.number))
      return 0;
    i = h.issue_of[e.number];
    if (first < i + 5)
      return 0;
    if (e.ahead_left <= i + 4 && !held_at.exists(i + 4))
      return first == i + 5;
    return 1;
  endfunction

  function automatic void check_entry_snoop();
    entry_t e;
    if (expected_entries.size() == 0) begin
      fail($sformatf("snoop response %h with no entry expected", snp_rsp_id));
      return;
    end
    e = expected_entries.pop_front();
    if (e.recall) begin
      fail($sformatf("snoop response %h where recall of line %h comes next", snp_rsp_id, e.addr));
      return;
    end
    e.ahead_left = last_departure;
    departed++;
    last_departure = cyc;
    if (snp_rsp_id !== e.id || snp_rsp_hit !== e.hit || snp_rsp_presence !== e.presence || snp_rsp_aborted !== e.aborted)
      fail($sformatf("snoop response id %h hit %b presence %b aborted %b, expected id %h hit %b presence %b aborted %b (%s line %h)",
                     snp_rsp_id, snp_rsp_hit, snp_rsp_presence, snp_rsp_aborted, e.id, e.hit, e.presence, e.aborted,
                     e.inval ? "INVAL" : "READ", e.addr));
    for (int t = 0; t < 8; t++)
      if (e.aborted[t]) begin
        if (!pulse_seen_cycle.exists(e.number * 8 + t))
          fail($sformatf("snoop %h answered before tx_abort of thread %0d", e.id, t));
        else begin
          if (pulse_seen_cycle[e.number * 8 + t] >= beat_snoop_first)
            fail($sformatf("snoop %h answered in cycle %0d, tx_abort of thread %0d in cycle %0d", e.id, beat_snoop_first, t, pulse_seen_cycle[e.number * 8 + t]));
          pulse_seen_cycle.delete(e.number * 8 + t);
        end
      end
    begin
      logic [15:0] fits = '0;
      foreach (readings[j])
        fits[j] = response_fits(readings[j], e, beat_snoop_first);
      if (fits == '0)
        fail($sformatf("snoop %h accepted in %0d, issued in %0d, answered from %0d", e.id, e.accepted,
                       readings[0].issue_of.exists(e.number) ? readings[0].issue_of[e.number] : -1, beat_snoop_first));
      else if (fits != (16'hFFFF >> (16 - readings.size())))
        keep_readings(fits);
    end
    if (e.exact) begin
      if (int'(beat_snoop_first - e.offered) > snoop_latency_max)
        snoop_latency_max = int'(beat_snoop_first - e.offered);
      if (int'(beat_snoop_first - e.accepted) > snoop_accept_latency_max)
        snoop_accept_latency_max = int'(beat_snoop_first - e.accepted);
      snoop_latency_count++;
      snoop_latency_issue += is_issue(e.offered);
    end
    response_count++;
    if (e.inval)
      l1_lose(e.addr, e.presence);
    else
      l1_read_seen(e.addr, e.presence);
  endfunction

  function automatic void check_beat();
    bit offered = snp_rsp_valid || snp_rsp_recall_valid[0];
    if (snp_rsp_recall_valid[1] && !snp_rsp_recall_valid[0])
      fail("recall lane 1 used without lane 0");
    if (beat_waiting) begin
      if (!offered)
        fail("response beat withdrawn before snp_rsp_ready");
      if (beat_recall_valid[0] && (!snp_rsp_recall_valid[0] || snp_rsp_recall_addr[41:0] !== beat_recall_addr[41:0] ||
                                   snp_rsp_recall_presence[3:0] !== beat_recall_presence[3:0]))
        fail("recall lane 0 changed while waiting");
      if (beat_recall_valid[1] && (!snp_rsp_recall_valid[1] || snp_rsp_recall_addr[83:42] !== beat_recall_addr[83:42] ||
                                   snp_rsp_recall_presence[7:4] !== beat_recall_presence[7:4]))
        fail("recall lane 1 changed while waiting");
      if (beat_snoop_valid && (!snp_rsp_valid || snp_rsp_id !== beat_id || snp_rsp_hit !== beat_hit ||
                               snp_rsp_presence !== beat_presence || snp_rsp_aborted !== beat_aborted))
        fail("snoop response changed while waiting");
    end
    if (snp_rsp_valid && !(beat_waiting && beat_snoop_valid))
      beat_snoop_first = cyc;
    if (!offered) begin
      beat_waiting = 0;
      return;
    end
    if (snp_rsp_ready) begin
      if (snp_rsp_recall_valid[0])
        check_entry_recall(0, snp_rsp_recall_addr[41:0], snp_rsp_recall_presence[3:0]);
      if (snp_rsp_recall_valid[1])
        check_entry_recall(1, snp_rsp_recall_addr[83:42], snp_rsp_recall_presence[7:4]);
      if (snp_rsp_valid)
        check_entry_snoop();
      beat_waiting = 0;
    end else begin
      beat_waiting = 1;
      held_at[cyc] = 1;
      beat_recall_valid = snp_rsp_recall_valid;
      beat_recall_addr = snp_rsp_recall_addr;
      beat_recall_presence = snp_rsp_recall_presence;
      beat_snoop_valid = snp_rsp_valid;
      beat_id = snp_rsp_id;
      beat_hit = snp_rsp_hit;
      beat_presence = snp_rsp_presence;
      beat_aborted = snp_rsp_aborted;
    end
  endfunction

  // OUTPUTS IN RESET
  // The response payloads are not reset, so only valids, readys and the transaction outputs count.
  function automatic bit clk_outputs_zero();
    return snp_req_ready === 1'b0 && snp_rsp_valid === 1'b0 && snp_rsp_recall_valid === '0 && upd_ready === '0 &&
           tx_abort === '0 && tx_abort_cause === '0 && tx_committed === '0;
  endfunction

  function automatic string output_summary();
    return $sformatf("ready %b/%b rsp %b id %h hit %b presence %b aborted %b recall %b %h %b abort %b cause %h committed %b",
                     snp_req_ready, upd_ready, snp_rsp_valid, snp_rsp_id, snp_rsp_hit, snp_rsp_presence, snp_rsp_aborted,
                     snp_rsp_recall_valid, snp_rsp_recall_addr, snp_rsp_recall_presence, tx_abort, tx_abort_cause, tx_committed);
  endfunction

  // RANDOM TRAFFIC
  function automatic void build_pool(int banks, int sets, int tags);
    pool.delete();
    pool_index.delete();
    for (int b = 0; b < banks; b++)
      for (int s = 0; s < sets; s++) begin
        int set = rand_below(256);
        int bank = ((b * sets + s) * 3 + 1) % 8;
        for (int g = 0; g < tags; g++) begin
          logic [41:0] a = line(bank, set, 31'(rand32()));
          if (pool_index.exists(a))
            continue;
          pool_index[a] = pool.size();
          pool.push_back(a);
        end
      end
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < 256; j++) begin
        l1_state[c][j] = L1_NONE;
        l1_ack_owed[c][j] = 0;
      end
  endfunction

  function automatic int pick_line(int c, int state);
    int found[$];
    foreach (pool[j])
      if (l1_state[c][j] == state)
        found.push_back(j);
    if (found.size() == 0)
      return -1;
    return found[rand_below(found.size())];
  endfunction

  function automatic int pick_ack(int c);
    int found[$];
    foreach (pool[j])
      if (l1_ack_owed[c][j])
        found.push_back(j);
    if (found.size() == 0)
      return -1;
    return found[rand_below(found.size())];
  endfunction

  // Lines where an ACK finds no READ outstanding for the core
  function automatic int pick_idle_ack(int c);
    int found[$];
    foreach (pool[j]) begin
      logic [3:0] present = model.presence_of(pool[j]);
      logic [3:0] waiting = model.pending_of(pool[j]);
      if (!l1_ack_owed[c][j] && !(present[c] && waiting[c]))
        found.push_back(j);
    end
    if (found.size() == 0)
      return -1;
    return found[rand_below(found.size())];
  endfunction

  // Random updates of a core pause from a commit until its end pulse, so no write-set EVICT falls between
  function automatic bit commit_open(int c);
    for (int t = 2 * c; t < 2 * c + 2; t++) begin
      if (wire_kind[t] == 2 || wire_kind[t] == 3)
        return 1;
      foreach (expected_pulses[t][i])
        if (expected_pulses[t][i].committed)
          return 1;
    end
    return 0;
  endfunction

  function automatic bit random_update(int c, output update_item_t item);
    int j;
    int pick;
    item.thread = rand_below(2);
    item.not_before = 0;
    if (commit_open(c))
      return 0;
    pick = rand_below(100);
    j = pick_line(c, L1_LOST);
    if (j >= 0 && pick < 40) begin
      if (chance(stale_percent * 4)) begin
        item.op = chance(50) ? OP_TXRD : OP_TXWR;
        item.addr = pool[j];
        return 1;
      end
      item.op = OP_EVICT;
      item.addr = pool[j];
      l1_state[c][j] = L1_NONE;
      l1_ack_owed[c][j] = 0;
      return 1;
    end
    j = pick_ack(c);
    if (j >= 0 && pick < 60) begin
      item.op = OP_ACK;
      item.addr = pool[j];
      l1_ack_owed[c][j] = 0;
      return 1;
    end

    // ACK with no READ outstanding, and the unused codes 5 to 7
    if (chance(4)) begin
      j = pick_idle_ack(c);
      if (j >= 0) begin
        item.op = OP_ACK;
        item.addr = pool[j];
        return 1;
      end
    end
    if (chance(3)) begin
      item.op = 5 + rand_below(3);
      item.addr = pool[rand_below(pool.size())];
      return 1;
    end
    pick = rand_below(100);
    if (pick < 25) begin
      j = pick_line(c, L1_NONE);
      if (j >= 0) begin
        item.op = OP_FILL;
        item.addr = pool[j];
        l1_state[c][j] = L1_HELD;
        return 1;
      end
    end
    j = pick_line(c, L1_HELD);
    if (j < 0)
      return 0;
    item.addr = pool[j];
    if (pick < 35) begin
      item.op = OP_EVICT;
      l1_state[c][j] = L1_NONE;
      l1_ack_owed[c][j] = 0;
    end else if (pick < 70)
      item.op = OP_TXRD;
    else
      item.op = OP_TXWR;
    return 1;
  endfunction

  // A FILL not yet accepted stands for a grant still open at the mesh stop
  function automatic bit fill_in_flight(logic [41:0] addr);
    for (int c = 0; c < 4; c++)
      if (update_busy[c] && update_current[c].op == OP_FILL && update_current[c].addr == addr)
        return 1;
    return 0;
  endfunction

  // No snoop of a line while a core's FILL of it waits
  function automatic bit random_snoop(output snoop_item_t item);
    item.inval = chance(45);
    item.addr = pool[rand_below(pool.size())];
    item.not_before = 0;
    item.id = 0;
    if (fill_in_flight(item.addr))
      return 0;
    item.id = 8'(snoop_id_next++);
    return 1;
  endfunction

  // DRIVERS, SET FOR THE NEXT CYCLE
  function automatic void drive_channels();
    longint next = cyc + 1;
    bit snoop_accept = snp_req_valid && snp_req_ready;
    bit snoop_was_busy;
    if (snoop_accept)
      snoop_busy = 0;
    snoop_was_busy = snoop_busy;
    if (!snoop_busy && !in_reset) begin
      if (snoop_queue.size() > 0 && snoop_queue[0].not_before <= next) begin
        snoop_current = snoop_queue.pop_front();
        snoop_busy = 1;
      end else if (random_traffic && snoop_queue.size() == 0 && pool.size() > 0 && chance(snoop_rate)) begin
        snoop_busy = random_snoop(snoop_current);
      end else if (pattern_mode && snoop_queue.size() == 0) begin
        pattern_snoop(snoop_current);
        snoop_busy = 1;
      end
    end
    if (snoop_busy && !snoop_was_busy)
      snoop_offered = next;
    snp_req_valid <= snoop_busy;
    if (snoop_busy) begin
      snp_req_id <= snoop_current.id;
      snp_req_op <= snoop_current.inval;
      snp_req_addr <= snoop_current.addr;
    end else if (chance(50)) begin
      snp_req_id <= 8'(rand32());
      snp_req_op <= rand32() & 1;
      snp_req_addr <= {10'(rand32()), rand32()};
    end

    for (int c = 0; c < 4; c++) begin
      bit accept = upd_valid[c] && upd_ready[c];
      update_item_t item;
      if (accept) begin
        update_busy[c] = 0;
        if (pause_after[c] > 0) begin
          pause_from[c] = cyc;
          pause_until[c] = cyc + pause_after[c];
          pause_after[c] = 0;
        end
      end
      if (!update_busy[c] && !in_reset && next > pause_until[c]) begin
        if (update_queue[c].size() > 0 && update_queue[c][0].not_before <= next) begin
          update_current[c] = update_queue[c].pop_front();
          update_busy[c] = 1;
        end else if (random_traffic && update_queue[c].size() == 0 && pool.size() > 0 && chance(update_rate)) begin
          if (random_update(c, item)) begin
            update_current[c] = item;
            update_busy[c] = 1;
          end
        end else if (pattern_mode && pattern_updates && update_queue[c].size() == 0) begin
          pattern_update(c, update_current[c]);
          update_busy[c] = 1;
        end
      end
      upd_valid[c] <= update_busy[c];
      if (update_busy[c]) begin
        upd_op[c] <= 3'(update_current[c].op);
        upd_thread[c] <= update_current[c].thread;
        upd_addr[c] <= update_current[c].addr;
      end else if (chance(50)) begin
        upd_op[c] <= 3'(rand32());
        upd_thread[c] <= rand32() & 1;
        upd_addr[c] <= {10'(rand32()), rand32()};
      end
    end

    if (rsp_hold_low)
      snp_rsp_ready <= 0;
    else
      snp_rsp_ready <= chance(rsp_ready_percent);

    tx_begin <= begin_schedule.exists(next) ? begin_schedule[next] : 8'h00;
    tx_commit <= commit_schedule.exists(next) ? commit_schedule[next] : 8'h00;
    if (begin_schedule.exists(cyc))
      begin_schedule.delete(cyc);
    if (commit_schedule.exists(cyc))
      commit_schedule.delete(cyc);

    if (reset_fall_at == next)
      rst_n <= 0;
    if (reset_rise_at == next)
      rst_n <= 1;
  endfunction

  // CLK MONITOR
  always @(posedge clk) begin
    cyc = cyc + 1;
    clk_rise_time = $realtime;

    // Shift mode counts as a reset that falls again in every cycle, so its outputs are not judged
    if (rst_n !== 1'b1 || shift_mode) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall = cyc;
        reset_zero_reported = 0;
        clear_clk_state();
        unavailable_begin();
      end
      if (shift_mode)
        reset_fall = cyc + 1;
      walking = 0;
      if (cyc >= reset_fall + 4 && !clk_outputs_zero() && !reset_zero_reported)
        begin
          fail($sformatf("a clk-domain output is not 0 in reset: %s", output_summary()));
          reset_zero_reported = 1;
        end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        walking = 1;
        reset_rise = cyc;
      end
      if (walking) begin
        automatic bit any_ready = snp_req_ready === 1'b1 || upd_ready !== 4'b0000;
        if (cyc < reset_rise + 4 && !clk_outputs_zero() && !reset_zero_reported)
          begin
            fail($sformatf("a clk-domain output is not 0 just after reset: %s", output_summary()));
            reset_zero_reported = 1;
          end
        if (snp_rsp_valid !== 1'b0 || snp_rsp_recall_valid !== 2'b00 || tx_committed !== 8'h00)
          fail("response or commit raised during the init walk");
        if (any_ready && cyc < reset_rise + 512)
          fail($sformatf("ready high %0d cycles after rst_n rose, inside the init walk", cyc - reset_rise));
        if (any_ready) begin
          walking = 0;
          if (cyc > reset_rise + 516)
            $display("note: readys rose %0d cycles after rst_n", cyc - reset_rise);
          unavailable_end();
          if (snp_req_ready !== 1'b1)
            fail("an update ready rose before snp_req_ready after the walk");
          first_issue = cyc + 1;
          issue_ready_reported = 0;
        end else if (cyc == reset_rise + 530)
          fail("readys still low 530 cycles after rst_n rose");
      end
    end

    if (!in_reset) begin
      if (!walking && is_issue(cyc) && (snp_req_ready !== 1'b0 || upd_ready !== 4'b0000) && !issue_ready_reported) begin
        fail($sformatf("ready high in issue cycle %0d: snp_req_ready %b upd_ready %b", cyc, snp_req_ready, upd_ready));
        issue_ready_reported = 1;
      end
      if (!walking) begin
        if (snp_req_valid && snp_req_ready === 1'b1)
          accept_request(0, snp_req_op, 0, 0, snp_req_addr, snp_req_id);
        for (int c = 0; c < 4; c++)
          if (upd_valid[c] && upd_ready[c] === 1'b1)
            accept_request(c + 1, 0, upd_op[c], 2 * c + upd_thread[c], upd_addr[c], 0);
      end
      sample_wires();
      if (!walking) begin
        process_due();
        end
      check_beat();
      check_pulses();
      if (!walking) begin
        check_wire_readies();
        if (is_issue(cyc + 1))
          issue_slot(cyc + 1);
      end
    end

    cycles_exact += exact_mode;
    cycles_hold += rsp_hold_low;
    cycles_random += random_traffic;
    cycles_pattern += pattern_mode;

    if (cyc > watchdog_cycles) begin
      fail("watchdog: the run took too long");
      $display("BENCH FAIL");
      $finish;
    end

    drive_channels();
  end

  // UNAVAILABLE INTERVALS OF THE CLK DOMAIN, FOR RING ERRORS

  function automatic void unavailable_begin();
    unavailable_start.push_back($realtime - period_ns);
    unavailable_stop.push_back(1.0e18);
  endfunction

  function automatic void unavailable_end();
    unavailable_stop[unavailable_stop.size() - 1] = $realtime;
  endfunction

  // 0 must complete, 1 must error, 2 either
  function automatic int access_class(real from, real to);
    bit overlap = 0;
    bit covered = 0;
    foreach (unavailable_start[i]) begin
      if (from - 4 * period_ns <= unavailable_stop[i] && to + 4 * period_ns >= unavailable_start[i])
        overlap = 1;
      if (from >= unavailable_start[i] + 4 * period_ns && to <= unavailable_stop[i] - 4 * period_ns)
        covered = 1;
    end
    if (covered)
      return 1;
    return overlap ? 2 : 0;
  endfunction

  // RING
  typedef struct {
    int          words;                  // 1 or 2
    logic [15:0] word0;
    logic [15:0] word1;
    bit          check_data;
    logic [15:0] expect_data;
    logic [15:0] expect_mask;
    bit          must_error;             // hop-0 request sent into an open access
    int          number;
  } frame_t;

  typedef struct {
    int          kind;                   // 0 exact, 1 either, 2 CSR word 0, 3 CSR word 1
    logic [15:0] data;
    int          frame;
  } slot_t;

  frame_t      ring_queue[$];
  frame_t      ring_sent [int];
  slot_t       ring_expect [longint];
  int          ring_frames = 0;
  int          ring_gap = 0;
  bit          ring_done [int];
  logic [15:0] ring_result [int];
  bit          ring_error [int];
  real         ring_arrival [int];
  bit          ring_frame_lost [int];
  longint      ring_reset_fall_at = -1;
  longint      ring_reset_rise_at = -1;
  bit          ring_in_reset = 1;
  longint      ring_reset_fall = 1;
  longint      ring_reset_rise = 0;
  frame_t      ring_current;
  int          ring_word = 0;
  bit          ring_sending = 0;
  int          ring_random_percent = 0;
  int          ring_fixed_gap = -1;      // idle cycles between frames, random when negative
  int          ring_checked = 0;

  function automatic void ring_expect_slot(longint at, int kind, logic [15:0] data, int frame);
    slot_t s;
    s.kind = kind;
    s.data = data;
    s.frame = frame;
    if (ring_expect.exists(at))
      fail($sformatf("bench: two ring words due in ring cycle %0d", at));
    ring_expect[at] = s;
  endfunction

  // Words are lost while ring_rst_n is low and in the three cycles after it rises
  function automatic void ring_arrive(logic [15:0] data, frame_t f, int index);
    longint due = ring_cycle + 8;
    if (ring_in_reset || ring_cycle < ring_reset_rise + 3) begin
      note_ring_lost(f);
      ring_frame_lost[f.number] = 1;
      return;
    end
    if (ring_frame_lost.exists(f.number)) begin
      if (index == 1)
        ring_expect_slot(due, 0, data, f.number);
      return;
    end
    if (f.words == 1)
      ring_expect_slot(due, 0, data, f.number);
    else if (f.word0[15])
      ring_expect_slot(due, 0, data, f.number);
    else if (f.word0[13:9] != 0)
      ring_expect_slot(due, 0, index == 0 ? {data[15:14], data[13:9] - 5'd1, data[8:0]} : data, f.number);
    else if (index == 0) begin
      ring_expect_slot(due, 2, {1'b1, data[14:9], 1'b0, data[7:0]}, f.number);
      ring_arrival[f.number] = $realtime;
    end else
      ring_expect_slot(due, 3, f.word0[14] ? data : 16'h0000, f.number);
  endfunction

  function automatic void ring_check_slot();
    slot_t s;
    if (!ring_expect.exists(ring_cycle)) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring word %h leaves with no word due (ring cycle %0d)", ring_out_data, ring_cycle));
      return;
    end
    s = ring_expect[ring_cycle];
    ring_expect.delete(ring_cycle);
    if (s.kind == 1)
      return;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring word %h due in ring cycle %0d did not leave", s.data, ring_cycle));
      return;
    end
    if (s.kind == 0) begin
      if (ring_out_data !== s.data)
        fail($sformatf("ring word %h, expected %h", ring_out_data, s.data));
      ring_checked++;
    end else begin
      frame_t f = ring_sent[s.frame];
      int cls = access_class(ring_arrival[s.frame], $realtime);
      if (s.kind == 2) begin
        if ({ring_out_data[15:9], ring_out_data[7:0]} !== {s.data[15:9], s.data[7:0]})
          fail($sformatf("CSR response word 0 %h, expected %h", ring_out_data, s.data));
        ring_error[s.frame] = ring_out_data[8];
        note_csr_response(f, cls);
        if (f.must_error) begin
          if (!ring_out_data[8])
            fail($sformatf("CSR access to %h completed while the previous hop-0 access was open", f.word0[7:0]));
        end else if (cls == 0 && ring_out_data[8])
          fail($sformatf("CSR access to %h errored with the clk domain running", f.word0[7:0]));
        if (cls == 1 && !ring_out_data[8])
          fail($sformatf("CSR access to %h completed while the clk domain was in reset or walk", f.word0[7:0]));
      end else begin
        if (ring_error[s.frame]) begin
          if (ring_out_data !== 16'h0000)
            fail($sformatf("errored CSR response carries data %h", ring_out_data));
        end else if (f.word0[14]) begin
          if (ring_out_data !== s.data)
            fail($sformatf("CSR write response data %h, expected %h", ring_out_data, s.data));
        end else if (f.check_data && ((ring_out_data ^ f.expect_data) & f.expect_mask) !== 16'h0000)
          fail($sformatf("CSR %h read %h, expected %h (mask %h)", f.word0[7:0], ring_out_data, f.expect_data, f.expect_mask));
        ring_result[s.frame] = ring_out_data;
        ring_done[s.frame] = 1;
        ring_checked++;
      end
    end
  endfunction

  // Frames that only pass through, of every kind but a CSR access
  function automatic void ring_random_frame();
    frame_t f;
    int kind = rand_below(3);
    f.words = kind == 2 ? 1 : 2;
    f.word0 = 16'(rand32());
    f.word1 = 16'(rand32());
    if (kind == 0) begin
      f.word0[15] = 0;
      if (f.word0[13:9] == 0)
        f.word0[9] = 1;
    end else if (kind == 1)
      f.word0[15] = 1;
    f.check_data = 0;
    f.expect_data = 0;
    f.expect_mask = 0;
    f.must_error = 0;
    f.number = ring_frames++;
    ring_done[f.number] = 0;
    ring_error[f.number] = 0;
    ring_queue.push_back(f);
  endfunction

  // No frame starts while ring_rst_n is low or in the three cycles after it rises, where its
  // first word would be lost. A frame started before the fall may run into the reset.
  function automatic bit ring_start_allowed(longint at);
    return !(at <= ring_reset_rise_at + 2 && (ring_reset_fall_at < 0 || at >= ring_reset_fall_at));
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    if (ring_rst_n !== 1'b1 || shift_mode) begin
      if (shift_mode)
        ring_reset_fall = ring_cycle + 1;
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_reset_fall = shift_mode ? ring_cycle + 1 : ring_cycle;

        // Keys are collected first, because deleting inside foreach skips entries in Verilator
        begin
          longint due [$];
          foreach (ring_expect[m])
            due.push_back(m);
          note_ring_reset(due);
          foreach (due[i]) begin
            ring_frame_lost[ring_expect[due[i]].frame] = 1;
            if (due[i] <= ring_cycle + 3)
              ring_expect[due[i]].kind = 1;
            else
              ring_expect.delete(due[i]);
          end
        end
      end
    end else if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_reset_rise = ring_cycle;
    end

    if (ring_in_reset) begin
      if (ring_cycle >= ring_reset_fall + 4 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high in ring reset");
      if (ring_expect.exists(ring_cycle))
        ring_expect.delete(ring_cycle);
    end else
      ring_check_slot();

    if (ring_in_valid)
      ring_arrive(ring_in_data, ring_current, ring_word - 1);

    // NEXT WORD
    if (ring_sending && ring_word < ring_current.words) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_current.word1;
      ring_word++;
    end else begin
      if (ring_sending) begin
        ring_sending = 0;
        ring_gap = 1 + (chance(30) ? rand_below(4) : 0);
        if (ring_fixed_gap >= 0)
          ring_gap = ring_fixed_gap;
      end
      if (ring_gap > 0) begin
        ring_gap--;
        ring_in_valid <= 0;
        ring_in_data <= 16'(rand32());
        ring_word = 0;
      end else if (ring_queue.size() > 0 && ring_cycle + 1 >= ring_start_at && ring_start_allowed(ring_cycle + 1)) begin
        ring_current = ring_queue.pop_front();
        ring_sent[ring_current.number] = ring_current;
        ring_sending = 1;
        ring_word = 1;
        ring_in_valid <= 1;
        ring_in_data <= ring_current.word0;
      end else begin
        if (ring_random_percent > 0 && chance(ring_random_percent))
          ring_random_frame();
        ring_in_valid <= 0;
        ring_in_data <= 16'(rand32());
        ring_word = 0;
      end
    end

    if (ring_reset_fall_at == ring_cycle + 1)
      ring_rst_n <= 0;
    if (ring_reset_rise_at == ring_cycle + 1)
      ring_rst_n <= 1;
  end

  // TRACE DIGEST
  logic [63:0] digest = 64'hCBF29CE484222325;

  function automatic logic [63:0] fold(logic [63:0] d, logic [63:0] v);
    logic [63:0] clean;
    for (int i = 0; i < 64; i++)
      clean[i] = v[i] === 1'b1;
    d = d ^ clean;
    d = d * 64'h100000001B3;
    return {d[40:0], d[63:41]} ^ d;
  endfunction

  // Outputs count once the power-on reset has acted in their domain, and a response payload or
  // a ring word only while its valid is high. Outside these a four-state simulator holds x where
  // a two-state one starts at random, so the two would fold different values.
  int clk_edges = 0;
  int ring_edges = 0;

  function automatic void fold_ports();
    bit          clk_on = clk_edges > 4;
    bit          ring_on = ring_edges > 4;
    bit          rsp_on = clk_on && snp_rsp_valid === 1'b1;
    bit          lane_on [2];
    logic [19:0] rsp_payload = rsp_on ? {snp_rsp_id, snp_rsp_presence, snp_rsp_aborted} : 20'h0;
    logic [83:0] recall_addr = '0;
    logic [7:0]  recall_presence = '0;
    logic [3:0]  upd_ready_on = clk_on ? upd_ready : 4'h0;
    logic [39:0] tx_out = clk_on ? {tx_abort, tx_committed, 8'h0, tx_abort_cause} : 40'h0;
    logic [15:0] ring_word = ring_on && ring_out_valid === 1'b1 ? ring_out_data : 16'h0;
    logic [63:0] d = digest;
    for (int k = 0; k < 2; k++) begin
      lane_on[k] = clk_on && snp_rsp_recall_valid[k] === 1'b1;
      if (lane_on[k]) begin
        recall_addr[42*k +: 42] = snp_rsp_recall_addr[42*k +: 42];
        recall_presence[4*k +: 4] = snp_rsp_recall_presence[4*k +: 4];
      end
    end

    d = fold(d, {37'h0, clk, ring_clk, rst_n, ring_rst_n, snp_req_valid, clk_on & snp_req_ready, snp_req_op, rsp_on, rsp_on & snp_rsp_hit,
                 snp_rsp_ready, ring_in_valid, ring_on & ring_out_valid, scan_en, lane_on[1], lane_on[0], upd_valid, upd_ready_on, upd_thread});
    d = fold(d, {16'h0, snp_req_id, rsp_payload, recall_presence, scan_in, scan_out});
    d = fold(d, {22'h0, snp_req_addr});
    d = fold(d, {recall_addr[63:0]});
    d = fold(d, {44'h0, recall_addr[83:64]});
    for (int c = 0; c < 4; c++)
      d = fold(d, {19'h0, upd_op[c], upd_addr[c]});
    d = fold(d, {tx_begin, tx_commit, tx_out});
    d = fold(d, {ring_in_data, ring_word, 32'h0});
    digest = d;
  endfunction

  // One block for each clock, so that each counter is moved and read in the same block
  always @(posedge clk) begin
    if (clk_edges < 5)
      clk_edges++;
    fold_ports();
  end

  always @(posedge ring_clk) begin
    if (ring_edges < 5)
      ring_edges++;
    fold_ports();
  end

  // SEQUENCE HELPERS, CALLED FROM THE TEST THREAD AT NEGEDGE
  function automatic longint now();
    return cyc + 1;
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(longint c);
    while (now() < c)
      @(negedge clk);
  endtask

  task automatic push_snoop(bit inval, logic [41:0] addr, longint not_before = 0, output logic [7:0] id);
    snoop_item_t s;
    s.inval = inval;
    s.addr = addr;
    s.id = 8'(snoop_id_next++);
    s.not_before = not_before;
    snoop_queue.push_back(s);
    id = s.id;
  endtask

  task automatic snoop(bit inval, logic [41:0] addr, longint not_before = 0);
    logic [7:0] id;
    push_snoop(inval, addr, not_before, id);
  endtask

  task automatic update(int c, bit thread, int op, logic [41:0] addr, longint not_before = 0);
    update_item_t u;
    u.op = op;
    u.thread = thread;
    u.addr = addr;
    u.not_before = not_before;
    update_queue[c].push_back(u);
  endtask

  task automatic schedule_begin(int t, longint at);
    logic [7:0] m = begin_schedule.exists(at) ? begin_schedule[at] : 8'h00;
    m[t] = 1;
    begin_schedule[at] = m;
  endtask

  task automatic schedule_commit(int t, longint at);
    logic [7:0] m = commit_schedule.exists(at) ? commit_schedule[at] : 8'h00;
    m[t] = 1;
    commit_schedule[at] = m;
  endtask

  function automatic bit inputs_idle();
    bit idle = !snoop_busy && snoop_queue.size() == 0;
    for (int c = 0; c < 4; c++)
      if (update_busy[c] || update_queue[c].size() > 0)
        idle = 0;
    return idle;
  endfunction

  function automatic bit pulses_owed();
    for (int t = 0; t < 8; t++)
      if (expected_pulses[t].size() > 0 || wire_kind[t] != 0)
        return 1;
    return 0;
  endfunction

  // Waits until nothing is in flight, with every pulse and beat delivered
  task automatic drain(int quiet = 80, longint limit = 20000);
    longint start = now();
    bit saved_random = random_traffic;
    random_traffic = 0;
    rsp_hold_low = 0;
    while (!(inputs_idle() && pending.size() == 0 && expected_entries.size() == 0 && !pulses_owed() &&
             now() - last_accept > quiet && !beat_waiting)) begin
      if (now() - start > limit) begin
        fail($sformatf("drain: still busy after %0d cycles (%0d entries, %0d requests owed, snoop %0d/%0d updates %b/%b, pulses %0d)",
                       limit, expected_entries.size(), pending.size(), snoop_busy, snp_req_ready,
                       {update_busy[3], update_busy[2], update_busy[1], update_busy[0]}, upd_ready, pulses_owed()));
        for (int t = 0; t < 8; t++)
          if (expected_pulses[t].size() > 0 || wire_kind[t] != 0)
            $display("  thread %0d: wire %0d sampled %0d effect %0d, %0d pulses owed, first %s from %0d", t, wire_kind[t], wire_sample[t], wire_effect[t],
                     expected_pulses[t].size(), expected_pulses[t].size() == 0 ? "-" : expected_pulses[t][0].committed ? "commit" : $sformatf("abort %0d", expected_pulses[t][0].cause),
                     expected_pulses[t].size() == 0 ? 0 : expected_pulses[t][0].earliest);
        break;
      end
      if (rsp_ready_percent < 30 && now() - start > 200)
        rsp_ready_percent = 100;
      step();
    end
    random_traffic = saved_random;
  endtask

  task automatic wait_ready();
    while (in_reset || walking)
      step();
  endtask

  // Begin or commit at a quiet point, with the outcome checked exactly
  task automatic wires_now(logic [7:0] begins, logic [7:0] commits);
    longint at = now() + 1;
    for (int t = 0; t < 8; t++) begin
      if (begins[t])
        schedule_begin(t, at);
      if (commits[t])
        schedule_commit(t, at);
    end
    step(6);
  endtask

  // RING SEQUENCES
  task automatic ring_frame(int words, logic [15:0] w0, logic [15:0] w1, bit check, logic [15:0] exp, logic [15:0] mask, output int number);
    frame_t f;
    f.words = words;
    f.word0 = w0;
    f.word1 = w1;
    f.check_data = check;
    f.expect_data = exp;
    f.expect_mask = mask;
    f.must_error = 0;
    f.number = ring_frames++;
    ring_done[f.number] = 0;
    ring_error[f.number] = 0;
    ring_queue.push_back(f);
    number = f.number;
  endtask

  task automatic ring_wait(int number);
    longint start = ring_cycle;
    while (!ring_done[number] && ring_cycle - start < 400)
      @(negedge ring_clk);
    if (!ring_done[number])
      fail($sformatf("ring frame %0d never answered", number));
  endtask

  task automatic csr_access(bit write, logic [7:0] addr, logic [15:0] data, bit check, logic [15:0] exp, logic [15:0] mask,
                            output logic [15:0] result, output bit error);
    int n;
    longint start = ring_cycle;
    ring_frame(2, {1'b0, write, 5'd0, 1'b0, addr}, data, check, exp, mask, n);
    while (!ring_done[n]) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 400 || (ring_in_reset && ring_cycle - ring_reset_fall > 3)) begin
        if (!ring_in_reset)
          fail($sformatf("CSR access %0d never answered", n));
        break;
      end
    end
    result = ring_result.exists(n) ? ring_result[n] : 16'h0;
    error = ring_error[n];
  endtask

  task automatic csr_read(logic [7:0] addr, logic [15:0] exp, logic [15:0] mask = 16'hFFFF);
    logic [15:0] r;
    bit e;
    csr_access(0, addr, 16'(rand32()), 1, exp, mask, r, e);
  endtask

  task automatic csr_write(logic [7:0] addr, logic [15:0] data);
    logic [15:0] r;
    bit e;
    csr_access(1, addr, data, 0, 0, 0, r, e);
  endtask

  function automatic logic [15:0] status_expected(output logic [15:0] mask);
    logic [15:0] v = '0;
    mask = 16'hFFFF;
    for (int t = 0; t < 8; t++) begin
      longint since = now() - ended_at[t];
      v[t] = model.active[t];
      if (model.active[t])
        v[8 + t] = 0;
      else if (since < 480)
        v[8 + t] = 1;
      else if (since > 17420)
        v[8 + t] = 0;
      else
        mask[8 + t] = 0;
    end
    return v;
  endfunction

  task automatic check_status();
    logic [15:0] mask;
    logic [15:0] v = status_expected(mask);
    csr_read(8'h02, v, mask);
  endtask

  task automatic check_counters();
    for (int t = 0; t < 8; t++)
      csr_read(8'h10 + 8'(t), 16'(abort_counter[t]));
  endtask

  // Reads CONFIG, which gives the signature size to the model
  task automatic read_config();
    logic [15:0] r;
    bit e;
    csr_access(0, 8'h03, 0, 0, 0, 0, r, e);
    if (e || r < 4 || r > 12)
      fail($sformatf("CONFIG reads %h (error %0d), outside 4 to 12", r, e));
    else
      model.sig_bits = int'(r) * 64;
  endtask

  // COMMON STEPS
  task automatic power_on(int clk_low, int ring_low);
    reset_rise_at = 1 + clk_low;
    ring_reset_rise_at = 1 + ring_low;
    wait_ready();
  endtask

  task automatic clk_reset(int length);
    reset_fall_at = now() + 1;
    reset_rise_at = now() + 1 + length;
    wait_until(reset_rise_at + 1);
  endtask

  task automatic ring_reset(int length);
    ring_reset_fall_at = ring_cycle + 2;
    ring_reset_rise_at = ring_cycle + 2 + length;
    while (ring_cycle < ring_reset_rise_at)
      @(negedge ring_clk);
  endtask

  function automatic logic [7:0] active_mask();
    logic [7:0] m;
    for (int t = 0; t < 8; t++)
      m[t] = model.active[t];
    return m;
  endfunction

  // Retries begins at quiet points until every thread in the mask is active
  task automatic begin_granted(logic [7:0] mask);
    longint start = now();
    while ((active_mask() & mask) != mask) begin
      drain(20);
      wires_now(mask & ~active_mask(), 8'h00);
      if ((active_mask() & mask) != mask)
        step(58);
      if (now() - start > 40000) begin
        fail($sformatf("begins of %b still refused after %0d cycles", mask & ~active_mask(), now() - start));
        break;
      end
    end
  endtask

  task automatic expect_count(string what, int seen, int expected);
    if (seen != expected)
      fail($sformatf("directed case not reached: %s (%0d seen, %0d expected)", what, seen, expected));
  endtask

  // Response queue under a held snp_rsp_ready, with FILLs that take victims

  task automatic prefill(int c, int bank, int set, int count);
    for (int i = 0; i < count; i++)
      update(c, 0, OP_FILL, line(bank, set, fresh_tag++));
  endtask

  task automatic fill_queue(int bank_base, int hold);
    int accepted_before = request_count;
    rsp_hold_low = 1;
    for (int i = 0; i < 24; i++)
      snoop(i % 2, line(bank_base, 200 + i, fresh_tag++));
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 8; i++)
        update(c, 0, OP_FILL, line((bank_base + 1 + c) % 8, 210 + i % 2, fresh_tag++));
    step(hold);
    if (snp_req_ready !== 1'b0 || snoop_queue.size() == 0)
      fail("directed case not reached: the response queue never filled under a held snp_rsp_ready");
    $display("queue full after %0d accepted requests, %0d entries owed", request_count - accepted_before, expected_entries.size());
  endtask

  // RANDOM TRAFFIC WITH QUIET POINTS

  // A commit comes only after the L1s have sent every EVICT and ACK they owe
  task automatic settle_l1();
    for (int c = 0; c < 4; c++)
      foreach (pool[j]) begin
        if (l1_state[c][j] == L1_LOST) begin
          update(c, rand_below(2), OP_EVICT, pool[j]);
          l1_state[c][j] = L1_NONE;
        end else if (l1_ack_owed[c][j])
          update(c, rand_below(2), OP_ACK, pool[j]);
        l1_ack_owed[c][j] = 0;
      end
    drain();
  endtask

  task automatic random_phase(int epochs, int hold_percent, int slow_percent);
    for (int e = 0; e < epochs; e++) begin
      int length = 80 + rand_below(220);
      logic [7:0] begins = 0;
      logic [7:0] commits = 0;
      rsp_ready_percent = chance(slow_percent) ? 20 + rand_below(50) : 100;
      update_rate = 30 + rand_below(71);
      snoop_rate = 20 + rand_below(60);
      random_traffic = 1;
      if (chance(hold_percent)) begin
        step(length / 2);
        rsp_hold_low = 1;
        step(40 + rand_below(200));
        rsp_hold_low = 0;
        step(length / 2);
      end else
        step(length);
      random_traffic = 0;
      drain();
      for (int t = 0; t < 8; t++) begin
        if (model.active[t]) begin
          if (chance(35))
            commits[t] = 1;
        end else if (chance(70))
          begins[t] = 1;
        if (chance(4)) begin
          begins[t] = 1;
          commits[t] = 1;
        end
      end
      if (commits != 0)
        settle_l1();
      wires_now(begins, commits);
      if (e % 8 == 7) begin
        check_status();
        csr_read(8'h10 + 8'(rand_below(8)), 0, 0);
        check_counters();
      end
    end
  endtask

  // WORKLOAD
  // Cores 0 and 1 fill banks of their own in turn, 1 and 6 and 2 and 7. The snoop and cores 2
  // and 3 share banks 0, 3, 4 and 5 in a rotation that leaves each of them idle one slot in
  // four, so a scrub pass finds idle slots on every bank. The disturbances fall on cores 0 and 1
  // alone, whose banks stay apart from every other port's however far behind they fall.
  function automatic int workload_bank(int source, int r);
    int shared [4] = '{0, 3, 4, 5};
    case (source)
      0:       return shared[r % 4];
      1:       return r % 2 ? 6 : 1;
      2:       return r % 2 ? 7 : 2;
      default: return shared[(r + source - 2) % 4];
    endcase
  endfunction

  typedef struct {
    longint at;
    int     kind;                        // 0 begin, 1 commit, 2 pause
    int     who;                         // thread of a wire, core of a pause
    int     cycles;                      // length of a pause
    bit     issue;                       // a wire is sampled in an issue cycle
    longint done;                        // sample of the wire, transfer before the pause
    longint slot_end;                    // last cycle of the slot that the event takes
  } disturbance_t;

  task automatic test_workload();
    logic [41:0] snoop_lines [4][2];
    disturbance_t plan [$];
    int rounds = 288;
    int warm = 16;
    int measured = 256;
    int recalls_before;
    int commits_before [8];
    int counted = 0;
    longint start;
    longint first;
    longint last;
    longint round_end [];
    int span_from;
    real worst = 0.0;
    int worst_from = 0;
    int worst_to = 0;
    int spans = 0;

    for (int b = 0; b < 8; b++)
      for (int set = 0; set < 4; set++)
        prefill(b % 4, b, 40 + set, 2);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 2; j++) begin
        snoop_lines[i][j] = line(workload_bank(0, i), 60 + j, fresh_tag++);
        update((2 * i + j) % 4, 0, OP_FILL, snoop_lines[i][j]);
      end
    drain();

    // disturbances, 60 cycles apart
    plan = '{'{100, 0, 1, 0, 1, -1, -1}, '{160, 2, 1, 2, 0, -1, -1}, '{220, 0, 3, 0, 0, -1, -1},
             '{280, 2, 0, 3, 0, -1, -1}, '{340, 1, 3, 0, 1, -1, -1}, '{400, 1, 1, 0, 0, -1, -1}};
    for (int t = 0; t < 8; t++)
      commits_before[t] = commits_seen[t];

    log_from = now();
    start = now();
    recalls_before = recall_count;
    for (int r = 0; r < rounds; r++) begin
      snoop(0, snoop_lines[r % 4][(r / 4) % 2]);
      for (int c = 0; c < 4; c++)
        update(c, 0, OP_FILL, line(workload_bank(c + 1, r), 40 + (r / 2) % 4, fresh_tag++));
    end
    foreach (plan[i]) begin
      longint s;
      wait_until(start + plan[i].at);
      if (plan[i].kind == 2) begin
        pause_after[plan[i].who] = plan[i].cycles;
        continue;
      end
      s = now() + 1;
      if (is_issue(s) != plan[i].issue)
        s++;
      if (plan[i].kind == 0)
        schedule_begin(plan[i].who, s);
      else
        schedule_commit(plan[i].who, s);
      plan[i].done = s;
      plan[i].slot_end = next_conflict_after(s);
      wait_until(s + 4);
      if (plan[i].kind == 0 && !model.active[plan[i].who])
        fail($sformatf("directed case not reached: workload begin of thread %0d in %0d not granted", plan[i].who, s));
    end
    foreach (plan[i])
      if (plan[i].kind == 2 && pause_after[plan[i].who] == 0) begin
        plan[i].done = pause_from[plan[i].who];
        plan[i].slot_end = pause_until[plan[i].who];
      end
    drain();
    expect_count("four recalls in every round", recall_count - recalls_before, 4 * rounds);
    expect_count("workload commit of thread 1", commits_seen[1] - commits_before[1], 1);
    expect_count("workload commit of thread 3", commits_seen[3] - commits_before[3], 1);

    // A round ends when the last of its five requests is accepted.
    round_end = new[rounds];
    foreach (round_end[k])
      round_end[k] = 0;
    begin
      int seen [5] = '{0, 0, 0, 0, 0};
      foreach (accept_log[i]) begin
        int src = accept_source[i];
        if (seen[src] < rounds && accept_log[i] > round_end[seen[src]])
          round_end[seen[src]] = accept_log[i];
        seen[src]++;
      end
      for (int src = 0; src < 5; src++)
        if (seen[src] != rounds)
          fail($sformatf("workload: %0d of %0d rounds accepted on source %0d", seen[src], rounds, src));
    end
    first = round_end[warm - 1];
    last = round_end[warm + measured - 1];
    foreach (plan[i]) begin
      if (plan[i].done > first && plan[i].done < last)
        counted++;
      else
        fail($sformatf("directed case not reached: workload disturbance %0d in cycle %0d, outside the measured rounds (%0d to %0d)",
                       i, plan[i].done, first, last));
    end

    // The figure is the rate of the worst span of rounds between two events: a span starts with
    // the first round that begins after the slot of the event before it (two cycles after the
    // slot's last cycle, in the next conflict slot), and ends with the last round that ends
    // before the next event. Every round of the span offers on every port and no wire takes
    // effect in it, so a rate lost after an event shows in the span that follows it.
    span_from = warm;
    for (int i = 0; i <= plan.size(); i++) begin
      int span_to = warm + measured - 1;
      int next_from = warm + measured;
      if (i < plan.size()) begin
        span_to = span_from - 1;
        while (span_to + 1 < warm + measured && round_end[span_to + 1] < plan[i].done)
          span_to++;
        next_from = span_to + 1;
        while (next_from < warm + measured && round_end[next_from - 1] < plan[i].slot_end + 2)
          next_from++;
      end
      if (span_to - span_from + 1 < 8)
        fail($sformatf("directed case not reached: workload span %0d holds %0d rounds, under 8", i, span_to - span_from + 1));
      else begin
        real rate = real'(round_end[span_to] - round_end[span_from - 1]) / real'(span_to - span_from + 1);
        $display("workload: span %0d, rounds %0d to %0d, %0d cycles, %0.3f a round", i, span_from, span_to,
                 round_end[span_to] - round_end[span_from - 1], rate);
        if (rate > worst) begin
          worst = rate;
          worst_from = span_from;
          worst_to = span_to;
        end
        spans++;
      end
      span_from = next_from;
    end
    round_cycles = worst;
    $display("workload: %0d cycles for %0d rounds with two begins, two commits and pauses of 2 and 3 cycles among them, bound %0d",
             last - first, measured, 2 * (measured + counted));
    $display("workload: worst of %0d spans between the events, rounds %0d to %0d", spans, worst_from, worst_to);
    $display("FIGURE round_cycles %0.3f", round_cycles);
    if (last - first > 2 * (measured + counted))
      fail($sformatf("workload: %0d cycles for %0d rounds, over two cycles a round and one slot for each of %0d disturbances",
                     last - first, measured, counted));

    build_pool(3, 2, 4);
    random_phase(12, 20, 20);
  endtask

  // CONTENTION-FREE LATENCY
  // The figure counts from the cycle in which snp_req_valid rose with nothing ahead of the
  // snoop. Groups of eight snoops alternate between valids that rise in issue cycles, which wait
  // one cycle for snp_req_ready, and valids that rise in conflict cycles.
  task automatic test_latency();
    logic [41:0] held [8];
    logic [41:0] written [8];
    logic [41:0] read_line [8];
    logic [41:0] a;
    int count_before;
    int issue_before;
    for (int t = 0; t < 8; t++) begin
      held[t] = line(t, 30, fresh_tag++);
      written[t] = line((t + 1) % 8, 31, fresh_tag++);
      read_line[t] = line((t + 2) % 8, 32, fresh_tag++);
      update(core_of(t), t % 2, OP_FILL, held[t]);
      update(core_of(t), t % 2, OP_FILL, written[t]);
      update(core_of(t), t % 2, OP_FILL, read_line[t]);
    end
    drain();
    wires_now(8'hFF, 8'h00);
    for (int t = 0; t < 8; t++) begin
      update(core_of(t), t % 2, OP_TXWR, written[t]);
      update(core_of(t), t % 2, OP_TXRD, read_line[t]);
    end
    drain();

    exact_mode = 1;
    count_before = snoop_latency_count;
    issue_before = snoop_latency_issue;
    for (int i = 0; i < 48; i++) begin
      int t = rand_below(8);
      longint at;
      drain(14);
      at = (i / 8) % 2 ? next_issue_after(now()) : next_conflict_after(now());
      case (i % 8)
        0: snoop(0, line(rand_below(8), 100 + i, fresh_tag++), at);
        1: snoop(0, held[t], at);
        2: snoop(1, line(rand_below(8), 100 + i, fresh_tag++), at);
        3: snoop(1, held[t], at);
        4: snoop(0, written[t], at);
        5: snoop(1, read_line[t], at);
        6: begin
          update(core_of(t), t % 2, OP_TXRD, line(rand_below(8), 120 + i, fresh_tag++), at);
          snoop(0, held[(t + 3) % 8], at);
        end
        default: begin
          snoop(rand_below(2), held[t], at);
          for (int c = 0; c < 4; c++)
            update(c, 0, OP_FILL, line((held[t][2:0] + 1 + c) % 8, 140 + i, fresh_tag++), at);
        end
      endcase
    end
    drain(14);
    exact_mode = 0;
    if (snoop_latency_count < 40)
      fail($sformatf("directed case not reached: only %0d contention-free snoops measured", snoop_latency_count));
    if (snoop_latency_issue - issue_before < 20 || (snoop_latency_count - count_before) - (snoop_latency_issue - issue_before) < 20)
      fail($sformatf("directed case not reached: %0d of %0d latency snoops rose in issue cycles, where 20 or more of each kind are planned",
                     snoop_latency_issue - issue_before, snoop_latency_count - count_before));
    $display("latency: %0d contention-free snoops, %0d of them with the valid rising in an issue cycle; at most %0d cycles from acceptance",
             snoop_latency_count, snoop_latency_issue, snoop_accept_latency_max);
    $display("FIGURE snoop_latency %0d", snoop_latency_max);
    if (snoop_latency_max > 7)
      fail($sformatf("snoop latency %0d is above 7", snoop_latency_max));
  endtask

  // CONFLICTS OF BOTH SNOOP KINDS WITH BEGINS AND COMMITS
  task automatic test_conflicts();
    build_pool(3, 2, 4);
    stale_percent = 5;
    random_phase(70, 15, 20);
  endtask

  task automatic test_backpressure();
    build_pool(4, 2, 3);
    stale_percent = 10;
    ring_random_percent = 15;
    random_phase(45, 60, 70);
    ring_random_percent = 0;
  endtask

  // VICTIMS, RECALLS AND STALE TRANSACTIONAL UPDATES
  task automatic test_victims();
    logic [41:0] v;
    logic [41:0] x;
    logic [41:0] y;
    logic [41:0] z;
    logic [41:0] h;
    logic [41:0] f;
    logic [41:0] m;
    int before_capacity [8];
    int before_inval [8];
    int before_read [8];
    int before_commits [8];
    longint at;
    logic [7:0] id;

    for (int t = 0; t < 8; t++) begin
      before_capacity[t] = aborts_seen[t][CAUSE_CAPACITY];
      before_inval[t] = aborts_seen[t][CAUSE_INVAL_HIT_SET];
      before_read[t] = aborts_seen[t][CAUSE_READ_HIT_WRITE_SET];
      before_commits[t] = commits_seen[t];
    end

    // full queue with victims, then drained under random ready
    for (int c = 0; c < 3; c++)
      for (int set = 210; set < 212; set++)
        prefill(c, (2 + c) % 8, set, 2);
    drain();
    fill_queue(1, 400);
    rsp_hold_low = 0;
    rsp_ready_percent = 40;
    drain();
    rsp_ready_percent = 100;

    wires_now(8'hFF, 8'h00);

    // a recall of V from core 0, then stale TXWR and TXRD before the EVICT
    v = line(1, 20, fresh_tag++);
    x = line(1, 20, fresh_tag++);
    y = line(1, 20, fresh_tag++);
    update(0, 0, OP_FILL, v);
    update(1, 0, OP_FILL, x);
    drain(20);
    update(1, 0, OP_FILL, y);
    drain(20);
    update(0, 0, OP_TXWR, v);
    update(0, 1, OP_TXRD, v);
    drain(20);
    update(0, 0, OP_EVICT, v);
    expect_count("TXWR after a recall aborts CAPACITY", aborts_seen[0][CAUSE_CAPACITY] - before_capacity[0], 1);
    expect_count("TXRD after a recall aborts CAPACITY", aborts_seen[1][CAUSE_CAPACITY] - before_capacity[1], 1);

    // an INVAL of Z, then stale TXRD and TXWR before the EVICT
    z = line(2, 21, fresh_tag++);
    update(1, 0, OP_FILL, z);
    drain(20);
    snoop(1, z);
    drain(20);
    update(1, 0, OP_TXRD, z);
    update(1, 1, OP_TXWR, z);
    drain(20);
    update(1, 0, OP_EVICT, z);
    expect_count("TXRD after an INVAL aborts INVAL_HIT_SET", aborts_seen[2][CAUSE_INVAL_HIT_SET] - before_inval[2], 1);
    expect_count("TXWR after an INVAL aborts INVAL_HIT_SET", aborts_seen[3][CAUSE_INVAL_HIT_SET] - before_inval[3], 1);

    // a READ that found core 2 present, then TXWR before the ACK
    h = line(3, 22, fresh_tag++);
    f = line(3, 23, fresh_tag++);
    update(2, 0, OP_FILL, h);
    update(2, 1, OP_FILL, f);
    drain(20);
    snoop(0, h);
    snoop(0, f);
    drain(20);
    update(2, 0, OP_TXWR, h);
    update(2, 1, OP_ACK, f);
    update(2, 1, OP_TXWR, f);
    drain(20);
    snoop(0, f);
    drain(20);
    expect_count("TXWR after a READ before the ACK aborts READ_HIT_WRITE_SET", aborts_seen[4][CAUSE_READ_HIT_WRITE_SET] - before_read[4], 1);
    expect_count("READ of an acknowledged TXWR aborts READ_HIT_WRITE_SET", aborts_seen[5][CAUSE_READ_HIT_WRITE_SET] - before_read[5], 1);

    // a snoop accepted after a FILL that waits behind a busy bank
    exact_mode = 0;
    f = line(4, 24, fresh_tag++);
    at = now() + 2;
    if (is_issue(at))
      at++;
    for (int c = 0; c < 3; c++)
      update(c, 0, OP_FILL, line(4, 25 + c, fresh_tag++), at);
    update(3, 1, OP_FILL, f, at);
    push_snoop(0, f, at + 1, id);
    drain(20);
    if (model.presence_of(f) !== 4'b1000)
      fail("directed case not reached: the FILL behind the busy bank");

    // a TXRD held behind a busy bank while its thread commits: the abort must win
    m = line(5, 26, fresh_tag++);
    at = now() + 2;
    if (is_issue(at))
      at++;
    snoop(0, line(5, 27, fresh_tag++), at);
    for (int c = 0; c < 3; c++)
      update(c, 0, OP_FILL, line(5, 28 + c, fresh_tag++), at);
    update(3, 0, OP_TXRD, m, at);
    schedule_commit(6, at);
    drain(20);
    expect_count("TXRD behind a busy bank aborts before the commit", aborts_seen[6][CAUSE_CAPACITY] - before_capacity[6], 1);
    expect_count("no tx_committed for the aborted thread", commits_seen[6] - before_commits[6], 0);

    // the same TXRD held under response backpressure
    fill_queue(6, 300);
    update(3, 1, OP_TXRD, line(7, 40, fresh_tag++));
    while (update_busy[3] || update_queue[3].size() > 0)
      step();
    schedule_commit(7, now() + 1);
    step(150);
    rsp_hold_low = 0;
    drain();
    expect_count("held TXRD aborts before the commit", aborts_seen[7][CAUSE_CAPACITY] - before_capacity[7], 1);
    expect_count("no tx_committed for the held TXRD's thread", commits_seen[7] - before_commits[7], 0);

    // a TXWR held under response backpressure while its thread flips
    begin_granted(8'h40);
    h = line(6, 41, fresh_tag++);
    update(3, 0, OP_FILL, h);
    drain(20);
    before_commits[6] = commits_seen[6];
    fill_queue(0, 300);
    update(3, 0, OP_TXWR, h);
    while (update_busy[3] || update_queue[3].size() > 0)
      step();
    schedule_commit(6, now() + 1);
    step(60);
    schedule_begin(6, now() + 1);
    step(60);
    schedule_commit(6, now() + 1);
    step(60);
    schedule_begin(6, now() + 1);
    step(200);
    rsp_hold_low = 0;
    drain();
    if (commits_seen[6] == before_commits[6])
      fail("directed case not reached: the commit behind the held TXWR");
    begin_granted(8'h40);
    snoop(0, h);
    drain(20);
    wires_now(8'h00, 8'h40);

    stale_ack();
    recalls_every_bank();
    bank_aborts();
    signature_sweep();
  endtask

  // An ACK that finds its way gone must not bring the line back. Lines A, B and C share
  // a set, and the snoops of A come from agents outside the cluster. The INVAL's response
  // is held, so core 0 still takes A as held when it reads A and commits.
  task automatic stale_ack();
    logic [41:0] a = line(5, 90, fresh_tag++);
    logic [41:0] b = line(5, 90, fresh_tag++);
    logic [41:0] c = line(5, 90, fresh_tag++);
    logic [41:0] d = line(6, 92, fresh_tag++);
    int capacity_before;
    int commits_before;

    // A in way 0, B in way 1, replacement names way 0
    update(0, 0, OP_FILL, a);
    update(2, 0, OP_FILL, b);
    drain();
    begin_granted(8'h01);
    capacity_before = aborts_seen[0][CAUSE_CAPACITY];
    commits_before = commits_seen[0];

    // READ of A delivered, way A P0 Q0
    snoop(0, a);
    drain(20);
    if (model.pending_of(a) !== 4'b0001)
      fail("directed case not reached: READ of A left no pending bit for core 0");

    // ACK of A queued behind a late FILL of D
    rsp_hold_low = 1;
    update(0, 0, OP_FILL, d, now() + 40);
    update(0, 0, OP_ACK, a);
    update(0, 0, OP_TXRD, a);

    // INVAL leaves way A pending only, and FILL C takes it without a recall
    snoop(1, a);
    update(1, 0, OP_FILL, c, now() + 10);
    step(30);
    if (model.find(a) >= 0 || model.presence_of(c) !== 4'b0010 || update_queue[0].size() != 3)
      fail("directed case not reached: way A not taken by FILL C before the ACK");

    // the ACK misses, so the TXRD aborts CAPACITY and the commit finds nothing open
    while (update_busy[0] || update_queue[0].size() > 0)
      step();
    step(10);
    schedule_commit(0, now() + 1);
    step(20);
    rsp_hold_low = 0;
    update(0, 0, OP_EVICT, a);
    drain(20, 4000);
    expect_count("TXRD after an ACK of a taken way aborts CAPACITY", aborts_seen[0][CAUSE_CAPACITY] - capacity_before, 1);
    expect_count("no tx_committed after the read of an overwritten line", commits_seen[0] - commits_before, 0);
  endtask

  // RECALLS, ABORTS AND REFILLS ON EVERY BANK

  // Three FILLs into one set of every bank, so each bank makes a recall of its own tag
  task automatic recalls_every_bank();
    int recalls_before = recall_count;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 8; b++)
        for (int k = 0; k < 3; k++)
          update((b + k + round) % 4, k % 2, OP_FILL, line(b, 150 + round, 31'(rand32())));
      drain(20);
    end
    expect_count("a recall from every bank", recall_count - recalls_before, 16);
  endtask

  // Begins of every thread once the pass after the last end can be over. The quiet time
  // before them keeps their outcome exact.
  task automatic begin_all();
    longint last = -1000000;
    for (int t = 0; t < 8; t++)
      if (ended_at[t] > last)
        last = ended_at[t];
    drain(80);
    wait_until(last + 530);
    begin_granted(8'hFF);
  endtask

  // Every core aborts a thread through every bank with a TXRD of a line it does not hold
  task automatic bank_aborts();
    int seen_before [8];
    for (int round = 0; round < 4; round++) begin
      begin_all();
      for (int t = 0; t < 8; t++) begin
        seen_before[t] = aborts_seen[t][CAUSE_CAPACITY];
        update(core_of(t), t % 2, OP_TXRD, line((2 * round + t) % 8, 152, fresh_tag++));
      end
      drain(20);
      for (int t = 0; t < 8; t++)
        expect_count($sformatf("CAPACITY of thread %0d through bank %0d", t, (2 * round + t) % 8),
                     aborts_seen[t][CAUSE_CAPACITY] - seen_before[t], 1);
    end
  endtask

  // A FILL of a line the core holds clears its pending bit, so the TXWR after it sets its
  // write bit. Lines stay held until the round's cleanup.
  logic [41:0] held_lines [4];

  task automatic refill_bank(int bank, int thread_in_core);
    for (int c = 0; c < 4; c++) begin
      held_lines[c] = line(bank, 154 + c, fresh_tag++);
      update(c, thread_in_core, OP_FILL, held_lines[c]);
    end
    drain(4);
    for (int c = 0; c < 4; c++)
      snoop(0, held_lines[c]);
    drain(4);
    for (int c = 0; c < 4; c++) begin
      update(c, thread_in_core, OP_FILL, held_lines[c]);
      update(c, thread_in_core, OP_TXWR, held_lines[c]);
    end
    drain(4);
    for (int c = 0; c < 4; c++)
      if (!model.way[bank][154 + c][0].write[2 * c + thread_in_core])
        fail($sformatf("directed case not reached: TXWR after a refill on bank %0d core %0d", bank, c));
  endtask

  task automatic release_held();
    for (int c = 0; c < 4; c++) begin
      update(c, 0, OP_ACK, held_lines[c]);
      update(c, 0, OP_EVICT, held_lines[c]);
    end
  endtask

  // SIGNATURE SWEEP
  // Every thread reads the same lines, so all eight signatures match and one INVAL looks up
  // all of them. The candidate lines live in sets 224 to 255, which no other step of this test uses.
  localparam int SIG_POOL = 16384;
  logic [41:0] sig_line [SIG_POOL];
  int          sig_part [SIG_POOL][4];
  bit          sig_set [4][256];          // bits of the shared signature
  int          sig_mode = 0;

  // The draws of a line are made one statement each, last argument first, because simulators
  // evaluate the arguments of a call in different orders.
  task automatic build_sig_pool();
    int n = model.sig_bits / 4;
    for (int j = 0; j < SIG_POOL; j++) begin
      logic [30:0] tag;
      int set;
      tag = 31'(rand32());
      set = 224 + rand_below(32);
      sig_line[j] = line(rand_below(8), set, tag);
      for (int p = 0; p < 4; p++)
        sig_part[j][p] = signature_index(sig_line[j], p, n);
    end
  endtask

  function automatic void sig_clear();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++)
        sig_set[p][i] = 0;
  endfunction

  // Lines of one batch must sit in different sets that hold nothing. A line leaves through the
  // EVICTs of all four cores, or as the victim of two FILLs from one port, which cycles over the ports.
  task automatic sig_insert(int picks [$]);
    logic [41:0] spare [$];
    int spare_core [$];
    int victim_port [$];
    foreach (picks[j]) begin
      for (int c = 0; c < 4; c++) begin
        update(c, 0, OP_FILL, sig_line[picks[j]]);
        update(c, 0, OP_TXRD, sig_line[picks[j]]);
        update(c, 1, OP_TXRD, sig_line[picks[j]]);
      end
      for (int p = 0; p < 4; p++)
        sig_set[p][sig_part[picks[j]][p]] = 1;
    end
    drain(4);
    foreach (picks[j]) begin
      logic [41:0] x = sig_line[picks[j]];
      int mode = sig_mode++ % 5;
      victim_port.push_back(mode);
      if (mode == 4) begin
        for (int c = 0; c < 4; c++)
          update(c, c % 2, OP_EVICT, x);
      end else
        for (int k = 0; k < 2; k++) begin
          logic [41:0] w = {fresh_tag++, x[10:0]};
          update(mode, k, OP_FILL, w);
          spare.push_back(w);
          spare_core.push_back(mode);
        end
    end
    drain(4);
    foreach (picks[j])
      if (victim_port[j] != 4)
        for (int c = 0; c < 4; c++)
          update(c, 1, OP_EVICT, sig_line[picks[j]]);
    foreach (spare[j])
      update(spare_core[j], 0, OP_EVICT, spare[j]);
    drain(4);
  endtask

  // Batches of lines in distinct sets
  task automatic sig_insert_all(int picks [$]);
    int batch [$];
    bit used [2048];
    while (picks.size() > 0) begin
      int left [$];
      batch.delete();
      foreach (used[k])
        used[k] = 0;
      foreach (picks[j]) begin
        int key = int'(sig_line[picks[j]][10:0]);
        if (used[key] || batch.size() >= 16)
          left.push_back(picks[j]);
        else begin
          used[key] = 1;
          batch.push_back(picks[j]);
        end
      end
      sig_insert(batch);
      picks = left;
    end
  endtask

  function automatic bit sig_hits(int j, int skip);
    for (int p = 0; p < 4; p++)
      if (p != skip && !sig_set[p][sig_part[j][p]])
        return 0;
    return 1;
  endfunction

  // One INVAL that hits every signature ends all eight transactions
  task automatic sig_hit_all(int j);
    int seen_before [8];
    for (int t = 0; t < 8; t++)
      seen_before[t] = aborts_seen[t][CAUSE_INVAL_HIT_SIGNATURE];
    snoop(0, sig_line[j]);
    snoop(1, sig_line[j]);
    drain(4);
    for (int t = 0; t < 8; t++)
      expect_count($sformatf("INVAL_HIT_SIGNATURE of thread %0d", t), aborts_seen[t][CAUSE_INVAL_HIT_SIGNATURE] - seen_before[t], 1);
    sig_clear();
  endtask

  task automatic signature_sweep();
    int n = model.sig_bits / 4;
    bit looked_up [4][256];
    int rounds = 0;
    bit reachable [4][256];
    int misses = 0;
    int unmatched = 0;
    int missing;
    int single [$];

    build_sig_pool();
    sig_clear();
    // The hashes of partitions 1 and 3 have only 1024 values, and some indexes are never
    // produced. Those count as looked up from the start.
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++)
        reachable[p][i] = 0;
    for (int j = 0; j < SIG_POOL; j++)
      for (int p = 0; p < 4; p++)
        reachable[p][sig_part[j][p]] = 1;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < n; i++)
        looked_up[p][i] = !reachable[p][i];

    // Half of each partition set, then an INVAL that misses in exactly one partition for every
    // index of the other half. A READ of a hitting line must abort nothing.
    for (int half = 0; half < 2; half++) begin
      int picks [$];
      int last_hit = -1;
      int reads = 0;
      int lo = half * (n / 2);
      int hi = half == 0 ? n / 2 : n;
      begin_all();
      for (int j = 0; j < SIG_POOL && picks.size() < 120; j++) begin
        bit in_half = 1;
        bit adds = 0;
        for (int p = 0; p < 4; p++) begin
          if (sig_part[j][p] < lo || sig_part[j][p] >= hi)
            in_half = 0;
          else if (!sig_set[p][sig_part[j][p]])
            adds = 1;
        end
        if (in_half && adds) begin
          picks.push_back(j);
          for (int p = 0; p < 4; p++)
            sig_set[p][sig_part[j][p]] = 1;
        end
      end
      sig_clear();
      sig_insert_all(picks);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < n; i++) begin
          int start = rand_below(SIG_POOL);
          bit found = 0;
          if (sig_set[p][i] || !reachable[p][i])
            continue;
          for (int k = 0; k < SIG_POOL; k++) begin
            int j = (start + k) % SIG_POOL;
            if (sig_part[j][p] == i && sig_hits(j, p)) begin
              snoop(1, sig_line[j]);
              misses++;
              found = 1;
              break;
            end
          end
          unmatched += !found;
        end
      for (int j = 0; j < SIG_POOL && reads < 8; j++)
        if (sig_hits(j, -1)) begin
          snoop(0, sig_line[j]);
          last_hit = j;
          reads++;
        end
      drain(4);
      if (last_hit < 0)
        fail("directed case not reached: no line hits the half-full signatures");
      else begin
        for (int p = 0; p < 4; p++)
          looked_up[p][sig_part[last_hit][p]] = 1;
        sig_hit_all(last_hit);
      end
    end

    // Then one line per round, until every index of every partition has been hit. Each round
    // also refills held lines on one bank.
    forever begin
      int best = -1;
      int best_new = 0;
      for (int j = 0; j < SIG_POOL; j++) begin
        int fresh = 0;
        for (int p = 0; p < 4; p++)
          fresh += !looked_up[p][sig_part[j][p]];
        if (fresh > best_new) begin
          best = j;
          best_new = fresh;
        end
        if (best_new == 4)
          break;
      end
      if (best < 0)
        break;
      begin_all();
      refill_bank(rounds % 8, (rounds / 8) % 2);
      single.delete();
      single.push_back(best);
      sig_insert_all(single);
      for (int p = 0; p < 4; p++)
        looked_up[p][sig_part[best][p]] = 1;
      sig_hit_all(best);
      release_held();
      rounds++;
    end
    drain(20);

    missing = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < n; i++)
        missing += !looked_up[p][i];
    $display("signature sweep: %0d lookups that miss in one partition (%0d without a line), %0d rounds of hits, %0d indexes never hit",
             misses, unmatched, rounds + 2, missing);
    if (unmatched > 4 || missing > 0)
      fail("directed case not reached: signature sweep incomplete");
  endtask

  // SIGNATURE INSERTS FROM EVERY PORT
  // The partition hashes are linear in the address bits, so lines that differ by a vector of
  // their common kernel share all four indexes. Every thread reads its own such twin of a base
  // line, and one INVAL of a further twin then hits all eight signatures. The eight
  // transactions end in one conflict cycle, so each round waits for a single scrub pass.
  typedef logic [41:0] line_list_t [$];

  function automatic logic [47:0] hashes(logic [41:0] a);
    logic [47:0] v;
    for (int p = 0; p < 4; p++)
      v[12*p +: 12] = 12'(signature_index(a, p, 4096));
    return v;
  endfunction

  function automatic logic [47:0] partition_field(int p);
    return 48'hFFF << (12 * p);
  endfunction

  // Gaussian elimination over the hash bits in field
  function automatic void eliminate(line_list_t lines, logic [47:0] field,
                                    output line_list_t independent, output line_list_t kernel);
    logic [47:0] pivot_hash [48];
    logic [41:0] pivot_line [48];
    bit          pivot_set [48];
    independent.delete();
    kernel.delete();
    foreach (pivot_set[b])
      pivot_set[b] = 0;
    foreach (lines[k]) begin
      logic [47:0] v = hashes(lines[k]) & field;
      logic [41:0] x = lines[k];
      for (int b = 47; b >= 0; b--)
        if (v[b]) begin
          if (!pivot_set[b]) begin
            pivot_set[b] = 1;
            pivot_hash[b] = v;
            pivot_line[b] = x;
            independent.push_back(x);
            break;
          end
          v ^= pivot_hash[b];
          x ^= pivot_line[b];
        end
      if (v == 0)
        kernel.push_back(x);
    end
  endfunction

  logic [41:0] twin [9];                 // 0 to 7 read by the threads, 8 looked up
  logic [41:0] near_line [4][$];         // moves the hash of one partition only
  bit          miss_checked [4][256];

  task automatic build_twins();
    line_list_t units;
    line_list_t spanning;
    line_list_t kernel;
    int found = 0;
    for (int k = 0; k < 42; k++)
      units.push_back(42'(1) << k);

    // twins in distinct sets
    eliminate(units, '1, spanning, kernel);
    for (int m = 0; m < (1 << kernel.size()) && found < 9; m++) begin
      logic [41:0] d = '0;
      bit fresh = 1;
      foreach (kernel[k])
        if (m[k])
          d ^= kernel[k];
      for (int i = 0; i < found; i++)
        if (twin[i][10:0] == d[10:0])
          fresh = 0;
      if (fresh)
        twin[found++] = d;
    end
    if (found < 9)
      fail($sformatf("directed case not reached: %0d hash twins in distinct sets", found));

    // near twins, every value that one partition's hash can take alone
    for (int q = 0; q < 4; q++) begin
      line_list_t others;
      line_list_t moving;
      eliminate(units, ~partition_field(q), spanning, others);
      eliminate(others, partition_field(q), moving, kernel);
      near_line[q].delete();
      for (int m = 1; m < (1 << moving.size()); m++) begin
        logic [41:0] x = '0;
        foreach (moving[k])
          if (m[k])
            x ^= moving[k];
        near_line[q].push_back(x);
      end
    end
  endtask

  function automatic int moved_index(logic [41:0] a, int q, int m, int n);
    return signature_index(a ^ near_line[q][m], q, n);
  endfunction

  // Base lines that together reach every index of every partition. Each partition of a
  // random line is steered by a near twin to an index that no base has reached yet.
  task automatic pick_bases(output line_list_t bases);
    int n = model.sig_bits / 4;
    bit reached [4][256];
    bit covered [4][256];
    int left = 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++) begin
        reached[p][i] = 0;
        covered[p][i] = 0;
      end
    for (int j = 0; j < 4096; j++) begin
      logic [41:0] a = {31'(rand32()), 8'(rand32()), 3'(rand32())};
      for (int p = 0; p < 4; p++)
        reached[p][signature_index(a, p, n)] = 1;
    end
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < n; i++)
        left += reached[p][i];
    bases.delete();
    while (left > 0) begin
      logic [41:0] best;
      int best_new = -1;
      for (int attempt = 0; attempt < 32 && best_new < 4; attempt++) begin
        logic [41:0] a = {31'(rand32()), 8'(rand32()), 3'(rand32())};
        int fresh = 0;
        for (int q = 0; q < 4; q++) begin
          if (covered[q][signature_index(a, q, n)])
            foreach (near_line[q][m])
              if (!covered[q][moved_index(a, q, m, n)]) begin
                a ^= near_line[q][m];
                break;
              end
          fresh += !covered[q][signature_index(a, q, n)];
        end
        if (fresh > best_new) begin
          best = a;
          best_new = fresh;
        end
      end
      if (best_new <= 0) begin
        fail($sformatf("directed case not reached: %0d signature indexes never steered to", left));
        break;
      end
      for (int p = 0; p < 4; p++) begin
        int i = signature_index(best, p, n);
        left -= !covered[p][i];
        covered[p][i] = 1;
      end
      bases.push_back(best);
    end
  endtask

  // INVALs of near twins must miss, each at an index not yet looked up if there is one
  task automatic near_misses(logic [41:0] base);
    int n = model.sig_bits / 4;
    for (int q = 0; q < 4; q++) begin
      int own = signature_index(base, q, n);
      int pick = -1;
      foreach (near_line[q][m]) begin
        int i = moved_index(base, q, m, n);
        if (i == own)
          continue;
        if (pick < 0 || !miss_checked[q][i])
          pick = m;
        if (!miss_checked[q][i])
          break;
      end
      if (pick >= 0) begin
        miss_checked[q][moved_index(base, q, pick, n)] = 1;
        snoop(1, base ^ near_line[q][pick]);
      end
    end
  endtask

  // Thread t's twin enters through port (t + rotation) % 4 as the victim of two FILLs there,
  // or by the thread's own EVICT when that port is its core and use_evict is set
  task automatic insert_round(logic [41:0] base, int rotation, bit use_evict);
    logic [41:0] held [8];
    logic [41:0] spare [8][2];
    bit          by_victim [8];
    int          port [8];
    int          seen_before [8];

    // read sets
    begin_all();
    for (int t = 0; t < 8; t++) begin
      held[t] = base ^ twin[t];
      port[t] = (t + rotation) % 4;
      by_victim[t] = !(use_evict && port[t] == core_of(t));
      seen_before[t] = aborts_seen[t][CAUSE_INVAL_HIT_SIGNATURE];
      update(core_of(t), t % 2, OP_FILL, held[t]);
      update(core_of(t), t % 2, OP_TXRD, held[t]);
    end
    drain(4);

    // inserts
    for (int t = 0; t < 8; t++)
      if (by_victim[t])
        for (int k = 0; k < 2; k++) begin
          spare[t][k] = {fresh_tag++, held[t][10:0]};
          update(port[t], k, OP_FILL, spare[t][k]);
        end
      else
        update(core_of(t), t % 2, OP_EVICT, held[t]);
    drain(4);

    // The recalled twins and the spares leave before the lookups, so that the banks are idle
    // in the pass that follows.
    for (int t = 0; t < 8; t++)
      if (by_victim[t]) begin
        update(core_of(t), t % 2, OP_EVICT, held[t]);
        for (int k = 0; k < 2; k++)
          update(port[t], k, OP_EVICT, spare[t][k]);
      end

    // lookups
    near_misses(base);
    snoop(1, base ^ twin[8]);
    drain(4);
    for (int t = 0; t < 8; t++)
      expect_count($sformatf("INVAL_HIT_SIGNATURE of thread %0d, line %h entered through port %0d", t, held[t], port[t]),
                   aborts_seen[t][CAUSE_INVAL_HIT_SIGNATURE] - seen_before[t], 1);
  endtask

  task automatic test_signature();
    line_list_t bases;
    int misses = 0;
    int n = model.sig_bits / 4;
    build_twins();
    pick_bases(bases);
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 256; i++)
        miss_checked[q][i] = 0;
    foreach (bases[j])
      for (int rotation = 0; rotation < 4; rotation++)
        insert_round(bases[j], rotation, j % 2 == 1);
    drain(20);
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < n; i++)
        misses += miss_checked[q][i];
    $display("signature inserts: %0d base lines through every port into every thread, %0d partition indexes looked up to miss",
             bases.size(), misses);
  endtask

  // COMMIT AGAINST ABORT, IN EXACT CYCLES

  // The snoop is taken in a conflict cycle, and the commit is sampled at each offset from it
  task automatic race_sweep(logic [41:0] target [8], logic [41:0] kept [8], int offset_base);
    for (int t = 0; t < 8; t++) begin
      longint at;
      longint cc;
      longint k;
      int d = offset_base + t;
      int commits_before = commits_seen[t];
      int aborts_before = aborts_seen[t][CAUSE_READ_HIT_WRITE_SET];
      drain(14);
      at = now() + 4;
      if (is_issue(at))
        at++;
      snoop(0, target[t], at);
      schedule_commit(t, at + d);
      drain(14);
      if (last_snoop_accept != at)
        fail($sformatf("directed case not reached: race snoop accepted in %0d, planned %0d", last_snoop_accept, at));
      cc = next_issue_after(at) + 3;
      k = next_conflict_after(at + d);
      if (k == cc && commits_seen[t] == commits_before + 1)
        commit_wins_same++;
      if (k == cc + 2 && aborts_seen[t][CAUSE_READ_HIT_WRITE_SET] == aborts_before + 1)
        abort_wins_next++;
    end
  endtask

  task automatic test_race();
    logic [41:0] target [8];
    logic [41:0] kept [8];
    logic [41:0] read_set [3];
    logic [41:0] write_set [3];
    int commits_before [3];
    int inval_before [3];

    for (int t = 0; t < 8; t++) begin
      target[t] = line(t, 50, fresh_tag++);
      kept[t] = line(t, 51, fresh_tag++);
      update(core_of(t), t % 2, OP_FILL, target[t]);
      update(core_of(t), t % 2, OP_FILL, kept[t]);
    end
    drain();

    for (int sweep = 0; sweep < 2; sweep++) begin
      begin_granted(8'hFF);
      for (int t = 0; t < 8; t++) begin
        update(core_of(t), t % 2, OP_TXWR, target[t]);
        update(core_of(t), t % 2, OP_TXWR, kept[t]);
      end
      drain();
      exact_mode = 1;
      race_sweep(target, kept, sweep == 0 ? -1 : -2);
      exact_mode = 0;
      for (int t = 0; t < 8; t++)
        update(core_of(t), t % 2, OP_ACK, target[t]);
      drain();
    end

    // no aborted transaction may come back after a crossing commit
    begin_granted(8'hFF);
    exact_mode = 1;
    for (int t = 0; t < 8; t++) begin
      drain(14);
      snoop(0, kept[t]);
    end
    drain(14);
    exact_mode = 0;
    if (commit_wins_same == 0 || abort_wins_next == 0)
      fail($sformatf("directed case not reached: commit wins %0d, abort wins %0d", commit_wins_same, abort_wins_next));

    // an INVAL, a write-set EVICT and a commit meeting in one conflict cycle
    for (int i = 0; i < 3; i++) begin
      read_set[i] = line(0, 60 + i, fresh_tag++);
      write_set[i] = line(1, 60 + i, fresh_tag++);
      update(core_of(i), i % 2, OP_FILL, read_set[i]);
      update(core_of(i), i % 2, OP_FILL, write_set[i]);
    end
    drain();
    wires_now(8'h00, 8'hFF);
    begin_granted(8'h07);
    for (int i = 0; i < 3; i++) begin
      update(core_of(i), i % 2, OP_TXRD, read_set[i]);
      update(core_of(i), i % 2, OP_TXWR, write_set[i]);
    end
    drain();
    exact_mode = 1;
    for (int i = 0; i < 3; i++) begin
      longint at;
      longint cc;
      commits_before[i] = commits_seen[i];
      inval_before[i] = aborts_seen[i][CAUSE_INVAL_HIT_SET];
      drain(14);
      at = now() + 3;
      cc = next_issue_after(at) + 3;
      snoop(1, read_set[i], at);
      update(core_of(i), (i % 2) ^ 1, OP_EVICT, write_set[i], at);
      schedule_commit(i, i == 0 ? cc - 1 : i == 1 ? cc + 1 : cc - 3);
      drain(14);
    end
    exact_mode = 0;
    expect_count("commit wins over an INVAL and an EVICT in its conflict cycle", commits_seen[0] - commits_before[0], 1);
    expect_count("no abort when the commit wins", aborts_seen[0][CAUSE_INVAL_HIT_SET] - inval_before[0], 0);
    expect_count("abort wins two cycles before the commit", aborts_seen[1][CAUSE_INVAL_HIT_SET] - inval_before[1], 1);
    expect_count("commit two cycles earlier ends first", commits_seen[2] - commits_before[2], 1);

    commit_behind_updates();
    race_meetings();
    evict_against_commit();
    snoops_after_commit();
    fill_before_evict();
  endtask

  // A commit sampled while two updates of the core and the thread's own TXRD still wait behind
  // a busy bank. The TXRD is processed first and aborts, so the commit finds the thread ended.
  task automatic commit_behind_updates();
    begin_all();
    for (int t = 0; t < 8; t++) begin
      int c = core_of(t);
      int bank = (t + 3) % 8;
      int capacity_before = aborts_seen[t][CAUSE_CAPACITY];
      int commits_before = commits_seen[t];
      longint at;
      drain(14);
      at = now() + 2;
      snoop(0, line(bank, 70, fresh_tag++), at);
      for (int k = 0; k < 4; k++)
        if (k != c) begin
          update(k, 0, OP_FILL, line(bank, 71 + k, fresh_tag++), at);
          update(k, 1, OP_FILL, line(bank, 75 + k, fresh_tag++), at);
        end
      update(c, (t % 2) ^ 1, OP_FILL, line(bank, 80, fresh_tag++), at);
      update(c, (t % 2) ^ 1, OP_FILL, line(bank, 81, fresh_tag++), at);
      update(c, t % 2, OP_TXRD, line(bank, 82, fresh_tag++), at);
      while (update_busy[c] || update_queue[c].size() > 0)
        step();
      schedule_commit(t, now() + 1);
      drain(20);
      expect_count($sformatf("TXRD of thread %0d behind two updates aborts before its commit", t),
                   aborts_seen[t][CAUSE_CAPACITY] - capacity_before, 1);
      expect_count($sformatf("no tx_committed for thread %0d", t), commits_seen[t] - commits_before, 0);
    end
  endtask

  // SCRUB PASSES UNDER A FIXED BANK PATTERN

  task automatic test_scrub();
    int state [8];
    longint changed [8];
    longint wait_max = 0;
    longint wait_min = 1000000;
    longint ended_seen [8];
    longint length = 60000;
    longint start;
    int snoops_before;

    for (int t = 0; t < 8; t++)
      ended_seen[t] = -1000000;

    for (int i = 0; i < 4; i++) begin
      pattern_lines[i] = line(0, 90 + i, fresh_tag++);
      update(i, 0, OP_FILL, pattern_lines[i]);
    end
    for (int c = 0; c < 4; c++)
      for (int set = 0; set < 4; set++)
        prefill(c, c + 1, 80 + set, 2);
    drain();
    scrub_saturated();
    for (int t = 0; t < 8; t++) begin
      state[t] = 0;
      changed[t] = 0;
    end
    for (int c = 0; c < 4; c++)
      pattern_thread[c] = 0;
    pattern_mode = 1;
    start = now();
    snoops_before = request_count;
    while (now() - start < length) begin
      int phase = int'((now() - start) / 400) % 2;
      for (int c = 0; c < 4; c++)
        pattern_thread[c] = phase;
      if ((now() - start) % 400 > 120 && (now() - start) % 400 < 380)
        for (int b = 0; b < 2; b++) begin
          int t = 2 * rand_below(4) + (phase ^ 1);
          if (now() - changed[t] < 64)
            continue;
          if (!model.active[t] && wire_kind[t] == 0) begin
            if (ended_at[t] > ended_seen[t] || state[t] == 0) begin
              ended_seen[t] = ended_at[t];
              state[t] = 1;
            end
            schedule_begin(t, now() + 1);
            changed[t] = now();
          end else if (model.active[t] && wire_kind[t] == 0) begin
            schedule_commit(t, now() + 1);
            changed[t] = now();
          end
        end
      step(64);
      for (int t = 0; t < 8; t++)
        if (model.active[t] && state[t] == 1) begin
          longint w = changed[t] - ended_at[t];
          state[t] = 2;
          if (ended_at[t] > 0) begin
            if (w > wait_max)
              wait_max = w;
            if (w < wait_min)
              wait_min = w;
          end
        end
    end
    pattern_mode = 0;
    drain();
    $display("scrub: begins granted %0d to %0d cycles after the end, %0d requests, %0d snoops in %0d cycles",
             wait_min, wait_max, request_count - snoops_before, pattern_count[0], length);
    if (wait_max <= 0)
      fail("directed case not reached: no begin granted after a scrub pass");
    if (wait_max > 17420)
      fail($sformatf("a begin waited %0d cycles, above 17420", wait_max));

    forced_slots();
    walker_ends();
    walker_after_txwr();
  endtask

  // With a pass running, READs that take one bank in every slot give way to its walker after
  // exactly 16 slots. Each bank gets a pass of its own, started by a commit.
  task automatic forced_slots();
    begin_all();
    for (int b = 0; b < 8; b++) begin
      logic [41:0] a = line(b, 60, fresh_tag++);
      longint last = -1;
      int run = 0;
      int runs = 0;
      int first = 1;
      drain(20);
      wait_until(ended_at[b > 0 ? b - 1 : 0] + 700);
      accept_log.delete();
      accept_source.delete();
      log_from = now();
      schedule_commit(b, now() + 1);
      for (int k = 0; k < 160; k++)
        snoop(0, a);
      drain(20);
      log_from = 64'h7FFFFFFFFFFFFFFF;
      foreach (accept_log[i]) begin
        if (accept_source[i] != 0)
          continue;
        if (last >= 0 && accept_log[i] - last > 2) begin
          if (!first) begin
            runs++;
            note_forced_slot(run);
            if (run != 16)
              fail($sformatf("bank %0d: %0d READs issued in a row between two walker slots, expected 16", b, run));
          end
          first = 0;
          run = 0;
        end
        run++;
        last = accept_log[i];
      end
      if (runs < 4)
        fail($sformatf("directed case not reached: %0d walker slots on bank %0d under READs", runs, b));
    end
  endtask

  // READ snoops alone keep bank 0 taken in every slot, so its walker needs its forced slots.
  // Thread 0 ends with no pass running, and thread 2 ends just after, so it waits for a second pass.
  task automatic scrub_saturated();
    int          threads [2] = '{0, 2};
    longint      refused [2];
    longint      granted [2];
    longint      last_sample [2];
    longint      ended [2];
    longint      start;
    longint      window;
    int          snoops_start;
    int          snoops;
    longint      first_pass;
    longint      second_pass;

    wires_now(8'h05, 8'h00);
    drain();
    pattern_updates = 0;
    pattern_mode = 1;
    step(200);

    start = now();
    snoops_start = pattern_count[0];
    schedule_commit(0, now() + 1);
    step(40);
    schedule_commit(2, now() + 1);
    step(8);
    for (int i = 0; i < 2; i++) begin
      ended[i] = ended_at[threads[i]];
      refused[i] = -1;
      granted[i] = -1;
      last_sample[i] = -1;
    end
    if (ended[0] < start || ended[1] <= ended[0])
      fail($sformatf("scrub under load: commits not seen (threads 0 and 2 ended in %0d and %0d)", ended[0], ended[1]));

    // poll each thread with a begin every 4 cycles, from just before the 512-cycle minimum
    while ((granted[0] < 0 || granted[1] < 0) && now() - start < 18000) begin
      for (int i = 0; i < 2; i++) begin
        int t = threads[i];
        if (granted[i] >= 0)
          continue;
        if (model.active[t]) begin
          granted[i] = last_sample[i];
          continue;
        end
        if (wire_kind[t] == 0 && now() >= ended[i] + 500) begin
          if (last_sample[i] >= 0)
            refused[i] = last_sample[i];
          last_sample[i] = now() + 1;
          schedule_begin(t, now() + 1);
        end
      end
      step(4);
    end
    snoops = pattern_count[0] - snoops_start;
    window = now() - start;
    pattern_mode = 0;
    pattern_updates = 1;
    drain();

    first_pass = granted[0] - ended[0];
    second_pass = refused[1] - granted[0];
    $display("scrub under load: %0d snoops in %0d cycles, thread 0 granted %0d cycles after its end, thread 2 %0d after, second pass longer than %0d",
             snoops, window, first_pass, granted[1] - ended[1], second_pass);
    if (granted[0] < 0 || granted[1] < 0) begin
      fail("scrub under load: a begin was never granted");
      return;
    end
    if (refused[0] - ended[0] > 8704 + 12)
      fail($sformatf("scrub under load: first pass still running %0d cycles after thread 0 ended", refused[0] - ended[0]));
    if (second_pass > 8704 + 12)
      fail($sformatf("scrub under load: second pass still running %0d cycles after the first ended", second_pass));
    if (granted[1] - ended[1] > 17420)
      fail($sformatf("scrub under load: thread 2 granted %0d cycles after its end, above 17420", granted[1] - ended[1]));

    // directed case: bank 0 was taken in nearly every slot, so its walker needed forced slots
    if (first_pass < 8000 || snoops < window * 4 / 10)
      fail($sformatf("scrub under load: bank 0 not saturated (%0d snoops, first pass %0d cycles)", snoops, first_pass));
    check_counters();
  endtask

  function automatic void pattern_snoop(output snoop_item_t item);
    item.inval = 0;
    item.addr = pattern_lines[pattern_count[0] % 4];
    item.id = 8'(snoop_id_next++);
    item.not_before = 0;
    pattern_count[0]++;
  endfunction

  function automatic void pattern_update(int c, output update_item_t item);
    item.op = OP_FILL;
    item.thread = pattern_thread[c];
    item.addr = line(c + 1, 80 + pattern_count[c + 1] % 4, fresh_tag++);
    item.not_before = 0;
    pattern_count[c + 1]++;
  endfunction

`include "frome_sf_cases.svh"

  // RESETS
  task automatic test_reset();
    logic [15:0] r;
    bit e;

    // both at their minimum length from a random start, with accesses in the first cycles
    ring_start_at = 8;
    begin
      int n;
      ring_frame(2, 16'h0600, 16'hA5A5, 0, 0, 0, n);
    end
    reset_rise_at = 5;
    ring_reset_rise_at = 5;
    step(3);
    schedule_begin(3, now() + 1);
    build_pool(4, 2, 3);
    snoop(0, pool[0]);
    update(0, 0, OP_FILL, pool[1]);
    update(1, 1, OP_FILL, pool[2]);
    wait_until(reset_rise_at + 100);
    schedule_begin(2, now() + 1);
    schedule_begin(5, now() + 200);
    wait_ready();
    read_config();
    drain();
    wires_now(8'hFF, 8'h00);

    // rst_n alone in mid-traffic, while the ring carries frames
    ring_random_percent = 25;
    for (int i = 0; i < 3; i++) begin
      random_traffic = 1;
      update_rate = 70;
      snoop_rate = 60;
      step(150 + rand_below(200));
      reset_fall_at = now() + 1;
      reset_rise_at = now() + 5 + rand_below(12);
      step(2);
      csr_read(8'h00, 16'h5F01);
      wait_until(reset_rise_at + 1);
      schedule_begin(rand_below(8), now() + 100);
      wait_ready();
      step(200);
      random_traffic = 0;
      drain();
      csr_read(8'h01, 16'h0001);
      wires_now(8'hFF, 8'h00);
    end

    // ring_rst_n alone in mid-traffic
    for (int i = 0; i < 3; i++) begin
      random_traffic = 1;
      step(100 + rand_below(100));
      ring_reset(4 + rand_below(10));
      begin
        int n;
        logic [15:0] data;
        data = 16'(rand32());              // drawn apart from the call, see build_sig_pool
        ring_frame(2, 16'h8000 | 16'(rand32()), data, 0, 0, 0, n);
      end
      step(100);
      random_traffic = 0;
      drain();
      csr_read(8'h00, 16'h5F01);
    end

    // both at the minimum length in mid-traffic
    random_traffic = 1;
    step(200);
    ring_reset_fall_at = ring_cycle + 2;
    ring_reset_rise_at = ring_cycle + 6;
    clk_reset(4);
    wait_ready();
    step(100);
    random_traffic = 0;
    drain();
    csr_read(8'h00, 16'h5F01);
    ring_random_percent = 0;

    // clk reset in each cycle of a ring access to the CSRs
    for (int offset = 0; offset < 30; offset++) begin
      int n;
      ring_frame(2, 16'h0000, 16'h0, 1, 16'h5F01, 16'hFFFF, n);
      while (!ring_sent.exists(n))
        step();
      reset_fall_at = now() + 1 + offset;
      reset_rise_at = now() + 5 + offset;
      while (!ring_done[n] && !ring_frame_lost.exists(n))
        step();
      wait_ready();
      csr_read(8'h01, 16'h0001);
    end

    // ring reset in each cycle of a ring access to the CSRs
    // The odd offsets write 0 to CONTROL. A write cut by the reset may or may not be done,
    // so CONTROL reads either value afterwards and is then set back.
    for (int offset = 0; offset < 12; offset++) begin
      int n;
      ring_frame(2, offset % 2 ? 16'h4001 : 16'h0001, offset % 2 ? 16'h0000 : 16'h0001, 1, 16'h0001, 16'hFFFF, n);
      while (!ring_sent.exists(n))
        @(negedge ring_clk);
      ring_reset_fall_at = ring_cycle + 2 + offset;
      ring_reset_rise_at = ring_cycle + 6 + offset;
      while (ring_cycle < ring_reset_rise_at + 2)
        @(negedge ring_clk);
      csr_read(8'h01, 16'h0000, 16'hFFFE);
      csr_write(8'h01, 16'h0001);
      csr_read(8'h01, 16'h0001);
      csr_read(8'h00, 16'h5F01);
    end

    // words in the station when a ring reset falls are lost
    // One-word frames arrive up to three cycles before the fall, and a frame whose data word
    // arrives in the first cycle of the reset is lost with them. Every third such frame is a
    // CONTROL write, which may or may not be done. The first reset is a long one.
    for (int round = 0; round < 10; round++) begin
      int n;
      logic [15:0] header;
      while (ring_sending || ring_queue.size() > 0 || ring_gap > 0)
        @(negedge ring_clk);
      ring_reset_fall_at = ring_cycle + 12;
      ring_reset_rise_at = ring_reset_fall_at + (round == 0 ? 38 : 4 + round);
      ring_start_at = ring_reset_fall_at - 9;
      ring_fixed_gap = 1;
      for (int i = 0; i < 4; i++) begin
        logic [15:0] word;
        word = 16'(rand32());
        ring_frame(1, word, 0, 0, 0, 0, n);
      end
      header = round % 3 == 0 ? 16'h4001 : round % 3 == 1 ? 16'h0400 | 16'(round) : 16'h8000 | 16'(rand32());
      ring_frame(2, header, 16'h0000, 0, 0, 0, n);
      while (!ring_sent.exists(n))
        @(negedge ring_clk);
      ring_fixed_gap = -1;
      if (ring_cycle + 2 != ring_reset_fall_at)
        fail($sformatf("directed case not reached: frame header in ring cycle %0d, the fall in %0d", ring_cycle + 1, ring_reset_fall_at));
      while (ring_cycle < ring_reset_rise_at + 3)
        @(negedge ring_clk);
      csr_read(8'h01, 16'h0000, 16'hFFFE);
    end

    // a write whose header comes in the first cycle after the lost ones is done
    while (ring_sending || ring_queue.size() > 0 || ring_gap > 0)
      @(negedge ring_clk);
    ring_reset_fall_at = ring_cycle + 2;
    ring_reset_rise_at = ring_reset_fall_at + 6;
    ring_start_at = ring_reset_rise_at + 3;
    begin
      int n;
      ring_frame(2, 16'h4001, 16'h0000, 0, 0, 0, n);
      while (!ring_sent.exists(n))
        @(negedge ring_clk);
      if (ring_cycle + 1 != ring_start_at)
        fail($sformatf("directed case not reached: write header in ring cycle %0d, planned %0d", ring_cycle + 1, ring_start_at));
      ring_wait(n);
    end
    csr_read(8'h01, 16'h0000);
    csr_write(8'h01, 16'h0001);
    csr_read(8'h01, 16'h0001);
    csr_read(8'h00, 16'h5F01);
    shift_from_traffic(320);
    begins_in_walk();
    ring_resets_in_access();
    reset_wires();
  endtask

  // RING AND REGISTERS
  task automatic test_ring();
    csr_read(8'h00, 16'h5F01);
    csr_read(8'h01, 16'h0001);
    check_status();
    check_counters();
    foreach (ring_unused[i])
      csr_read(ring_unused[i], 16'h0000);
    for (int i = 0; i < 6; i++)
      csr_read(8'(rand32()) | 8'h20, 16'h0000);

    // read-only registers ignore writes
    csr_write(8'h00, 16'h1234);
    csr_write(8'h02, 16'hFFFF);
    csr_write(8'h03, 16'h0001);
    csr_write(8'h13, 16'h00FF);
    csr_write(8'h44, 16'hFFFF);
    csr_read(8'h00, 16'h5F01);
    csr_read(8'h03, 16'(model.sig_bits / 64));
    check_status();
    check_counters();

    // hop-0 spacing
    // A CONTROL write 2 cycles behind a read must error and not be done. At 10 cycles both
    // complete, and the second read shows that the errored write left CONTROL alone.
    begin
      int first;
      int second;
      while (ring_sending || ring_queue.size() > 0)
        @(negedge ring_clk);
      ring_fixed_gap = 0;
      ring_frame(2, 16'h0000, 16'(rand32()), 1, 16'h5F01, 16'hFFFF, first);
      ring_frame(2, 16'h4001, 16'h0000, 0, 0, 0, second);
      ring_queue[ring_queue.size() - 1].must_error = 1;
      ring_wait(first);
      ring_wait(second);
      ring_fixed_gap = 8;
      ring_frame(2, 16'h0000, 16'(rand32()), 1, 16'h5F01, 16'hFFFF, first);
      ring_frame(2, 16'h0001, 16'(rand32()), 1, 16'h0001, 16'hFFFF, second);
      ring_wait(first);
      ring_wait(second);
      ring_fixed_gap = -1;
    end

    // counters follow the refused begins
    wires_now(8'hFF, 8'h00);
    wires_now(8'h00, 8'hFF);
    for (int i = 0; i < 3; i++)
      wires_now(8'hFF, 8'h00);
    check_counters();
    check_status();
    csr_write(8'h01, 16'h0000);
    csr_read(8'h01, 16'h0000);
    count_enable = 0;
    wires_now(8'h0F, 8'h00);
    check_counters();
    csr_write(8'h01, 16'h0003);
    for (int t = 0; t < 8; t++)
      abort_counter[t] = 0;
    count_enable = 1;
    csr_read(8'h01, 16'h0001);
    check_counters();
    wires_now(8'hF0, 8'h00);
    check_counters();

    // frames of every kind, with clk traffic and registers read meanwhile
    build_pool(3, 2, 3);
    ring_random_percent = 40;
    random_traffic = 1;
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: csr_read(8'h00, 16'h5F01);
        1: csr_read(8'h03, 16'(model.sig_bits / 64));
        2: csr_read(8'h01, 16'h0001);
        default: csr_read(8'h10 + 8'(i % 8), 0, 0);
      endcase
    end
    random_traffic = 0;
    ring_random_percent = 0;
    drain();
    check_counters();
    check_status();
    hop0_pairs();
    clear_during_refusals();
    status_around_ends();
  endtask


  task automatic run_test();
    if (test_name != "reset") begin
      power_on(6, 5);
      read_config();
    end
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "conflicts":    test_conflicts();
      "backpressure": test_backpressure();
      "victims":      test_victims();
      "race":         test_race();
      "scrub":        test_scrub();
      "reset":        test_reset();
      "ring":         test_ring();
      "signature":    test_signature();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // MAIN
  initial begin
    int half;
    string s;
    debug = $test$plusargs("debug");
    if ($value$plusargs("test=%s", s))
      test_name = s;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%s", s))
      period_ns = s.atoreal();
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(rand32());
    rst_n = 0;
    ring_rst_n = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    clocks_ready = 1;
    run_test();
  end

  // Each functional clock stops low while the tester clock runs
  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      if (tester_clock && !clk) begin
        clk_parked = 1;
        wait (!tester_clock);
        clk_parked = 0;
      end else
        clk = ~clk;
    end
  end

  // The ring phase sits half a picosecond off the clk grid, so the two never rise together
  initial begin
    wait (clocks_ready);
    #(0.0005 + 0.001 * (seed % 997));
    forever begin
      #(ring_half_ns);
      if (tester_clock && !ring_clk) begin
        ring_parked = 1;
        wait (!tester_clock);
        #(0.0005);                        // keeps ring_clk off the clk edges, as from power-up
        ring_parked = 0;
      end else
        ring_clk = ~ring_clk;
    end
  end

  // The 100 MHz tester clock on both clock ports, ring_clk half a picosecond behind
  task automatic tester_cycles(int cycles);
    tester_clock = 1;
    wait (clk_parked && ring_parked);
    repeat (cycles) begin
      #(4.9995);
      clk = 1;
      #(0.0005);
      ring_clk = 1;
      #(4.9995);
      clk = 0;
      scan_in = 8'(rand32());
      #(0.0005);
      ring_clk = 0;
    end
  endtask

`include "frome_sf_meetings.svh"

  task automatic finish_run();
    drain();
    for (int t = 0; t < 8; t++)
      if (expected_pulses[t].size() > 0)
        fail($sformatf("thread %0d: %0d end pulses never seen", t, expected_pulses[t].size()));
    if (expected_entries.size() > 0)
      fail($sformatf("%0d response entries never delivered", expected_entries.size()));
    $display("responses %0d recalls %0d ring words %0d, cycles exact %0d held %0d random %0d pattern %0d",
             response_count, recall_count, ring_checked, cycles_exact, cycles_hold, cycles_random, cycles_pattern);
    $display("updates FILL %0d TXRD %0d TXWR %0d EVICT %0d ACK %0d, codes 5 to 7 %0d",
             op_count[OP_FILL], op_count[OP_TXRD], op_count[OP_TXWR], op_count[OP_EVICT], op_count[OP_ACK],
             op_count[5] + op_count[6] + op_count[7]);
    $display("cycle model: %0d requests and %0d wires undetermined, at most %0d readings, %0d dropped at the ports, %0d walker slots taken from requests",
             undetermined_requests, undetermined_wires, readings_most, readings_dropped, walker_slots);
    print_meetings();
    $display("TRACE %016h", digest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
