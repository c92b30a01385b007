// Tag bank with its set SRAM, compare, entry update and walker.
module sf_bank
  import sf_pkg::*;
#(
  parameter int BANK = 0,
  parameter int SIG_BITS = 320
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               issue_cycle,
  input  bank_req_t          req,
  input  logic [THREADS-1:0] thread_active,
  input  logic [THREADS-1:0] thread_epoch,
  input  logic               init_start,
  input  logic               pass_start,
  output logic               force_slot,
  output logic               walk_done,
  output bank_res_t          res
);

  localparam int BUSY_SLOTS = 16;
  localparam int SIG_PART = SIG_BITS / 4;

  // Way between compare and write, with counting bits only
  typedef struct packed {
    logic [TAG_W-1:0]   tag;
    logic [CORES-1:0]   presence;
    logic [CORES-1:0]   pending;
    logic [THREADS-1:0] read;
    logic [THREADS-1:0] write;
  } held_way_t;

  typedef struct packed {
    logic            replace;
    held_way_t [1:0] way;
  } held_set_t;

  // WALKER STATE
  logic             sets_left;
  logic [SET_W-1:0] walk_set;
  logic             walk_start;
  logic             walker_read;
  logic             walk_finished;
  logic             init_mode;                // read data taken as zero
  logic [4:0]       busy_count;
  logic [4:0]       next_busy_count;

  // READ STAGE
  logic             read_op;
  logic [SET_W-1:0] read_set;
  logic             sram_ce;
  logic             sram_we;
  logic [SET_W-1:0] sram_addr;
  logic [127:0]     sram_rdata;
  logic             request_clk;
  logic             set_clk;

  // COMPARE STAGE
  logic               compare_request;
  logic               compare_walk;
  logic               compare_bypass;
  logic [2:0]         slot_src;
  logic               slot_snoop_op;
  logic [2:0]         slot_upd_op;
  logic [2:0]         slot_thread;
  logic [TAG_W-1:0]   slot_tag;
  logic [SET_W-1:0]   slot_set;
  set_t               stored;
  way_t [1:0]         stored_way;
  held_set_t          held;
  logic [1:0]         way_valid;
  logic [1:0]         way_match;
  logic               hit;
  logic [CORES-1:0]   hit_presence;
  logic [CORES-1:0]   hit_pending;
  logic [THREADS-1:0] hit_read;
  logic [THREADS-1:0] hit_write;
  logic [TAG_W-1:0]   victim_tag;
  logic [CORES-1:0]   victim_presence;
  logic [THREADS-1:0] victim_read;
  logic [THREADS-1:0] victim_write;
  logic               victim_valid;
  logic [TAG_W-1:0]   line_tag;
  logic [ADDR_W-1:0]  line_addr;
  logic               tx_stale;
  logic [2:0]         tx_cause;
  logic [THREADS-1:0] next_abort_mask;
  logic [2:0]         next_abort_cause;
  logic [THREADS-1:0] next_sig_mask;
  logic [3:0][7:0]    next_sig_index;
  logic               next_recall_valid;

  // OPERATION DECODE
  logic               is_snoop;
  logic               op_read;
  logic               op_inval;
  logic               op_fill;
  logic               op_txrd;
  logic               op_txwr;
  logic               op_evict;
  logic               op_ack;
  logic [1:0]         core;
  logic [CORES-1:0]   core_bit;
  logic [THREADS-1:0] thread_bit;
  logic [THREADS-1:0] core_threads;

  // RESULT
  logic               result_clk;
  logic               result_valid;
  logic [2:0]         result_src;
  logic               result_inval;
  logic               result_hit;
  logic [CORES-1:0]   result_presence;
  logic [THREADS-1:0] result_abort_mask;
  logic [2:0]         result_abort_cause;
  logic [THREADS-1:0] result_sig_mask;
  logic [3:0][7:0]    result_sig_index;
  logic               result_recall_valid;
  logic [TAG_W-1:0]   result_recall_tag;
  logic [CORES-1:0]   result_recall_presence;
  logic               result_release_place;

  // UPDATE STAGE
  logic               update_clk;
  logic               update_valid;
  logic               update_walk;
  logic               update_read;
  logic               update_inval;
  logic               update_fill;
  logic               update_txrd;            // only for a thread that was active at compare
  logic               update_txwr;
  logic               update_access;          // TXRD or TXWR, whatever the thread's state
  logic               update_evict;
  logic               update_ack;
  held_set_t          update_entry;
  logic [THREADS-1:0] update_epoch;
  logic [1:0]         update_match;
  logic               update_hit;
  logic [1:0]         entry_valid;
  logic               allocate_way1;
  logic [1:0]         allocate;
  logic [1:0]         set_read;
  logic [1:0]         set_write;
  logic               fill_waits_evict;
  logic [1:0]         access_present;
  logic               touched;
  logic               touched_way1;
  held_way_t [1:0]    new_way;
  set_t               new_entry;

  // WRITE STAGE
  logic               write_clk;
  logic               write_valid;
  logic [SET_W-1:0]   write_set;
  set_t               write_data;

  // WALKER
  assign walk_start = init_start | pass_start;
  assign walker_read = ~issue_cycle & ~req.valid & sets_left;
  assign walk_finished = ~sets_left & ~compare_walk & ~update_walk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sets_left <= 1'b0;
    end else if (walk_start) begin
      sets_left <= 1'b1;
    end else if (walker_read && walk_set == '1) begin
      sets_left <= 1'b0;
    end
  end

  // A complete pass wraps the set counter back to zero, so a start does not clear it.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_set <= '0;
    end else if (walker_read) begin
      walk_set <= walk_set + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_done <= 1'b1;
    end else if (walk_start) begin
      walk_done <= 1'b0;
    end else if (walk_finished) begin
      walk_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_mode <= 1'b0;
    end else if (init_start) begin
      init_mode <= 1'b1;
    end else if (walk_finished) begin
      init_mode <= 1'b0;
    end
  end

  // FORCED SLOT
  always_comb begin
    next_busy_count = '0;
    if (req.valid) begin
      next_busy_count = busy_count;
      if (busy_count != 5'(BUSY_SLOTS)) begin
        next_busy_count = busy_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
    end else if (!issue_cycle) begin
      busy_count <= next_busy_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      force_slot <= 1'b0;
    end else begin
      force_slot <= ~issue_cycle & (sets_left | walk_start) & (next_busy_count == 5'(BUSY_SLOTS));
    end
  end

  // READ STAGE
  assign read_op = req.valid | walker_read;
  assign read_set = req.valid ? req.set : walk_set;

  assign sram_ce = write_valid | read_op;
  assign sram_addr = write_valid ? write_set : read_set;

  // Shift mode writes no tag, so every write still comes in the write-back slot of its read.
  assign sram_we = write_valid & ~test_en;

  sf_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

  sf_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (req.valid),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  sf_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (read_op),
    .test_en (test_en),
    .gclk    (set_clk)
  );

  // Request fields and the set stay in place through the update cycle.
  always_ff @(posedge request_clk) begin
    slot_src <= req.src;
    slot_snoop_op <= req.snoop_op;
    slot_upd_op <= req.upd_op;
    slot_thread <= req.thread;
    slot_tag <= req.tag;
  end

  always_ff @(posedge set_clk) begin
    slot_set <= read_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_request <= 1'b0;
      compare_walk <= 1'b0;
    end else begin
      compare_request <= req.valid;
      compare_walk <= walker_read;
    end
  end

  // The pending write lands in the compare cycle, after this read.
  always_ff @(posedge clk) begin
    compare_bypass <= update_valid & (slot_set == read_set);
  end

  // OPERATION DECODE
  assign is_snoop = slot_src == SRC_SNOOP;
  assign op_read = is_snoop & (slot_snoop_op == SNP_READ);
  assign op_inval = is_snoop & (slot_snoop_op == SNP_INVAL);
  assign op_fill = ~is_snoop & (slot_upd_op == UPD_FILL);
  assign op_txrd = ~is_snoop & (slot_upd_op == UPD_TXRD);
  assign op_txwr = ~is_snoop & (slot_upd_op == UPD_TXWR);
  assign op_evict = ~is_snoop & (slot_upd_op == UPD_EVICT);
  assign op_ack = ~is_snoop & (slot_upd_op == UPD_ACK);

  assign core = slot_thread[2:1];
  assign core_bit = CORES'(1) << core;
  assign thread_bit = THREADS'(1) << slot_thread;
  assign core_threads = THREADS'(3) << {core, 1'b0};

  // COMPARE STAGE
  always_comb begin
    stored = sram_rdata;
    if (compare_bypass) begin
      stored = write_data;
    end else if (init_mode) begin
      stored = '0;
    end
  end

  assign stored_way[0] = stored.way0;
  assign stored_way[1] = stored.way1;

  // Counting bits only
  always_comb begin
    held.replace = stored.replace;
    for (int w = 0; w < 2; w++) begin
      held.way[w].tag = stored_way[w].tag;
      held.way[w].presence = stored_way[w].presence;
      held.way[w].pending = stored_way[w].pending;
      held.way[w].read = stored_way[w].read & thread_active & ~(stored_way[w].epoch ^ thread_epoch);
      held.way[w].write = stored_way[w].write & thread_active & ~(stored_way[w].epoch ^ thread_epoch);
      way_valid[w] = |{stored_way[w].presence, stored_way[w].pending};
      way_match[w] = way_valid[w] & (stored_way[w].tag == slot_tag);
    end
  end

  // Hit way fields
  assign hit = |way_match;
  assign hit_presence = (held.way[0].presence & {CORES{way_match[0]}}) | (held.way[1].presence & {CORES{way_match[1]}});
  assign hit_pending = (held.way[0].pending & {CORES{way_match[0]}}) | (held.way[1].pending & {CORES{way_match[1]}});
  assign hit_read = (held.way[0].read & {THREADS{way_match[0]}}) | (held.way[1].read & {THREADS{way_match[1]}});
  assign hit_write = (held.way[0].write & {THREADS{way_match[0]}}) | (held.way[1].write & {THREADS{way_match[1]}});

  // Victim of a FILL miss in a full set
  assign victim_tag = stored.replace ? held.way[1].tag : held.way[0].tag;
  assign victim_presence = stored.replace ? held.way[1].presence : held.way[0].presence;
  assign victim_read = stored.replace ? held.way[1].read : held.way[0].read;
  assign victim_write = stored.replace ? held.way[1].write : held.way[0].write;
  assign victim_valid = op_fill & ~hit & (&way_valid);
  assign next_recall_valid = victim_valid & (|victim_presence);

  assign line_tag = op_fill ? victim_tag : slot_tag;
  assign line_addr = {line_tag, slot_set, 3'(BANK)};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_sig_index[p] = sig_index(line_addr, p, SIG_PART);
    end
  end

  // Stale TXRD and TXWR
  assign tx_stale = ~hit_presence[core] | (op_txwr & hit_pending[core]);

  always_comb begin
    tx_cause = CAUSE_CAPACITY;
    if (hit_presence[core]) begin
      tx_cause = CAUSE_READ_HIT_WRITE_SET;
    end else if (hit_pending[core]) begin
      tx_cause = CAUSE_INVAL_HIT_SET;
    end
  end

  // Aborts and signature inserts
  always_comb begin
    next_abort_mask = '0;
    next_abort_cause = CAUSE_NONE;
    next_sig_mask = '0;
    if (op_read) begin
      next_abort_mask = hit_write;
      next_abort_cause = CAUSE_READ_HIT_WRITE_SET;
    end
    if (op_inval) begin
      next_abort_mask = hit_read | hit_write;
      next_abort_cause = CAUSE_INVAL_HIT_SET;
    end
    if (op_fill) begin
      next_abort_mask = victim_write & {THREADS{victim_valid}};
      next_abort_cause = CAUSE_CAPACITY;
      next_sig_mask = victim_read & {THREADS{victim_valid}};
    end
    if (op_txrd || op_txwr) begin
      next_abort_mask = thread_bit & thread_active & {THREADS{tx_stale}};
      next_abort_cause = tx_cause;
    end
    if (op_evict) begin
      next_abort_mask = hit_write & core_threads;
      next_abort_cause = CAUSE_WRITE_SET_EVICTED;
      next_sig_mask = hit_read & core_threads;
    end
  end

  // RESULT
  sf_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (compare_request | rst),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_request;
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_src <= '0;
      result_inval <= 1'b0;
      result_hit <= 1'b0;
      result_presence <= '0;
      result_abort_mask <= '0;
      result_abort_cause <= CAUSE_NONE;
      result_sig_mask <= '0;
      result_sig_index <= '0;
      result_recall_valid <= 1'b0;
      result_recall_tag <= '0;
      result_recall_presence <= '0;
      result_release_place <= 1'b0;
    end else begin
      result_src <= slot_src;
      result_inval <= op_inval;
      result_hit <= hit;
      result_presence <= hit_presence;
      result_abort_mask <= next_abort_mask;
      result_abort_cause <= next_abort_cause;
      result_sig_mask <= next_sig_mask;
      result_sig_index <= next_sig_index;
      result_recall_valid <= next_recall_valid;
      result_recall_tag <= victim_tag;
      result_recall_presence <= victim_presence;
      result_release_place <= op_fill & ~next_recall_valid;
    end
  end

  assign res.valid = result_valid;
  assign res.src = result_src;
  assign res.inval = result_inval;
  assign res.hit = result_hit;
  assign res.presence = result_presence;
  assign res.abort_mask = result_abort_mask;
  assign res.abort_cause = result_abort_cause;
  assign res.sig_mask = result_sig_mask;
  assign res.sig_index = result_sig_index;
  assign res.recall_valid = result_recall_valid;
  assign res.recall_presence = result_recall_presence;
  assign res.release_place = result_release_place;

  // The set register still holds this request's set in the conflict cycle, so it is not copied.
  assign res.recall_addr = {result_recall_tag, slot_set, 3'(BANK)};

  // UPDATE STAGE
  sf_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (compare_request | compare_walk),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_walk <= 1'b0;
      update_read <= 1'b0;
      update_inval <= 1'b0;
      update_fill <= 1'b0;
      update_txrd <= 1'b0;
      update_txwr <= 1'b0;
      update_access <= 1'b0;
      update_evict <= 1'b0;
      update_ack <= 1'b0;
    end else begin
      update_valid <= compare_request | compare_walk;
      update_walk <= compare_walk;
      update_read <= compare_request & op_read;
      update_inval <= compare_request & op_inval;
      update_fill <= compare_request & op_fill;
      update_txrd <= compare_request & op_txrd & thread_active[slot_thread];
      update_txwr <= compare_request & op_txwr & thread_active[slot_thread];
      update_access <= compare_request & (op_txrd | op_txwr);
      update_evict <= compare_request & op_evict;
      update_ack <= compare_request & op_ack;
    end
  end

  // Zero epochs in the init walk keep its words all zero.
  always_ff @(posedge update_clk) begin
    update_entry <= held;
    update_epoch <= thread_epoch & {THREADS{~init_mode}};
    update_match <= way_match;
  end

  assign update_hit = |update_match;

  // Allocation takes an invalid way first, way 0 before way 1
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      entry_valid[w] = |{update_entry.way[w].presence, update_entry.way[w].pending};
    end
  end

  assign allocate_way1 = entry_valid[0] & (~entry_valid[1] | update_entry.replace);
  assign allocate[0] = update_fill & ~update_hit & ~allocate_way1;
  assign allocate[1] = update_fill & ~update_hit & allocate_way1;

  // New ways
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      new_way[w] = update_entry.way[w];
      set_read[w] = update_match[w] & update_txrd & update_entry.way[w].presence[core];
      set_write[w] = update_match[w] & update_txwr & update_entry.way[w].presence[core] & ~update_entry.way[w].pending[core];
      if (allocate[w]) begin
        new_way[w] = '0;
        new_way[w].tag = slot_tag;
        new_way[w].presence = core_bit;
      end
      if (update_match[w] && update_read) begin
        new_way[w].pending = update_entry.way[w].pending | update_entry.way[w].presence;
      end
      if (update_match[w] && update_inval) begin
        new_way[w].pending = update_entry.way[w].pending | update_entry.way[w].presence;
        new_way[w].presence = '0;
        new_way[w].read = '0;
        new_way[w].write = '0;
      end
      if (update_match[w] && update_fill) begin
        if (update_entry.way[w].presence[core]) begin
          new_way[w].pending[core] = 1'b0;
        end else if (!update_entry.way[w].pending[core]) begin
          new_way[w].presence[core] = 1'b1;
        end
      end
      if (set_read[w]) begin
        new_way[w].read[slot_thread] = 1'b1;
      end
      if (set_write[w]) begin
        new_way[w].write[slot_thread] = 1'b1;
      end
      if (update_match[w] && update_ack && update_entry.way[w].presence[core]) begin
        new_way[w].pending[core] = 1'b0;
      end
      if (update_match[w] && update_evict) begin
        new_way[w].presence[core] = 1'b0;
        new_way[w].pending[core] = 1'b0;
        new_way[w].read = update_entry.way[w].read & ~core_threads;
        new_way[w].write = update_entry.way[w].write & ~core_threads;
      end
    end
  end

  // Replacement bit names the other way than the one filled or marked
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      access_present[w] = update_entry.way[w].presence[core];
    end
  end

  always_comb begin
    fill_waits_evict = 1'b0;
    for (int w = 0; w < 2; w++) begin
      if (update_match[w] && !update_entry.way[w].presence[core] && update_entry.way[w].pending[core]) begin
        fill_waits_evict = 1'b1;
      end
    end
  end

  // A TXRD or TXWR moves the replacement bit whether or not its thread is still active,
  // because an abort by an earlier request of the same conflict cycle is not known here.
  assign touched = (update_fill & ~fill_waits_evict) | (update_access & |(update_match & access_present));
  assign touched_way1 = update_hit ? update_match[1] : allocate_way1;

  always_comb begin
    new_entry.spare = 1'b0;
    new_entry.replace = update_entry.replace;
    if (touched) begin
      new_entry.replace = ~touched_way1;
    end
    new_entry.way0 = {new_way[0], update_epoch};
    new_entry.way1 = {new_way[1], update_epoch};
  end

  // WRITE STAGE
  sf_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (update_valid),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_set <= slot_set;
    write_data <= new_entry;
  end

endmodule
