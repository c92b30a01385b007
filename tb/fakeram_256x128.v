// Overwriting behavioural model of the fakeram_256x128 macro, used in place of the kit's own.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // The kit's model ORs write data into the word, which cannot clear a bit.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
