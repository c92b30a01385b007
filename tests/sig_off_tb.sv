`timescale 1ns/1ps

module sig_off_tb;
  import sf_pkg::*;

  localparam int SIG_BITS = 320;

  logic clk = 0;
  logic rst = 1;
  int errors = 0;

  always #0.625 clk = ~clk;

  // CONFLICT UNIT
  // Connected by name, so the same bench takes either stepping. The handshakes that only the
  // ECO stepping reads stay low, so its flop never lets a snoop win.
  logic                  test_en = 0;
  logic                  issue_cycle = 1;
  bank_res_t [BANKS-1:0] bank_res = '0;
  logic                  snp_issue_valid = 0;
  logic [7:0]            snp_issue_id = 0;
  logic [3:0][7:0]       snp_issue_sig_index = '0;
  logic [3:0]            upd_accepted = 0;
  logic [3:0]            upd_accepted_thread = 0;
  logic                  snp_taken = 0;
  logic [3:0]            upd_taken = 0;
  logic [3:0]            upd_taken_thread = 0;
  logic [THREADS-1:0]    tx_begin = 0;
  logic [THREADS-1:0]    tx_commit = 0;
  logic [THREADS-1:0]    thread_busy = 0;
  logic                  sig_off;
  logic [THREADS-1:0]    tx_abort;
  logic [3*THREADS-1:0]  tx_abort_cause;
  logic [THREADS-1:0]    tx_committed;
  logic [THREADS-1:0]    thread_active;
  logic [THREADS-1:0]    thread_epoch;
  logic [THREADS-1:0]    thread_flip;
  logic [CORES-1:0]      core_block;
  logic                  queue_snoop_valid;
  logic [7:0]            queue_snoop_id;
  logic                  queue_snoop_hit;
  logic [3:0]            queue_snoop_presence;
  logic [7:0]            queue_snoop_aborted;
  logic [3:0]            queue_recall_valid;
  logic [3:0][41:0]      queue_recall_addr;
  logic [3:0][3:0]       queue_recall_presence;
  logic [2:0]            release_count;

  sf_conflict #(.SIG_BITS(SIG_BITS)) u_conflict (.*);

  always @(posedge clk) begin
    issue_cycle <= rst ? 1'b1 : ~issue_cycle;
  end

  // CONTROL REGISTERS
  // SIG_OFF reaches the conflict unit from the CSRs, as in the top.
  logic        init_active = 0;
  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [7:0]  csr_addr = 0;
  logic [15:0] csr_wdata = 0;
  logic        csr_ack;
  logic [15:0] csr_rdata;

  sf_csr #(.SIG_BITS(SIG_BITS)) u_csr (.*);

  task automatic fail(string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  task automatic access(logic write, logic [7:0] address, logic [15:0] data, logic [15:0] expected);
    @(negedge clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1;
    while (!csr_ack) @(negedge clk);
    if (csr_rdata !== expected) begin
      fail($sformatf("%s of 0x%h gave 0x%h, expected 0x%h", write ? "write" : "read", address, csr_rdata, expected));
    end
    csr_req = 0;
    while (csr_ack) @(negedge clk);
  endtask

  // BANK RESULTS
  function automatic bank_res_t result(int source, logic [7:0] abort_mask, logic [2:0] cause,
                                       logic [7:0] sig_mask, logic inval);
    bank_res_t r;
    r = '0;
    r.valid = 1;
    r.src = 3'(source);
    r.inval = inval;
    r.abort_mask = abort_mask;
    r.abort_cause = cause;
    r.sig_mask = sig_mask;
    for (int p = 0; p < 4; p++) begin
      r.sig_index[p] = 8'(10 + 3 * p);
    end
    return r;
  endfunction

  task automatic to_conflict();
    @(negedge clk);
    while (issue_cycle) @(negedge clk);
  endtask

  task automatic to_issue();
    @(negedge clk);
    while (!issue_cycle) @(negedge clk);
  endtask

  // Takes the results driven in this conflict cycle and checks the pulses of the next one.
  task automatic expect_end(string name, logic [7:0] aborted, logic [7:0] committed, int thread, logic [2:0] cause);
    @(posedge clk);
    #0.1;
    bank_res = '0;
    if (tx_abort !== aborted || tx_committed !== committed
        || (thread >= 0 && tx_abort_cause[3*thread +: 3] !== cause)) begin
      fail($sformatf("%s: tx_abort %b, tx_committed %b, cause %0d", name, tx_abort, tx_committed,
                     thread >= 0 ? tx_abort_cause[3*thread +: 3] : 0));
    end
  endtask

  task automatic begin_threads(logic [7:0] threads);
    to_issue();
    tx_begin = threads;
    @(negedge clk);
    tx_begin = 0;
    repeat (4) @(negedge clk);
    if ((thread_active & threads) !== threads) begin
      fail($sformatf("begin of %b left %b active", threads, thread_active));
    end
  endtask

  // An INVAL that hits no way, with the indexes of every insert here
  task automatic lookup(string name, logic [7:0] aborted, int thread, logic [2:0] cause);
    to_issue();
    snp_issue_valid = 1;
    for (int p = 0; p < 4; p++) begin
      snp_issue_sig_index[p] = 8'(10 + 3 * p);
    end
    @(negedge clk);
    snp_issue_valid = 0;
    repeat (2) @(negedge clk);
    bank_res[0] = result(0, 8'h00, CAUSE_NONE, 8'h00, 1);
    expect_end(name, aborted, 8'h00, thread, cause);
  endtask

  // CASES
  initial begin
    repeat (4) @(negedge clk);
    rst = 0;
    repeat (4) @(negedge clk);

    // Reset value and read-back
    if (sig_off !== 1'b0) fail("SIG_OFF is not 0 after reset");
    access(0, 8'h00, 16'h0000, 16'h5F02);
    access(0, 8'h01, 16'h0000, 16'h0001);

    // SIG_OFF at 0: the insert lands and a later INVAL hits it
    begin_threads(8'hFF);
    to_conflict();
    bank_res[1] = result(1, 8'h00, CAUSE_NONE, 8'h01, 0);
    expect_end("insert with SIG_OFF at 0", 8'h00, 8'h00, -1, CAUSE_NONE);
    lookup("INVAL on the inserted line", 8'h01, 0, CAUSE_INVAL_HIT_SIGNATURE);

    // SIG_OFF at 1: CAPACITY in place of the insert, and the end of the thread clears the insert
    access(1, 8'h01, 16'h0005, 16'h0005);
    access(0, 8'h01, 16'h0000, 16'h0005);
    if (sig_off !== 1'b1) fail("SIG_OFF is not 1 after the write");
    begin_threads(8'h01);
    to_conflict();
    bank_res[1] = result(1, 8'h00, CAUSE_NONE, 8'h01, 0);
    expect_end("read-set line with SIG_OFF at 1", 8'h01, 8'h00, 0, CAUSE_CAPACITY);
    begin_threads(8'h01);
    lookup("INVAL after the cleared insert", 8'h00, -1, CAUSE_NONE);

    // A write set keeps its cause
    to_conflict();
    bank_res[1] = result(1, 8'h02, CAUSE_WRITE_SET_EVICTED, 8'h02, 0);
    expect_end("read and write set", 8'h02, 8'h00, 1, CAUSE_WRITE_SET_EVICTED);

    // The first source in order gives the cause
    to_conflict();
    bank_res[2] = result(1, 8'h00, CAUSE_NONE, 8'h04, 0);
    bank_res[3] = result(2, 8'h04, CAUSE_READ_HIT_WRITE_SET, 8'h00, 0);
    expect_end("upd0 insert before an upd1 abort", 8'h04, 8'h00, 2, CAUSE_CAPACITY);
    to_conflict();
    bank_res[2] = result(1, 8'h08, CAUSE_READ_HIT_WRITE_SET, 8'h00, 0);
    bank_res[3] = result(2, 8'h00, CAUSE_NONE, 8'h08, 0);
    expect_end("upd0 abort before an upd1 insert", 8'h08, 8'h00, 3, CAUSE_READ_HIT_WRITE_SET);
    to_conflict();
    bank_res[4] = result(0, 8'h10, CAUSE_INVAL_HIT_SET, 8'h00, 1);
    bank_res[5] = result(3, 8'h00, CAUSE_NONE, 8'h10, 0);
    expect_end("snoop before an upd2 insert", 8'h10, 8'h00, 4, CAUSE_INVAL_HIT_SET);

    // The commit of the same conflict cycle wins, and its clear also wins over the insert
    to_issue();
    tx_commit = 8'h20;
    @(negedge clk);
    tx_commit = 0;
    bank_res[6] = result(4, 8'h00, CAUSE_NONE, 8'h20, 0);
    expect_end("commit in the insert's conflict cycle", 8'h00, 8'h20, -1, CAUSE_NONE);
    begin_threads(8'h20);
    lookup("INVAL after the commit", 8'h00, -1, CAUSE_NONE);

    // Bit 1 reads 0, and a clear of bit 2 turns the aborts off again
    access(1, 8'h01, 16'h0006, 16'h0006);
    access(0, 8'h01, 16'h0000, 16'h0004);
    access(1, 8'h01, 16'h0001, 16'h0001);
    to_conflict();
    bank_res[1] = result(1, 8'h00, CAUSE_NONE, 8'h40, 0);
    expect_end("insert with SIG_OFF at 0 again", 8'h00, 8'h00, -1, CAUSE_NONE);

    // rst clears it
    access(1, 8'h01, 16'h0004, 16'h0004);
    rst = 1;
    repeat (2) @(negedge clk);
    if (sig_off !== 1'b0) fail("SIG_OFF is not 0 in reset");

    if (errors == 0) begin
      $display("SIG-OFF PASS");
    end else begin
      $error("SIG-OFF FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
