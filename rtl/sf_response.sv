// Response queue of snoop responses and recalls in request order, with its places.
module sf_response (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic [2:0]       reserve_count,
  input  logic [2:0]       release_count,
  input  logic             queue_snoop_valid,
  input  logic [7:0]       queue_snoop_id,
  input  logic             queue_snoop_hit,
  input  logic [3:0]       queue_snoop_presence,
  input  logic [7:0]       queue_snoop_aborted,
  input  logic [3:0]       queue_recall_valid,
  input  logic [3:0][41:0] queue_recall_addr,
  input  logic [3:0][3:0]  queue_recall_presence,
  output logic [4:0]       free_places,
  output logic             snp_rsp_valid,
  output logic [7:0]       snp_rsp_id,
  output logic             snp_rsp_hit,
  output logic [3:0]       snp_rsp_presence,
  output logic [7:0]       snp_rsp_aborted,
  output logic [1:0]       snp_rsp_recall_valid,
  output logic [83:0]      snp_rsp_recall_addr,
  output logic [7:0]       snp_rsp_recall_presence,
  input  logic             snp_rsp_ready
);

  localparam int DEPTH = 16;
  localparam int PAYLOAD_W = 46;               // recall address and presence, or the snoop fields
  localparam int SNOOP_W = 21;
  localparam int SOURCES = 5;                  // snoop, then the recalls of upd0 to upd3

  // ENTRIES
  logic [DEPTH-1:0] kind;                      // snoop response, else recall
  logic [DEPTH-1:0][PAYLOAD_W-1:0] payload;
  logic [4:0] count;

  // BEAT
  // Lane payloads come straight from entries 0 and 1; the snoop fields and every valid are
  // registered from the next state to keep the mesh stop outputs at one flop.
  logic [SNOOP_W-1:0] snoop_fields;
  logic transfer;
  logic [1:0] sent;

  assign snp_rsp_recall_addr = {payload[1][45:4], payload[0][45:4]};
  assign snp_rsp_recall_presence = {payload[1][3:0], payload[0][3:0]};
  assign {snp_rsp_id, snp_rsp_hit, snp_rsp_presence, snp_rsp_aborted} = snoop_fields;

  assign transfer = snp_rsp_ready & (snp_rsp_valid | snp_rsp_recall_valid[0]);
  assign sent = {2{transfer}} & (2'(snp_rsp_valid) + 2'(snp_rsp_recall_valid[0]) + 2'(snp_rsp_recall_valid[1]));

  // WRITES
  logic [SOURCES-1:0] write;
  logic [SOURCES-1:0] write_kind;
  logic [SOURCES-1:0][PAYLOAD_W-1:0] write_payload;
  logic [SOURCES-1:0][4:0] write_slot;
  logic [4:0] left;
  logic [4:0] slot;
  logic [4:0] count_next;
  logic [2:0] written;

  assign write = {queue_recall_valid, queue_snoop_valid};
  assign write_kind = 5'b00001;
  assign write_payload[0] = PAYLOAD_W'({queue_snoop_id, queue_snoop_hit, queue_snoop_presence, queue_snoop_aborted});
  for (genvar c = 0; c < 4; c++) begin : g_write
    assign write_payload[c+1] = {queue_recall_addr[c], queue_recall_presence[c]};
  end

  always_comb begin
    left = count - 5'(sent);
    slot = left;
    for (int s = 0; s < SOURCES; s++) begin
      write_slot[s] = slot;
      slot = slot + 5'(write[s]);
    end
    count_next = slot;
    written = 3'(count_next - left);
  end

  // SHIFT AND APPEND
  logic [DEPTH-1:0] kind_next;
  logic [DEPTH-1:0][PAYLOAD_W-1:0] payload_next;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_gclk;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      kind_next[j] = 1'b0;
      payload_next[j] = '0;
      load[j] = (sent != 2'd0) & (5'(j) < count);
      for (int n = 0; n < 4; n++) begin
        if ((j + n < DEPTH) && (sent == 2'(n)) && (5'(j) < left)) begin
          kind_next[j] = kind[j+n];
          payload_next[j] = payload[j+n];
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (write[s] && (write_slot[s] == 5'(j))) begin
          kind_next[j] = write_kind[s];
          payload_next[j] = write_payload[s];
          load[j] = 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    sf_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (load[j]),
      .test_en (test_en),
      .gclk    (entry_gclk[j])
    );

    logic snoop;
    logic [PAYLOAD_W-1:0] bits;

    always_ff @(posedge entry_gclk[j]) begin
      snoop <= kind_next[j];
      bits <= payload_next[j];
    end

    assign kind[j] = snoop;
    assign payload[j] = bits;
  end

  // NEXT BEAT
  logic lane0_next;
  logic lane1_next;
  logic [2:0] snoop_at;
  logic snoop_next;
  logic [SNOOP_W-1:0] snoop_fields_next;
  logic snoop_gclk;

  always_comb begin
    lane0_next = (count_next != 5'd0) & ~kind_next[0];
    lane1_next = lane0_next & (count_next > 5'd1) & ~kind_next[1];
    snoop_at[0] = (count_next != 5'd0) & kind_next[0];
    snoop_at[1] = lane0_next & (count_next > 5'd1) & kind_next[1];
    snoop_at[2] = lane1_next & (count_next > 5'd2) & kind_next[2];
    snoop_next = |snoop_at;
    snoop_fields_next = '0;
    for (int k = 0; k < 3; k++) begin
      snoop_fields_next = snoop_fields_next | ({SNOOP_W{snoop_at[k]}} & payload_next[k][SNOOP_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      snp_rsp_valid <= 1'b0;
      snp_rsp_recall_valid <= '0;
    end else begin
      count <= count_next;
      snp_rsp_valid <= snoop_next;
      snp_rsp_recall_valid <= {lane1_next, lane0_next};
    end
  end

  sf_clock_gate u_gate_snoop (
    .clk     (clk),
    .enable  (snoop_next),
    .test_en (test_en),
    .gclk    (snoop_gclk)
  );

  always_ff @(posedge snoop_gclk) begin
    snoop_fields <= snoop_fields_next;
  end

  // PLACES
  // Every snoop and FILL holds a place from issue until it writes an entry or releases it.
  logic [4:0] reserved;
  logic [4:0] reserved_next;

  assign reserved_next = reserved + 5'(reserve_count) - 5'(release_count) - 5'(written);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      free_places <= 5'(DEPTH);
    end else begin
      reserved <= reserved_next;
      free_places <= 5'(DEPTH) - count_next - reserved_next;
    end
  end

endmodule
