// Control, status and abort counter registers of the slice.
module sf_csr
  import sf_pkg::*;
#(
  parameter int SIG_BITS = 320
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               init_active,
  input  logic               csr_req,
  input  logic               csr_write,
  input  logic [7:0]         csr_addr,
  input  logic [15:0]        csr_wdata,
  output logic               csr_ack,
  output logic [15:0]        csr_rdata,
  input  logic [THREADS-1:0] tx_abort,
  input  logic [THREADS-1:0] thread_active,
  input  logic [THREADS-1:0] thread_busy
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CONFIG = 8'h03;
  localparam logic [4:0] ADDR_ABORTS = 5'b00010;    // 0x10 to 0x17

  localparam logic [15:0] ID_VALUE = 16'h5F01;
  localparam logic [15:0] CONFIG_VALUE = 16'(SIG_BITS / 64);
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // HANDSHAKE
  logic request;
  logic armed;
  logic access;

  sf_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (csr_req),
    .q   (request)
  );

  assign access = request & armed & ~csr_ack;

  // A request that was open across rst or the init walk is never done,
  // because arming waits until the request has been seen low.
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      armed <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end

      if (access) begin
        csr_ack <= 1'b1;
      end else if (!request) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // CONTROL
  logic count_enable;
  logic control_write;
  logic clear;

  assign control_write = access & csr_write & (csr_addr == ADDR_CONTROL);
  assign clear = control_write & csr_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
    end else if (control_write) begin
      count_enable <= csr_wdata[0];
    end
  end

  // ABORT COUNTERS
  logic [THREADS-1:0][15:0] abort_count;

  for (genvar t = 0; t < THREADS; t++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        abort_count[t] <= '0;
      end else if (count_enable && tx_abort[t] && abort_count[t] != COUNT_MAX) begin
        abort_count[t] <= abort_count[t] + 16'd1;
      end
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (csr_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {15'b0, count_enable};
      ADDR_STATUS: read_value = {thread_busy, thread_active};
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      default: read_value = '0;
    endcase
    if (csr_addr[7:3] == ADDR_ABORTS) begin
      read_value = abort_count[csr_addr[2:0]];
    end
  end

  // A write returns its own data. Read data has no reset, so a read
  // acknowledged just before rst still hands its value to the ring station.
  always_ff @(posedge clk) begin
    if (access) begin
      csr_rdata <= csr_write ? csr_wdata : read_value;
    end
  end

endmodule
