// Timeout unit: no operation in the three cycles after an accepted one
module op_spacing_check (
  input logic clk,
  input logic rst,
  input logic op_valid,
  input logic op_accept
);

  logic       started;
  logic [2:0] accepted_recent;

  initial begin
    started = 1'b0;
    accepted_recent = 3'd0;
  end

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    accepted_recent <= {accepted_recent[1:0], op_valid && op_accept && !rst};
  end

  // Start from reset
  always_comb
    if (!started)
      assume (rst);

  // The collector accepts only an offered operation
  always_comb
    assume (!op_accept || op_valid);

  always_comb
    if (started && (accepted_recent != 3'd0))
      assert (!op_valid);

endmodule

bind timeout op_spacing_check u_spacing_check (
  .clk       (clk),
  .rst       (rst),
  .op_valid  (op_valid),
  .op_accept (op_accept)
);
