// Snoop filter slice of one core cluster, with transactional read and write sets.
module frome_sf
  import sf_pkg::*;
#(
  parameter int SIG_BITS = 320
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  // SNOOP REQUEST
  input  logic                snp_req_valid,
  output logic                snp_req_ready,
  input  logic [7:0]          snp_req_id,
  input  logic                snp_req_op,
  input  logic [41:0]         snp_req_addr,

  // SNOOP RESPONSE AND RECALLS
  output logic                snp_rsp_valid,
  output logic [7:0]          snp_rsp_id,
  output logic                snp_rsp_hit,
  output logic [3:0]          snp_rsp_presence,
  output logic [7:0]          snp_rsp_aborted,
  output logic [1:0]          snp_rsp_recall_valid,
  output logic [83:0]         snp_rsp_recall_addr,
  output logic [7:0]          snp_rsp_recall_presence,
  input  logic                snp_rsp_ready,

  // CORE UPDATES
  input  logic                upd0_valid,
  output logic                upd0_ready,
  input  logic [2:0]          upd0_op,
  input  logic                upd0_thread,
  input  logic [41:0]         upd0_addr,
  input  logic                upd1_valid,
  output logic                upd1_ready,
  input  logic [2:0]          upd1_op,
  input  logic                upd1_thread,
  input  logic [41:0]         upd1_addr,
  input  logic                upd2_valid,
  output logic                upd2_ready,
  input  logic [2:0]          upd2_op,
  input  logic                upd2_thread,
  input  logic [41:0]         upd2_addr,
  input  logic                upd3_valid,
  output logic                upd3_ready,
  input  logic [2:0]          upd3_op,
  input  logic                upd3_thread,
  input  logic [41:0]         upd3_addr,

  // TRANSACTIONS
  input  logic [7:0]          tx_begin,
  input  logic [7:0]          tx_commit,
  output logic [7:0]          tx_abort,
  output logic [23:0]         tx_abort_cause,
  output logic [7:0]          tx_committed,

  // REGISTER RING
  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data,

  // SCAN
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // RESETS
  logic rst_n_sync;
  logic rst;
  logic ring_rst_n_sync;
  logic ring_rst;

  sf_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  sf_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // Chains are stitched after placement
  assign scan_out = '0;

  // INTERNAL SIGNALS
  logic              issue_cycle;
  bank_req_t [BANKS-1:0] bank_req;
  bank_res_t [BANKS-1:0] bank_res;
  logic [BANKS-1:0]  bank_force;
  logic [BANKS-1:0]  bank_walk_done;
  logic [2:0]        reserve_count;
  logic [4:0]        free_places;
  logic              snp_issue_valid;
  logic [7:0]        snp_issue_id;
  logic [3:0][7:0]   snp_issue_sig_index;
  logic [3:0]        upd_accepted;
  logic [3:0]        upd_accepted_thread;
  logic [3:0]        core_block;
  logic [THREADS-1:0] thread_active;
  logic [THREADS-1:0] thread_epoch;
  logic [THREADS-1:0] thread_flip;
  logic [THREADS-1:0] thread_busy;
  logic              init_active;
  logic              init_start;
  logic              pass_start;
  logic              queue_snoop_valid;
  logic [7:0]        queue_snoop_id;
  logic              queue_snoop_hit;
  logic [3:0]        queue_snoop_presence;
  logic [7:0]        queue_snoop_aborted;
  logic [3:0]        queue_recall_valid;
  logic [3:0][41:0]  queue_recall_addr;
  logic [3:0][3:0]   queue_recall_presence;
  logic [2:0]        release_count;
  logic              csr_req;
  logic              csr_write;
  logic [7:0]        csr_addr;
  logic [15:0]       csr_wdata;
  logic              csr_ack;
  logic [15:0]       csr_rdata;

  // FRONT END
  sf_frontend #(.SIG_BITS(SIG_BITS)) u_frontend (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (scan_en),
    .init_active         (init_active),
    .core_block          (core_block),
    .free_places         (free_places),
    .bank_force          (bank_force),
    .snp_req_valid       (snp_req_valid),
    .snp_req_ready       (snp_req_ready),
    .snp_req_id          (snp_req_id),
    .snp_req_op          (snp_req_op),
    .snp_req_addr        (snp_req_addr),
    .upd_valid           ({upd3_valid, upd2_valid, upd1_valid, upd0_valid}),
    .upd_ready           ({upd3_ready, upd2_ready, upd1_ready, upd0_ready}),
    .upd_op              ({upd3_op, upd2_op, upd1_op, upd0_op}),
    .upd_thread          ({upd3_thread, upd2_thread, upd1_thread, upd0_thread}),
    .upd_addr            ({upd3_addr, upd2_addr, upd1_addr, upd0_addr}),
    .issue_cycle         (issue_cycle),
    .bank_req            (bank_req),
    .reserve_count       (reserve_count),
    .snp_issue_valid     (snp_issue_valid),
    .snp_issue_id        (snp_issue_id),
    .snp_issue_sig_index (snp_issue_sig_index),
    .upd_accepted        (upd_accepted),
    .upd_accepted_thread (upd_accepted_thread)
  );

  // TAG BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sf_bank #(.BANK(b), .SIG_BITS(SIG_BITS)) u_bank (
      .clk           (clk),
      .rst           (rst),
      .test_en       (scan_en),
      .issue_cycle   (issue_cycle),
      .req           (bank_req[b]),
      .thread_active (thread_active),
      .thread_epoch  (thread_epoch),
      .init_start    (init_start),
      .pass_start    (pass_start),
      .force_slot    (bank_force[b]),
      .walk_done     (bank_walk_done[b]),
      .res           (bank_res[b])
    );
  end

  // CONFLICT UNIT AND SIGNATURES
  sf_conflict #(.SIG_BITS(SIG_BITS)) u_conflict (
    .clk                   (clk),
    .rst                   (rst),
    .test_en               (scan_en),
    .issue_cycle           (issue_cycle),
    .bank_res              (bank_res),
    .snp_issue_valid       (snp_issue_valid),
    .snp_issue_id          (snp_issue_id),
    .snp_issue_sig_index   (snp_issue_sig_index),
    .upd_accepted          (upd_accepted),
    .upd_accepted_thread   (upd_accepted_thread),
    .tx_begin              (tx_begin),
    .tx_commit             (tx_commit),
    .thread_busy           (thread_busy),
    .tx_abort              (tx_abort),
    .tx_abort_cause        (tx_abort_cause),
    .tx_committed          (tx_committed),
    .thread_active         (thread_active),
    .thread_epoch          (thread_epoch),
    .thread_flip           (thread_flip),
    .core_block            (core_block),
    .queue_snoop_valid     (queue_snoop_valid),
    .queue_snoop_id        (queue_snoop_id),
    .queue_snoop_hit       (queue_snoop_hit),
    .queue_snoop_presence  (queue_snoop_presence),
    .queue_snoop_aborted   (queue_snoop_aborted),
    .queue_recall_valid    (queue_recall_valid),
    .queue_recall_addr     (queue_recall_addr),
    .queue_recall_presence (queue_recall_presence),
    .release_count         (release_count)
  );

  // RESPONSE QUEUE
  sf_response u_response (
    .clk                     (clk),
    .rst                     (rst),
    .test_en                 (scan_en),
    .reserve_count           (reserve_count),
    .release_count           (release_count),
    .queue_snoop_valid       (queue_snoop_valid),
    .queue_snoop_id          (queue_snoop_id),
    .queue_snoop_hit         (queue_snoop_hit),
    .queue_snoop_presence    (queue_snoop_presence),
    .queue_snoop_aborted     (queue_snoop_aborted),
    .queue_recall_valid      (queue_recall_valid),
    .queue_recall_addr       (queue_recall_addr),
    .queue_recall_presence   (queue_recall_presence),
    .free_places             (free_places),
    .snp_rsp_valid           (snp_rsp_valid),
    .snp_rsp_id              (snp_rsp_id),
    .snp_rsp_hit             (snp_rsp_hit),
    .snp_rsp_presence        (snp_rsp_presence),
    .snp_rsp_aborted         (snp_rsp_aborted),
    .snp_rsp_recall_valid    (snp_rsp_recall_valid),
    .snp_rsp_recall_addr     (snp_rsp_recall_addr),
    .snp_rsp_recall_presence (snp_rsp_recall_presence),
    .snp_rsp_ready           (snp_rsp_ready)
  );

  // SCRUBBER
  sf_scrubber u_scrubber (
    .clk         (clk),
    .rst         (rst),
    .thread_flip (thread_flip),
    .walk_done   (bank_walk_done),
    .init_start  (init_start),
    .init_active (init_active),
    .pass_start  (pass_start),
    .thread_busy (thread_busy)
  );

  // CONTROL AND STATUS REGISTERS
  sf_csr #(.SIG_BITS(SIG_BITS)) u_csr (
    .clk           (clk),
    .rst           (rst),
    .init_active   (init_active),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .tx_abort      (tx_abort),
    .thread_active (thread_active),
    .thread_busy   (thread_busy)
  );

  // RING STATION
  sf_ring_station u_ring_station (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

endmodule
