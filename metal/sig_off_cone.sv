// SIG_OFF register, its read-back and the signature-off abort term, built alone for the spare count.
module sig_off_cone
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    control_write,
  input  logic                    write_data,       // csr_wdata[2]
  input  logic [7:0]              csr_addr,
  input  logic                    read_other,       // read data bit 2 of the other registers
  output logic                    read_data,
  input  logic [3:0][THREADS-1:0] update_abort,
  input  logic [3:0][THREADS-1:0] update_sig_mask,
  input  logic [THREADS-1:0]      update_abort_any_base,
  input  logic [THREADS-1:0][2:0] update_cause_first_base,
  output logic [THREADS-1:0]      update_abort_any,
  output logic [THREADS-1:0][2:0] update_cause_first
);

  // SIG_OFF
  // The address is decoded here, although the base decodes CONTROL for bit 0 already, so the
  // count does not rest on how the base's read multiplexer was built.
  logic sig_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      sig_off <= 1'b0;
    end else if (control_write) begin
      sig_off <= write_data;
    end
  end

  assign read_data = read_other | ((csr_addr == 8'h01) & sig_off);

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
