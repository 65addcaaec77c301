// Allocation into the collector only while it is ready
module init_ready_check (
  input logic clk,
  input logic rst,
  input logic init_valid,
  input logic init_ready
);

  logic started;

  initial
    started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Start from reset
  always_comb
    if (!started)
      assume (rst);

  // Take no initial word while init_ready is low, in reset or not
  always_comb
    assert (!init_valid || init_ready);

endmodule

bind collector init_ready_check u_init_ready_check (
  .clk        (clk),
  .rst        (rst),
  .init_valid (init_valid),
  .init_ready (init_ready)
);
