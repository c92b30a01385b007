// Read signature of one thread, four hashed partitions in flops.
module sf_signature #(
  parameter int SIG_BITS = 320,
  localparam int N = SIG_BITS / 4,
  localparam int IW = $clog2(N),
  localparam int GROUPS = (IW + 1) / 2
) (
  input  logic                clk,
  input  logic                test_en,
  input  logic                clear,                // reset or end of transaction
  input  logic [3:0]          insert,               // per update source
  input  logic [3:0][3:0][N-1:0] insert_bits,       // source, partition: one-hot index
  input  logic [3:0][GROUPS-1:0][3:0] lookup_select,   // partition, index bit pair: one-hot
  output logic                hit
);

  // CLOCK GATES
  logic enable;
  logic [3:0] gclk;

  assign enable = clear | (|insert);

  for (genvar p = 0; p < 4; p++) begin : g_gate
    sf_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gclk[p])
    );
  end

  // PARTITIONS
  logic [3:0] found;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [N-1:0] bits;
    logic [N-1:0] set_bits;

    always_comb begin
      set_bits = '0;
      for (int s = 0; s < 4; s++) begin
        set_bits = set_bits | ({N{insert[s]}} & insert_bits[s][p]);
      end
    end

    always_ff @(posedge gclk[p]) begin
      if (clear) begin
        bits <= '0;
      end else begin
        bits <= bits | set_bits;
      end
    end

    // Lookup as a tree of one-hot 4:1 selects, one level per index bit pair
    logic [GROUPS:0][(4**GROUPS)-1:0] level;

    always_comb begin
      level = '0;
      level[0][N-1:0] = bits;
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 4 ** (GROUPS - 1 - g); k++) begin
          for (int m = 0; m < 4; m++) begin
            level[g+1][k] = level[g+1][k] | (level[g][4*k+m] & lookup_select[p][g][m]);
          end
        end
      end
    end

    assign found[p] = level[GROUPS][0];
  end

  // LOOKUP
  assign hit = &found;

endmodule
