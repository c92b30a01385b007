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

  // WRITE-BACK CHECK
  // A bank writes a word only in the write-back slot of an access that read it three cycles
  // earlier. The check starts once the pins have shown a walk over all 256 words at one word a
  // slot, which only the walk after a reset gives, so that the state before the first reset is
  // never judged.
  reg       recent_read [0:2];
  reg [7:0] recent_addr [0:2];
  reg [7:0] walk_next;
  reg [8:0] walk_count;
  reg [1:0] walk_gap;
  reg       armed;
  integer   misses;

  // SHIFT MODE
  // A scan shift is known by its tester clock, whose cycles are at least three times the
  // shortest seen. The bank writes nothing in a shift, which is judged for an edge with a tester
  // cycle on both sides. The write-back check stops at the first tester cycle until the next walk,
  // because after a shift the flops hold shifted state until the resets that follow take hold.
  real      last_edge;
  real      shortest;
  real      gap;
  reg       slow_before;
  reg       wrote;
  reg [7:0] wrote_addr;

  initial begin
    recent_read[0] = 1'b0;
    recent_read[1] = 1'b0;
    recent_read[2] = 1'b0;
    recent_addr[0] = 8'd0;
    recent_addr[1] = 8'd0;
    recent_addr[2] = 8'd0;
    walk_next = 8'd0;
    walk_count = 9'd0;
    walk_gap = 2'd0;
    armed = 1'b0;
    misses = 0;
    last_edge = -1.0;
    shortest = 0.0;
    slow_before = 1'b0;
    wrote = 1'b0;
    wrote_addr = 8'd0;
  end

  always @(posedge clk) begin
    if (last_edge >= 0.0) begin
      gap = $realtime - last_edge;
      if (shortest == 0.0 || gap < shortest)
        shortest = gap;
      if (gap > 3.0 * shortest) begin
        if (slow_before && wrote) begin
          misses = misses + 1;
          if (misses <= 4)
            $error("fakeram_256x128 %m: write of word %0d in a scan shift", wrote_addr);
        end
        armed = 1'b0;
        walk_count = 9'd0;
      end
      slow_before = gap > 3.0 * shortest;
    end
    last_edge = $realtime;
    wrote = ce_in === 1'b1 && we_in === 1'b1;
    wrote_addr = addr_in;

    if (armed && ce_in === 1'b1 && we_in === 1'b1 && !(recent_read[2] && recent_addr[2] == addr_in)) begin
      misses = misses + 1;
      if (misses <= 4)
        $error("fakeram_256x128 %m: write of word %0d without a read of it three cycles earlier", addr_in);
    end

    // walk over every word
    if (!armed) begin
      if (walk_gap != 2'd3)
        walk_gap = walk_gap + 2'd1;
      if (ce_in === 1'b1 && walk_count != 9'd0 && walk_gap == 2'd2 && addr_in === walk_next) begin
        walk_count = walk_count + 9'd1;
        walk_next = walk_next + 8'd1;
        walk_gap = 2'd0;
      end else if (walk_gap == 2'd3) begin
        walk_count = 9'd0;
      end
      if (ce_in === 1'b1 && walk_count == 9'd0 && addr_in === 8'd0) begin
        walk_count = 9'd1;
        walk_next = 8'd1;
        walk_gap = 2'd0;
      end
      if (walk_count == 9'd256)
        armed = 1'b1;
    end

    recent_read[2] = recent_read[1];
    recent_addr[2] = recent_addr[1];
    recent_read[1] = recent_read[0];
    recent_addr[1] = recent_addr[0];
    recent_read[0] = ce_in === 1'b1 && we_in === 1'b0;
    recent_addr[0] = addr_in;
  end

endmodule
