// Input queues, acceptance order and in-order issue to the tag banks.
module sf_frontend
  import sf_pkg::*;
#(
  parameter int SIG_BITS = 320
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    init_active,
  input  logic [CORES-1:0]        core_block,
  input  logic [4:0]              free_places,
  input  logic [BANKS-1:0]        bank_force,
  input  logic                    snp_req_valid,
  output logic                    snp_req_ready,
  input  logic [ID_W-1:0]         snp_req_id,
  input  logic                    snp_req_op,
  input  logic [ADDR_W-1:0]       snp_req_addr,
  input  logic [CORES-1:0]        upd_valid,
  output logic [CORES-1:0]        upd_ready,
  input  logic [3*CORES-1:0]      upd_op,
  input  logic [CORES-1:0]        upd_thread,
  input  logic [ADDR_W*CORES-1:0] upd_addr,
  output logic                    issue_cycle,
  output bank_req_t [BANKS-1:0]   bank_req,
  output logic [2:0]              reserve_count,
  output logic                    snp_issue_valid,
  output logic [ID_W-1:0]         snp_issue_id,
  output logic [3:0][7:0]         snp_issue_sig_index,
  output logic [CORES-1:0]        upd_accepted,
  output logic [CORES-1:0]        upd_accepted_thread
);

  localparam int PORTS = 5;                      // snoop, then upd0 to upd3
  localparam int ORDER_DEPTH = 2 * PORTS;
  localparam int ENTRY_W = ADDR_W + 9;           // id and op above the address for a snoop
  localparam int UPDATE_W = ADDR_W + 4;          // op and thread above the address for an update

  // ISSUE CYCLES
  // Ready opens only after the init walk and only in conflict cycles, so every port takes its
  // requests in the same phase. A port that took one in an issue cycle would fall out of step with
  // the others' queues and issue alone from then on.
  logic open;
  logic open_next;

  assign open_next = ~init_active & (open | ~issue_cycle);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_cycle <= 1'b0;
      open <= 1'b0;
    end else begin
      issue_cycle <= ~issue_cycle;
      open <= open_next;
    end
  end

  // INPUT QUEUES
  // Two entries per port. The head is always entry 0, so issue reads registers directly.
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_ready;
  logic [PORTS-1:0] push;
  logic [PORTS-1:0] pop;
  logic [PORTS-1:0] room;
  logic [PORTS-1:0][1:0] count;
  logic [PORTS-1:0][ENTRY_W-1:0] incoming;
  logic [PORTS-1:0][ENTRY_W-1:0] head;

  assign port_valid = {upd_valid, snp_req_valid};
  assign port_ready = {upd_ready, snp_req_ready};
  assign push = port_valid & port_ready;

  assign incoming[0] = {snp_req_id, snp_req_op, snp_req_addr};
  for (genvar c = 0; c < CORES; c++) begin : g_incoming
    assign incoming[c+1] = {5'd0, upd_op[3*c +: 3], upd_thread[c], upd_addr[ADDR_W*c +: ADDR_W]};
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    localparam int W = (q == 0) ? ENTRY_W : UPDATE_W;
    logic [1:0] count_next;
    logic head_load;
    logic second_load;
    logic head_gclk;
    logic second_gclk;
    logic [W-1:0] head_bits;
    logic [W-1:0] second_bits;

    assign count_next = count[q] - 2'(pop[q]) + 2'(push[q]);
    assign head_load = (push[q] & (count[q] == 2'd0)) | pop[q];
    assign second_load = push[q] & (count_next == 2'd2);

    always_ff @(posedge clk) begin
      if (rst) begin
        count[q] <= '0;
        room[q] <= 1'b0;
      end else begin
        count[q] <= count_next;
        room[q] <= open_next & issue_cycle & (count_next != 2'd2);
      end
    end

    sf_clock_gate u_gate_head (
      .clk     (clk),
      .enable  (head_load),
      .test_en (test_en),
      .gclk    (head_gclk)
    );

    sf_clock_gate u_gate_second (
      .clk     (clk),
      .enable  (second_load),
      .test_en (test_en),
      .gclk    (second_gclk)
    );

    always_ff @(posedge head_gclk) begin
      head_bits <= (count[q] == 2'd2) ? second_bits : incoming[q][W-1:0];
    end

    always_ff @(posedge second_gclk) begin
      second_bits <= incoming[q][W-1:0];
    end

    assign head[q] = ENTRY_W'(head_bits);
  end

  assign snp_req_ready = room[0];
  assign upd_ready = room[PORTS-1:1] & ~core_block;

  // HEADS
  // Indexed by a 3-bit port id, so the unused ids 5 to 7 read as zero rather than past the end.
  logic [7:0][2:0] head_bank;
  logic [7:0] head_reserve;
  logic [7:0] head_forced;

  always_comb begin
    head_bank = '0;
    head_forced = '0;
    head_reserve = '0;
    for (int q = 0; q < PORTS; q++) begin
      head_bank[q] = head[q][2:0];
      head_forced[q] = bank_force[head_bank[q]];
    end
    head_reserve[0] = 1'b1;
    for (int q = 1; q < PORTS; q++) begin
      head_reserve[q] = (head[q][ADDR_W+3:ADDR_W+1] == UPD_FILL);
    end
  end

  // ORDER FIFO
  logic [ORDER_DEPTH-1:0][2:0] order;
  logic [3:0] order_count;

  // ISSUE
  // Take the longest prefix of the order FIFO whose ports strictly increase, whose banks differ
  // and are not held by a walker, and whose reservations fit the free places.
  localparam int WALK = PORTS;
  logic [WALK-1:0] take;
  logic [WALK-1:0][2:0] walk_port;
  logic [WALK-1:0][2:0] walk_bank;
  logic [2:0] reserved_sum;
  logic chain;
  logic [WALK-1:0] walk_fits;
  logic [2:0] taken_count;
  logic [2:0] taken_reserved;

  always_comb begin
    reserved_sum = '0;
    chain = issue_cycle;
    for (int j = 0; j < WALK; j++) begin
      walk_port[j] = order[j];
      walk_bank[j] = head_bank[walk_port[j]];
      reserved_sum = reserved_sum + 3'(head_reserve[walk_port[j]]);
      walk_fits[j] = (4'(j) < order_count) & ~head_forced[walk_port[j]] & (5'(reserved_sum) <= free_places);
      for (int k = 0; k < j; k++) begin
        walk_fits[j] = walk_fits[j] & (walk_bank[k] != walk_bank[j]) & (walk_port[k] < walk_port[j]);
      end
      chain = chain & walk_fits[j];
      take[j] = chain;
    end
  end

  always_comb begin
    pop = '0;
    taken_count = '0;
    taken_reserved = '0;
    for (int j = 0; j < WALK; j++) begin
      pop = pop | ({PORTS{take[j]}} & (PORTS'(1) << walk_port[j]));
      taken_count = taken_count + 3'(take[j]);
      taken_reserved = taken_reserved + 3'(take[j] & head_reserve[walk_port[j]]);
    end
  end

  // Survivors move to the front, then this cycle's handshakes follow in port order. The snoop
  // handshake comes late in the cycle from the mesh stop, so the FIFO is worked out for both of
  // its values and the handshake picks one at the end.
  logic [3:0] order_left;
  logic [PORTS-1:0] pushed;
  logic [PORTS-1:0][3:0] push_slot;
  logic [3:0] slot;
  logic [1:0][ORDER_DEPTH-1:0][2:0] order_by_snoop;
  logic [1:0][3:0] count_by_snoop;
  logic [ORDER_DEPTH-1:0][2:0] order_next;
  logic [3:0] order_count_next;

  always_comb begin
    order_left = order_count - 4'(taken_count);
    pushed = push;
    push_slot = '0;
    slot = '0;
    order_by_snoop = '0;
    count_by_snoop = '0;
    for (int s = 0; s < 2; s++) begin
      pushed[0] = 1'(s);
      slot = order_left;
      for (int q = 0; q < PORTS; q++) begin
        push_slot[q] = slot;
        slot = slot + 4'(pushed[q]);
      end
      count_by_snoop[s] = slot;
      for (int j = 0; j < ORDER_DEPTH; j++) begin
        for (int n = 0; n <= WALK; n++) begin
          if ((j + n < ORDER_DEPTH) && (taken_count == 3'(n)) && (4'(j) < order_left)) begin
            order_by_snoop[s][j] = order[j+n];
          end
        end
        for (int q = 0; q < PORTS; q++) begin
          if (pushed[q] && (push_slot[q] == 4'(j))) begin
            order_by_snoop[s][j] = 3'(q);
          end
        end
      end
    end
  end

  assign order_next = order_by_snoop[push[0]];
  assign order_count_next = count_by_snoop[push[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
    end else begin
      order_count <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  // BANK REQUESTS
  logic [BANKS-1:0][PORTS-1:0] route;
  logic [BANKS-1:0] route_any;
  bank_req_t [BANKS-1:0] request_next;
  logic [BANKS-1:0] request_gclk;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_next[b] = '0;
      for (int q = 0; q < PORTS; q++) begin
        route[b][q] = pop[q] & (head_bank[q] == 3'(b));
      end
      route_any[b] = |route[b];
      request_next[b].valid = route_any[b];
      request_next[b].snoop_op = route[b][0] & head[0][ADDR_W];
      for (int q = 0; q < PORTS; q++) begin
        request_next[b].src = request_next[b].src | ({3{route[b][q]}} & 3'(q));
        request_next[b].set = request_next[b].set | ({SET_W{route[b][q]}} & head[q][10:3]);
        request_next[b].tag = request_next[b].tag | ({TAG_W{route[b][q]}} & head[q][ADDR_W-1:11]);
      end
      for (int q = 1; q < PORTS; q++) begin
        request_next[b].upd_op = request_next[b].upd_op | ({3{route[b][q]}} & head[q][ADDR_W+3:ADDR_W+1]);
        request_next[b].thread = request_next[b].thread | ({3{route[b][q]}} & {2'(q - 1), head[q][ADDR_W]});
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    sf_clock_gate u_gate_request (
      .clk     (clk),
      .enable  (route_any[b]),
      .test_en (test_en),
      .gclk    (request_gclk[b])
    );

    logic valid;
    logic [$bits(bank_req_t)-2:0] request;     // every field below valid

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= route_any[b];
      end
    end

    always_ff @(posedge request_gclk[b]) begin
      request <= request_next[b][$bits(bank_req_t)-2:0];
    end

    assign bank_req[b] = {valid, request};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_count <= '0;
    end else begin
      reserve_count <= taken_reserved;
    end
  end

  // SNOOP ISSUE
  logic snoop_gclk;
  logic [3:0][7:0] snoop_sig_index;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      snoop_sig_index[p] = sig_index(head[0][ADDR_W-1:0], p, SIG_BITS / 4);
    end
  end

  sf_clock_gate u_gate_snoop (
    .clk     (clk),
    .enable  (pop[0]),
    .test_en (test_en),
    .gclk    (snoop_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_issue_valid <= 1'b0;
    end else begin
      snp_issue_valid <= pop[0];
    end
  end

  always_ff @(posedge snoop_gclk) begin
    snp_issue_id <= head[0][ENTRY_W-1:ADDR_W+1];
    snp_issue_sig_index <= snoop_sig_index;
  end

  // ACCEPTED UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_accepted <= '0;
      upd_accepted_thread <= '0;
    end else begin
      upd_accepted <= push[PORTS-1:1];
      upd_accepted_thread <= upd_thread;
    end
  end

endmodule
