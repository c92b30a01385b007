// SIG_OFF register and update-abort merge of the metal steppings, built alone for the spare count.
module sig_off_cone
  import sf_pkg::*;
#(
  parameter bit METAL = 1                           // 0 builds the base's merge alone
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    control_write,
  input  logic                    write_data,       // csr_wdata[2]
  input  logic [7:0]              csr_addr,
  input  logic                    read_other,       // read data bit 2 of the other registers
  output logic                    read_data,
  input  logic [3:0][THREADS-1:0] update_abort,
  input  logic [3:0][2:0]         update_cause,
  input  logic [3:0][THREADS-1:0] update_sig_mask,
  output logic [THREADS-1:0]      update_abort_any,
  output logic [THREADS-1:0][2:0] update_cause_first
);

  // SIG_OFF
  // The address is decoded here, although the base decodes CONTROL for bit 0 already, so the
  // count does not rest on how the base's read multiplexer was built.
  logic sig_off;

  if (METAL) begin : g_sig_off
    always_ff @(posedge clk) begin
      if (rst) begin
        sig_off <= 1'b0;
      end else if (control_write) begin
        sig_off <= write_data;
      end
    end

    assign read_data = read_other | ((csr_addr == 8'h01) & sig_off);
  end else begin : g_base
    assign sig_off = 1'b0;
    assign read_data = read_other;
  end

  // UPDATE-ABORT MERGE
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      update_abort_any[t] = 1'b0;
      update_cause_first[t] = CAUSE_NONE;
      for (int c = 3; c >= 0; c--) begin
        if (update_abort[c][t]) begin
          update_abort_any[t] = 1'b1;
          update_cause_first[t] = update_cause[c];
        end else if (sig_off & update_sig_mask[c][t]) begin
          update_abort_any[t] = 1'b1;
          update_cause_first[t] = CAUSE_CAPACITY;
        end
      end
    end
  end

endmodule
