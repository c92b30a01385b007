// Register ring station of the slice, with the handshake to its registers.
module sf_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [15:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [15:0] csr_rdata
);

  localparam int DEPTH = 8;
  localparam int SLOT = DEPTH - 2;                 // stage whose header leaves next

  // DELAY LINE
  logic [DEPTH-1:0] word_valid;
  logic [15:0]      word_data [DEPTH];
  logic [SLOT:1]    header_local;                  // hop 0 request header
  logic [SLOT:1]    header_owner;                  // header that started the access

  // FRAMING
  // The frame position follows the input through ring_rst and has no reset,
  // so a frame cut by the reset is not taken apart as two new frames. It
  // clears itself in the first idle cycle of the ring.
  logic second_word;

  always_ff @(posedge ring_clk) begin
    second_word <= ring_in_valid & ~second_word;
  end

  logic [15:0] header;
  logic [4:0]  hop;
  logic        request;
  logic        local_request;
  logic        forward_request;

  assign header = word_data[0];
  assign hop = header[13:9];
  assign request = word_valid[0] & ring_in_valid & second_word & ~header[15];
  assign local_request = request & (hop == 5'd0);
  assign forward_request = request & (hop != 5'd0);

  // HANDSHAKE
  logic       ack_seen;
  logic       busy;
  logic       done;
  logic       accept;
  logic       slot;
  logic       owner_slot;
  logic       complete;

  sf_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (csr_ack),
    .q   (ack_seen)
  );

  assign accept = local_request & ~busy & ~ack_seen;
  assign slot = header_local[SLOT];
  assign owner_slot = header_owner[SLOT];
  assign complete = owner_slot & (done | (csr_req & ack_seen));

  // A request cut by ring_rst can still be acknowledged for about one
  // ring_clk cycle. That acknowledge has left ack_seen before the first new
  // request, because ring_rst lasts at least two cycles.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      csr_req <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (accept) begin
        csr_req <= 1'b1;
      end else if (ack_seen || owner_slot) begin
        csr_req <= 1'b0;
      end

      if (accept) begin
        busy <= 1'b1;
      end else if (owner_slot) begin
        busy <= 1'b0;
      end

      if (owner_slot) begin
        done <= 1'b0;
      end else if (csr_req && ack_seen) begin
        done <= 1'b1;
      end
    end
  end

  // REQUEST AND RESPONSE DATA
  // No reset here, because a ring reset drops csr_req in the same edge and the
  // CSR side may still sample these for a few clk cycles.
  logic [15:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      csr_write <= header[14];
      csr_addr <= header[7:0];
      csr_wdata <= ring_in_data;
    end

    if (csr_req && ack_seen) begin
      response_data <= csr_rdata;
    end
  end

  // SHIFT AND SUBSTITUTE
  logic reply_pending;
  logic reply_ok;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word_valid <= '0;
      header_local <= '0;
      header_owner <= '0;
      reply_pending <= 1'b0;
      reply_ok <= 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        word_data[k] <= '0;
      end
    end else begin
      word_valid <= {word_valid[DEPTH-2:0], ring_in_valid};
      header_local <= {header_local[SLOT-1:1], local_request};
      header_owner <= {header_owner[SLOT-1:1], accept};
      reply_pending <= slot;
      reply_ok <= complete;

      word_data[0] <= ring_in_data;
      word_data[1] <= forward_request ? {header[15:14], hop - 5'd1, header[8:0]} : header;
      for (int k = 2; k < DEPTH - 1; k++) begin
        word_data[k] <= word_data[k - 1];
      end

      if (slot) begin
        word_data[DEPTH-1] <= {1'b1, word_data[SLOT][14:9], ~complete, word_data[SLOT][7:0]};
      end else if (reply_pending) begin
        word_data[DEPTH-1] <= reply_ok ? response_data : 16'd0;
      end else begin
        word_data[DEPTH-1] <= word_data[SLOT];
      end
    end
  end

  assign ring_out_valid = word_valid[DEPTH-1];
  assign ring_out_data = word_data[DEPTH-1];

endmodule
