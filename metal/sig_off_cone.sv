// SIG_OFF register, its read-back and the signature-off abort term, built alone for the spare count.
module sig_off_cone
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    control_write,
  input  logic                    write_data_n,     // csr_wdata[2], as its register's QN
  input  logic [7:0]              csr_addr_n,       // csr_addr, as its registers' QN
  input  logic [2:0]              read_value_base,
  output logic [2:0]              read_value,
  input  logic [3:0][THREADS-1:0] update_abort,
  input  logic [3:0][THREADS-1:0] update_sig_mask,
  input  logic [THREADS-1:0]      update_abort_any_base,
  input  logic [THREADS-1:0][2:0] update_cause_first_base,
  output logic [THREADS-1:0]      update_abort_any,
  output logic [THREADS-1:0][2:0] update_cause_first
);

  // SIG_OFF
  // The register inputs arrive as their flops' QN, as the layout holds them.
  logic sig_off;
  logic [7:0] csr_addr;

  assign csr_addr = ~csr_addr_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      sig_off <= 1'b0;
    end else if (control_write) begin
      sig_off <= ~write_data_n;
    end
  end

  // READ DATA
  // The stepping's ID (0x5F02 for 0x5F01) and CONTROL bit 2 over the revision's multiplexer
  always_comb begin
    read_value = read_value_base;
    if (csr_addr == 8'h00) begin
      read_value[1:0] = 2'b10;
    end
    if (csr_addr == 8'h01) begin
      read_value[2] = sig_off;
    end
  end

  // SIGNATURE OFF
  logic [THREADS-1:0] sig_off_abort;
  logic [THREADS-1:0] sig_off_first;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      sig_off_abort[t] = 1'b0;
      sig_off_first[t] = 1'b0;
      for (int c = 3; c >= 0; c--) begin
        if (update_abort[c][t]) begin
          sig_off_first[t] = 1'b0;
        end else if (sig_off & update_sig_mask[c][t]) begin
          sig_off_abort[t] = 1'b1;
          sig_off_first[t] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      update_abort_any[t] = update_abort_any_base[t] | sig_off_abort[t];
      update_cause_first[t] = sig_off_first[t] ? CAUSE_CAPACITY : update_cause_first_base[t];
    end
  end

endmodule
