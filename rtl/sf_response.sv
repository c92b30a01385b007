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

  localparam int DEPTH = 20;
  localparam int REACH = DEPTH + 3;            // entries plus the most that one beat can take
  localparam int PAYLOAD_W = 46;               // recall address and presence, or the snoop fields
  localparam int SNOOP_W = 21;
  localparam int SOURCES = 5;                  // snoop, then the recalls of upd0 to upd3
  localparam int HOLD = 0;                     // the offered beat waits
  localparam int TAKE = 1;                     // the offered beat leaves

  // ENTRIES
  logic [DEPTH-1:0] kind;                      // snoop response, else recall
  logic [DEPTH-1:0][PAYLOAD_W-1:0] payload;
  logic [4:0] count;

  // BEAT
  // Lane payloads come straight from entries 0 and 1; the snoop fields and every valid are
  // registered from the next state to keep the mesh stop outputs at one flop.
  logic [SNOOP_W-1:0] snoop_fields;
  logic offered;
  logic [1:0] beat_size;

  assign snp_rsp_recall_addr = {payload[1][45:4], payload[0][45:4]};
  assign snp_rsp_recall_presence = {payload[1][3:0], payload[0][3:0]};
  assign {snp_rsp_id, snp_rsp_hit, snp_rsp_presence, snp_rsp_aborted} = snoop_fields;

  assign offered = snp_rsp_valid | snp_rsp_recall_valid[0];
  assign beat_size = {2{offered}} & (2'(snp_rsp_valid) + 2'(snp_rsp_recall_valid[0]) + 2'(snp_rsp_recall_valid[1]));

  // WRITES
  logic [SOURCES-1:0] write;
  logic [SOURCES-1:0] write_kind;
  logic [SOURCES-1:0][PAYLOAD_W-1:0] write_payload;
  logic [SOURCES-1:0][4:0] write_slot;
  logic [4:0] slot;
  logic [2:0] written;

  assign write = {queue_recall_valid, queue_snoop_valid};
  assign write_kind = 5'b00001;
  assign write_payload[0] = PAYLOAD_W'({queue_snoop_id, queue_snoop_hit, queue_snoop_presence, queue_snoop_aborted});
  for (genvar c = 0; c < 4; c++) begin : g_write
    assign write_payload[c+1] = {queue_recall_addr[c], queue_recall_presence[c]};
  end

  always_comb begin
    slot = count;
    for (int s = 0; s < SOURCES; s++) begin
      write_slot[s] = slot;
      slot = slot + 5'(write[s]);
    end
    written = 3'(slot - count);
  end

  // QUEUE AFTER THE WRITES
  // The queue as it stands if no beat leaves, reaching three places past the last entry.
  logic [REACH-1:0] line_kind;
  logic [REACH-1:0][PAYLOAD_W-1:0] line_payload;
  logic [REACH-1:0] line_write;

  always_comb begin
    line_kind = '0;
    line_payload = '0;
    line_write = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (5'(k) < count) begin
        line_kind[k] = kind[k];
        line_payload[k] = payload[k];
      end
    end
    for (int k = 0; k < REACH; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (write[s] && (write_slot[s] == 5'(k))) begin
          line_kind[k] = write_kind[s];
          line_payload[k] = write_payload[s];
          line_write[k] = 1'b1;
        end
      end
    end
  end

  // BOTH NEXT STATES
  // Each register gets a next value for a waiting beat and one for a leaving beat, and
  // snp_rsp_ready only picks between them, because it arrives too late for the sums.
  logic [1:0][4:0] option_count;
  logic [1:0][DEPTH-1:0] option_kind;
  logic [1:0][DEPTH-1:0][PAYLOAD_W-1:0] option_payload;
  logic [1:0][DEPTH-1:0] option_load;

  always_comb begin
    option_count[HOLD] = count + 5'(written);
    option_count[TAKE] = count - 5'(beat_size) + 5'(written);
    for (int j = 0; j < DEPTH; j++) begin
      option_kind[HOLD][j] = line_kind[j];
      option_payload[HOLD][j] = line_payload[j];
      option_load[HOLD][j] = line_write[j];
      option_kind[TAKE][j] = 1'b0;
      option_payload[TAKE][j] = '0;
      option_load[TAKE][j] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (beat_size == 2'(n)) begin
          option_kind[TAKE][j] = line_kind[j+n];
          option_payload[TAKE][j] = line_payload[j+n];
          option_load[TAKE][j] = ((n != 0) && (5'(j) < count)) || line_write[j+n];
        end
      end
    end
  end

  // NEXT BEAT
  logic [1:0] option_lane0;
  logic [1:0] option_lane1;
  logic [1:0][2:0] option_snoop_at;
  logic [1:0] option_snoop;
  logic [1:0][SNOOP_W-1:0] option_fields;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      option_lane0[o] = (option_count[o] != 5'd0) & ~option_kind[o][0];
      option_lane1[o] = option_lane0[o] & (option_count[o] > 5'd1) & ~option_kind[o][1];
      option_snoop_at[o][0] = (option_count[o] != 5'd0) & option_kind[o][0];
      option_snoop_at[o][1] = option_lane0[o] & (option_count[o] > 5'd1) & option_kind[o][1];
      option_snoop_at[o][2] = option_lane1[o] & (option_count[o] > 5'd2) & option_kind[o][2];
      option_snoop[o] = |option_snoop_at[o];
      option_fields[o] = '0;
      for (int k = 0; k < 3; k++) begin
        option_fields[o] = option_fields[o] | ({SNOOP_W{option_snoop_at[o][k]}} & option_payload[o][k][SNOOP_W-1:0]);
      end
    end
  end

  // PLACES
  // Every snoop and FILL holds a place from issue until it writes an entry or releases it.
  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic [1:0][4:0] option_free;

  assign reserved_next = reserved + 5'(reserve_count) - 5'(release_count) - 5'(written);

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      option_free[o] = 5'(DEPTH) - option_count[o] - reserved_next;
    end
  end

  // LATE SELECT
  logic [4:0] count_next;
  logic [DEPTH-1:0] kind_next;
  logic [DEPTH-1:0][PAYLOAD_W-1:0] payload_next;
  logic [DEPTH-1:0] load;
  logic lane0_next;
  logic lane1_next;
  logic snoop_next;
  logic [SNOOP_W-1:0] snoop_fields_next;
  logic [4:0] free_next;

  always_comb begin
    if (snp_rsp_ready) begin
      count_next = option_count[TAKE];
      kind_next = option_kind[TAKE];
      payload_next = option_payload[TAKE];
      lane0_next = option_lane0[TAKE];
      lane1_next = option_lane1[TAKE];
      snoop_next = option_snoop[TAKE];
      snoop_fields_next = option_fields[TAKE];
      free_next = option_free[TAKE];
    end else begin
      count_next = option_count[HOLD];
      kind_next = option_kind[HOLD];
      payload_next = option_payload[HOLD];
      lane0_next = option_lane0[HOLD];
      lane1_next = option_lane1[HOLD];
      snoop_next = option_snoop[HOLD];
      snoop_fields_next = option_fields[HOLD];
      free_next = option_free[HOLD];
    end
  end

  // An entry's clock runs when either option loads it, so that its gate does not wait for
  // snp_rsp_ready. An entry that the chosen option does not load then lies past the new count,
  // where nothing reads it, except entries 0 and 1, which drive the recall lanes in every cycle
  // and so keep their value.
  assign load = option_load[TAKE] | option_load[HOLD];

  // REGISTERS
  logic [DEPTH-1:0] entry_gclk;
  logic snoop_gclk;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    sf_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (load[j]),
      .test_en (test_en),
      .gclk    (entry_gclk[j])
    );

    logic snoop;
    logic [PAYLOAD_W-1:0] bits;
    logic keep;

    assign keep = (j < 2) && !(snp_rsp_ready ? option_load[TAKE][j] : option_load[HOLD][j]);

    always_ff @(posedge entry_gclk[j]) begin
      snoop <= keep ? snoop : kind_next[j];
      bits <= keep ? bits : payload_next[j];
    end

    assign kind[j] = snoop;
    assign payload[j] = bits;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      snp_rsp_valid <= 1'b0;
      snp_rsp_recall_valid <= '0;
      reserved <= '0;
      free_places <= 5'(DEPTH);
    end else begin
      count <= count_next;
      snp_rsp_valid <= snoop_next;
      snp_rsp_recall_valid <= {lane1_next, lane0_next};
      reserved <= reserved_next;
      free_places <= free_next;
    end
  end

endmodule
