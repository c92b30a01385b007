`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 4;          // shortest rst_n low time of the interface
  localparam int RING_RESET_CYCLES = 4;     // the same for ring_rst_n, in ring_clk cycles
  localparam int HOLD_CYCLES = 4;           // clk cycles after rst_n falls until the controls are 0
  localparam int RING_HOLD_CYCLES = 3;      // ring_clk cycles until ring_out_valid is 0
  localparam int READY_LIMIT = 530;         // latest cycle after rst_n rises for every ready
  localparam int TAIL_CYCLES = 300;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  always #0.625 clk = ~clk;

  // The ring clock starts off the clk grid so that the two never rise together.
  initial begin
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // PORTS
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
  logic         snp_rsp_ready = 1;
  logic         upd0_valid = 0, upd1_valid = 0, upd2_valid = 0, upd3_valid = 0;
  logic         upd0_ready, upd1_ready, upd2_ready, upd3_ready;
  logic [2:0]   upd0_op = 0, upd1_op = 0, upd2_op = 0, upd3_op = 0;
  logic         upd0_thread = 0, upd1_thread = 0, upd2_thread = 0, upd3_thread = 0;
  logic [41:0]  upd0_addr = 0, upd1_addr = 0, upd2_addr = 0, upd3_addr = 0;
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

  frome_sf dut (.*);

  // CLK DOMAIN CONTROLS
  wire [4:0] readys = {snp_req_ready, upd0_ready, upd1_ready, upd2_ready, upd3_ready};
  wire [46:0] controls = {readys, snp_rsp_valid, snp_rsp_recall_valid, tx_abort, tx_abort_cause, tx_committed};

  int cycle = 0;
  int ring_cycle = 0;
  int unknowns = 0;
  int ready_cycle = -1;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(negedge clk) begin
    if (cycle >= HOLD_CYCLES && $isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("cycle %0d: unknown control output, ready %b rsp_valid %b recall_valid %b abort %h cause %h committed %h",
                 cycle, readys, snp_rsp_valid, snp_rsp_recall_valid, tx_abort, tx_abort_cause, tx_committed);
    end
    if (ready_cycle < 0 && rst_n && readys === '1)
      ready_cycle = cycle;
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_HOLD_CYCLES && $isunknown(ring_out_valid)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("ring cycle %0d: ring_out_valid is %b", ring_cycle, ring_out_valid);
    end
  end

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1;
      end
    join

    wait (ready_cycle >= 0 || cycle > RESET_CYCLES + READY_LIMIT + 20);
    if (ready_cycle < 0)
      $display("the readys did not all rise within %0d cycles of rst_n rising", READY_LIMIT + 20);
    else
      repeat (TAIL_CYCLES) @(posedge clk);

    if (ready_cycle < 0 || unknowns > 0)
      $error("FOUR-STATE FAIL: %0d unknown samples, readys high at cycle %0d", unknowns, ready_cycle);
    else
      $display("FOUR-STATE PASS: no unknown control output in %0d cycles, readys high at cycle %0d", cycle, ready_cycle);
    $finish;
  end

endmodule
