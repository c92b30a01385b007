// Conflict stage with the thread state, aborts, wires and read signatures.
module sf_conflict
  import sf_pkg::*;
#(
  parameter int SIG_BITS = 320,
  localparam int N = SIG_BITS / 4,
  localparam int IW = $clog2(N),
  localparam int GROUPS = (IW + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  issue_cycle,
  input  bank_res_t [BANKS-1:0] bank_res,
  input  logic                  snp_issue_valid,
  input  logic [7:0]            snp_issue_id,
  input  logic [3:0][7:0]       snp_issue_sig_index,
  input  logic [3:0]            upd_accepted,
  input  logic [3:0]            upd_accepted_thread,
  input  logic [THREADS-1:0]    tx_begin,
  input  logic [THREADS-1:0]    tx_commit,
  input  logic [THREADS-1:0]    thread_busy,
  output logic [THREADS-1:0]    tx_abort,
  output logic [3*THREADS-1:0]  tx_abort_cause,
  output logic [THREADS-1:0]    tx_committed,
  output logic [THREADS-1:0]    thread_active,
  output logic [THREADS-1:0]    thread_epoch,
  output logic [THREADS-1:0]    thread_flip,
  output logic [CORES-1:0]      core_block,
  output logic                  queue_snoop_valid,
  output logic [7:0]            queue_snoop_id,
  output logic                  queue_snoop_hit,
  output logic [3:0]            queue_snoop_presence,
  output logic [7:0]            queue_snoop_aborted,
  output logic [3:0]            queue_recall_valid,
  output logic [3:0][41:0]      queue_recall_addr,
  output logic [3:0][3:0]       queue_recall_presence,
  output logic [2:0]            release_count
);

  // SNOOP PIPE
  // The snoop's id and signature indexes wait here for its bank result. The indexes are
  // decoded into one-hot bit pairs in the compare cycle to keep the decode out of the lookup.
  logic snoop_valid_read;
  logic snoop_valid_compare;
  logic [7:0] snoop_id_read;
  logic [7:0] snoop_id_compare;
  logic [3:0][IW-1:0] snoop_index_read;
  logic [3:0][GROUPS-1:0][3:0] snoop_select_compare;
  logic [3:0][GROUPS-1:0][3:0] snoop_select_read;
  logic [3:0][IW-1:0] snp_issue_index;
  logic snoop_gclk_read;
  logic snoop_gclk_compare;

  for (genvar p = 0; p < 4; p++) begin : g_issue_index
    assign snp_issue_index[p] = snp_issue_sig_index[p][IW-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid_read <= 1'b0;
      snoop_valid_compare <= 1'b0;
    end else begin
      snoop_valid_read <= snp_issue_valid;
      snoop_valid_compare <= snoop_valid_read;
    end
  end

  sf_clock_gate u_gate_snoop_read (
    .clk     (clk),
    .enable  (snp_issue_valid),
    .test_en (test_en),
    .gclk    (snoop_gclk_read)
  );

  sf_clock_gate u_gate_snoop_compare (
    .clk     (clk),
    .enable  (snoop_valid_read),
    .test_en (test_en),
    .gclk    (snoop_gclk_compare)
  );

  always_ff @(posedge snoop_gclk_read) begin
    snoop_id_read <= snp_issue_id;
    snoop_index_read <= snp_issue_index;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          snoop_select_read[p][g][m] = (2'((2 * GROUPS)'(snoop_index_read[p]) >> (2 * g)) == 2'(m));
        end
      end
    end
  end

  always_ff @(posedge snoop_gclk_compare) begin
    snoop_id_compare <= snoop_id_read;
    snoop_select_compare <= snoop_select_read;
  end

  // RESULT SELECTION
  // Source 0 is the snoop and source 1 + c is update port c; at most one bank holds each source.
  logic [4:0][BANKS-1:0] select;
  logic snoop_hit;
  logic snoop_inval;
  logic [3:0] snoop_presence;
  logic [THREADS-1:0] snoop_abort;
  logic [2:0] snoop_cause;
  logic [3:0] update_valid;
  logic [3:0][THREADS-1:0] update_abort;
  logic [3:0][2:0] update_cause;
  logic [3:0][THREADS-1:0] update_sig_mask;
  logic [3:0][3:0][IW-1:0] update_sig_index;
  logic [3:0] update_recall;
  logic [3:0][41:0] update_recall_addr;
  logic [3:0][3:0] update_recall_presence;
  logic [3:0] update_release;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[s][b] = bank_res[b].valid & (bank_res[b].src == 3'(s));
      end
    end
  end

  always_comb begin
    snoop_hit = 1'b0;
    snoop_inval = 1'b0;
    snoop_presence = '0;
    snoop_abort = '0;
    snoop_cause = '0;
    for (int b = 0; b < BANKS; b++) begin
      snoop_hit = snoop_hit | (select[0][b] & bank_res[b].hit);
      snoop_inval = snoop_inval | (select[0][b] & bank_res[b].inval);
      snoop_presence = snoop_presence | ({4{select[0][b]}} & bank_res[b].presence);
      snoop_abort = snoop_abort | ({THREADS{select[0][b]}} & bank_res[b].abort_mask);
      snoop_cause = snoop_cause | ({3{select[0][b]}} & bank_res[b].abort_cause);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      update_valid[c] = 1'b0;
      update_abort[c] = '0;
      update_cause[c] = '0;
      update_sig_mask[c] = '0;
      update_sig_index[c] = '0;
      update_recall[c] = 1'b0;
      update_recall_addr[c] = '0;
      update_recall_presence[c] = '0;
      update_release[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        update_valid[c] = update_valid[c] | select[c+1][b];
        update_abort[c] = update_abort[c] | ({THREADS{select[c+1][b]}} & bank_res[b].abort_mask);
        update_cause[c] = update_cause[c] | ({3{select[c+1][b]}} & bank_res[b].abort_cause);
        update_sig_mask[c] = update_sig_mask[c] | ({THREADS{select[c+1][b]}} & bank_res[b].sig_mask);
        for (int p = 0; p < 4; p++) begin
          update_sig_index[c][p] = update_sig_index[c][p] | ({IW{select[c+1][b]}} & bank_res[b].sig_index[p][IW-1:0]);
        end
        update_recall[c] = update_recall[c] | (select[c+1][b] & bank_res[b].recall_valid);
        update_recall_addr[c] = update_recall_addr[c] | ({42{select[c+1][b]}} & bank_res[b].recall_addr);
        update_recall_presence[c] = update_recall_presence[c] | ({4{select[c+1][b]}} & bank_res[b].recall_presence);
        update_release[c] = update_release[c] | (select[c+1][b] & bank_res[b].release_place);
      end
    end
  end

  // UPDATES IN FLIGHT
  // Updates of a core are processed in acceptance order, so drain[t] is the number of the core's
  // results still to come up to and including thread t's last accepted update.
  logic [THREADS-1:0][2:0] drain;
  logic [THREADS-1:0] accepted;
  logic [THREADS-1:0] settled;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      accepted[t] = upd_accepted[t/2] & (upd_accepted_thread[t/2] == 1'(t % 2));
      settled[t] = (drain[t] == 3'd0) & ~accepted[t];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int t = 2 * c; t < 2 * c + 2; t++) begin
          if (accepted[t]) begin
            drain[t] <= ((drain[2*c] > drain[2*c+1]) ? drain[2*c] : drain[2*c+1]) + 3'd1 - 3'(update_valid[c]);
          end else if (update_valid[c] & (drain[t] != 3'd0)) begin
            drain[t] <= drain[t] - 3'd1;
          end
        end
      end
    end
  end

  // WIRES
  logic [THREADS-1:0] wire_wait;
  logic [THREADS-1:0] wire_commit;
  logic [THREADS-1:0] wire_take;
  logic [THREADS-1:0] commit_now;
  logic [THREADS-1:0] begin_now;
  logic [THREADS-1:0] begin_refused;

  assign wire_take = wire_wait & settled & {THREADS{~issue_cycle}};
  assign commit_now = wire_take & wire_commit & thread_active;
  assign begin_now = wire_take & ~wire_commit & ~thread_active & ~thread_busy;
  assign begin_refused = wire_take & ~wire_commit & ~thread_active & thread_busy;

  // A pulse that arrives while one is waiting, or in its cycle of taking effect, is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      wire_wait <= '0;
      wire_commit <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (~wire_wait[t]) begin
          wire_wait[t] <= tx_begin[t] | tx_commit[t];
          wire_commit[t] <= tx_commit[t];
        end else if (wire_take[t]) begin
          wire_wait[t] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < CORES; c++) begin : g_block
    assign core_block[c] = wire_wait[2*c] | wire_wait[2*c+1];
  end

  // SIGNATURE INSERTS
  // Inserts are written in the issue cycle after the result, together with the clear of a thread
  // that flipped, so the clear wins and neither the far bank results nor the flip reach the
  // signature flops in the conflict cycle. The next lookup is two cycles after the result.
  logic [3:0][THREADS-1:0] insert_mask;
  logic [3:0][3:0][IW-1:0] insert_index;
  logic [3:0] insert_gclk;
  logic [3:0][3:0][N-1:0] insert_bits;
  logic [THREADS-1:0] sig_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_mask <= '0;
    end else begin
      insert_mask <= update_sig_mask;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_insert_index
    logic [3:0][IW-1:0] index;

    sf_clock_gate u_gate_insert (
      .clk     (clk),
      .enable  (|update_sig_mask[c]),
      .test_en (test_en),
      .gclk    (insert_gclk[c])
    );

    always_ff @(posedge insert_gclk[c]) begin
      index <= update_sig_index[c];
    end

    assign insert_index[c] = index;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < N; i++) begin
          insert_bits[c][p][i] = (insert_index[c][p] == IW'(i));
        end
      end
    end
  end

  // SIGNATURES
  for (genvar t = 0; t < THREADS; t++) begin : g_signature
    logic [3:0] insert;

    for (genvar c = 0; c < 4; c++) begin : g_insert
      assign insert[c] = insert_mask[c][t];
    end

    sf_signature #(.SIG_BITS(SIG_BITS)) u_signature (
      .clk          (clk),
      .test_en      (test_en),
      .clear        (rst | thread_flip[t]),
      .insert       (insert),
      .insert_bits  (insert_bits),
      .lookup_select (snoop_select_compare),
      .hit          (sig_hit[t])
    );
  end

  // ABORT MERGE
  // Processing order: snoop way, snoop signature, then upd0 to upd3. Everything but the signature
  // hit is settled early, so the lookup meets only the last AND and the register inputs.
  logic [THREADS-1:0] update_abort_any;
  logic [THREADS-1:0][2:0] update_cause_first;
  logic [THREADS-1:0] early_abort;
  logic [THREADS-1:0][2:0] early_cause;
  logic [THREADS-1:0] lookup_enable;
  logic [THREADS-1:0] sig_abort;
  logic [THREADS-1:0] abort;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      update_abort_any[t] = 1'b0;
      update_cause_first[t] = CAUSE_NONE;
      for (int c = 3; c >= 0; c--) begin
        if (update_abort[c][t]) begin
          update_abort_any[t] = 1'b1;
          update_cause_first[t] = update_cause[c];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      early_abort[t] = (snoop_abort[t] | update_abort_any[t]) & ~commit_now[t];
      if (snoop_abort[t] & ~commit_now[t]) begin
        early_cause[t] = snoop_cause;
      end else if (update_abort_any[t] & ~commit_now[t]) begin
        early_cause[t] = update_cause_first[t];
      end else if (begin_refused[t]) begin
        early_cause[t] = CAUSE_BUSY;
      end else begin
        early_cause[t] = CAUSE_NONE;
      end
      lookup_enable[t] = snoop_inval & thread_active[t] & ~snoop_abort[t] & ~commit_now[t];
    end
  end

  assign sig_abort = lookup_enable & sig_hit;
  assign abort = early_abort | sig_abort;

  // THREAD STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      thread_active <= '0;
      thread_epoch <= '0;
      thread_flip <= '0;
      tx_abort <= '0;
      tx_abort_cause <= '0;
      tx_committed <= '0;
    end else begin
      thread_active <= (thread_active & ~abort & ~commit_now) | begin_now;
      thread_epoch <= thread_epoch ^ abort ^ commit_now;
      thread_flip <= abort | commit_now;
      tx_abort <= abort | begin_refused;
      tx_committed <= commit_now;
      for (int t = 0; t < THREADS; t++) begin
        tx_abort_cause[3*t +: 3] <= sig_abort[t] ? CAUSE_INVAL_HIT_SIGNATURE : early_cause[t];
      end
    end
  end

  // QUEUE BUNDLE
  logic snoop_gclk_queue;
  logic [3:0] recall_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_snoop_valid <= 1'b0;
      queue_recall_valid <= '0;
      release_count <= '0;
    end else begin
      queue_snoop_valid <= snoop_valid_compare;
      queue_recall_valid <= update_recall;
      release_count <= 3'(update_release[0]) + 3'(update_release[1]) + 3'(update_release[2]) + 3'(update_release[3]);
    end
  end

  sf_clock_gate u_gate_snoop_queue (
    .clk     (clk),
    .enable  (snoop_valid_compare),
    .test_en (test_en),
    .gclk    (snoop_gclk_queue)
  );

  always_ff @(posedge snoop_gclk_queue) begin
    queue_snoop_id <= snoop_id_compare;
    queue_snoop_hit <= snoop_hit;
    queue_snoop_presence <= snoop_presence;
    queue_snoop_aborted <= (snoop_abort & ~commit_now) | sig_abort;
  end

  for (genvar c = 0; c < 4; c++) begin : g_recall
    sf_clock_gate u_gate_recall (
      .clk     (clk),
      .enable  (update_recall[c]),
      .test_en (test_en),
      .gclk    (recall_gclk[c])
    );

    logic [41:0] addr;
    logic [3:0] presence;

    always_ff @(posedge recall_gclk[c]) begin
      addr <= update_recall_addr[c];
      presence <= update_recall_presence[c];
    end

    assign queue_recall_addr[c] = addr;
    assign queue_recall_presence[c] = presence;
  end

endmodule
