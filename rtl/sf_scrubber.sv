// Init walk after reset and scrub passes after epoch flips.
module sf_scrubber
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [THREADS-1:0] thread_flip,
  input  logic [BANKS-1:0]   walk_done,
  output logic               init_start,
  output logic               init_active,
  output logic               pass_start,
  output logic [THREADS-1:0] thread_busy
);

  // WALK CONTROL
  // The walkers lower walk_done one cycle after a start pulse, so it is not read in the pulse
  // cycle or the one after.
  logic started;
  logic running;
  logic [1:0] guard;
  logic launch_init;
  logic launch_pass;
  logic finished;
  logic [THREADS-1:0] dirty;
  logic [THREADS-1:0] scrubbing;

  assign launch_init = ~started;
  assign launch_pass = started & ~running & (|dirty);
  assign finished = running & ~(|guard) & (&walk_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      running <= 1'b0;
      guard <= '0;
      init_start <= 1'b0;
      pass_start <= 1'b0;
      init_active <= 1'b1;
    end else begin
      started <= 1'b1;
      running <= launch_init | launch_pass | (running & ~finished);
      guard <= {guard[0], launch_init | launch_pass};
      init_start <= launch_init;
      pass_start <= launch_pass;
      init_active <= init_active & ~finished;
    end
  end

  // THREADS
  always_ff @(posedge clk) begin
    if (rst) begin
      dirty <= '0;
      scrubbing <= '0;
    end else begin
      dirty <= (dirty & {THREADS{~launch_pass}}) | thread_flip;
      if (launch_pass) begin
        scrubbing <= dirty;
      end else if (finished) begin
        scrubbing <= '0;
      end
    end
  end

  // A flip reaches dirty one cycle later, so the flip itself counts as busy in between.
  assign thread_busy = thread_flip | dirty | scrubbing | {THREADS{init_active}};

endmodule
