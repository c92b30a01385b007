`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 16;                // pattern bits beyond the chain length
  localparam int RESET_CYCLES = 4;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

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
  logic         snp_rsp_ready = 0;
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
  logic         scan_en = 1;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  frome_sf dut (.*);

  // PATTERN
  // 0011 repeated over the first half, then zeros with a single 1.
  int length[CHAINS];

  function automatic logic pattern(int chain, int k);
    int half = (length[chain] + EXTRA) / 2;
    if (k < 0 || k >= length[chain] + EXTRA) return 0;
    if (k < half) return (k % 4) >= 2;
    return k == half + 5;
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge; after the rising edge k the
  // last flop holds pattern bit k - length + 1, inverted once per flop.
  int errors[CHAINS];
  int inverted[CHAINS];
  int compared[CHAINS];
  int cycle = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CHAINS; c++) begin
        automatic int k = cycle - length[c];
        if (k >= 0 && k < length[c] + EXTRA) begin
          automatic logic expected = pattern(c, k) ^ length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: bit %0d out %b, expected %b", c, k, scan_out[c], expected);
          end
          if (scan_out[c] === !expected) inverted[c]++;
        end
        scan_in[c] = pattern(c, cycle);
      end
      cycle++;
    end
  end

  // RUN
  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("SCAN-SHIFT FAIL no length for chain %0d", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (2 * longest + EXTRA + 2) @(posedge clk);
    @(posedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong%s", c, length[c], compared[c], errors[c],
               compared[c] > 0 && inverted[c] == compared[c] ? ", all inverted" : "");
      if (errors[c] > 0 || compared[c] != length[c] + EXTRA) failed++;
    end
    if (failed > 0)
      $error("SCAN-SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN-SHIFT PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
