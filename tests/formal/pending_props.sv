// Held-write buffer of the collector: slot 6 is never written
module pending_room_assumptions (
  input logic clk,
  input logic rst,
  input logic init_valid,
  input logic init_ready,
  input logic timeout_op_valid,
  input logic timeout_op_accept
);

  logic       started;
  logic [2:0] accepted_recent;

  initial begin
    started = 1'b0;
    accepted_recent = 3'd0;
  end

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    accepted_recent <= {accepted_recent[1:0], timeout_op_accept && !rst};
  end

  // Start from reset
  always_comb
    if (!started)
      assume (rst);

  // The scoreboard allocates only when init_ready is high, as init_ready.sby proves
  always_comb
    assume (!init_valid || init_ready);

  // The timeout unit offers no operation in the three cycles after an accepted one
`ifdef NEXT_CYCLE_ONLY
  // Looser, the next cycle only: slot 6 then fills
  always_comb
    if (started && accepted_recent[0])
      assume (!timeout_op_valid);
`else
  always_comb
    if (started && (accepted_recent != 3'd0))
      assume (!timeout_op_valid);
`endif

endmodule

module pending_slot_check (
  input logic       clk,
  input logic       rst,
  input logic [6:0] held,
  input logic [6:0] insert0,
  input logic [6:0] insert1
);

  // Slot 6 is never written, so it never holds an entry
  always_comb
    if (!rst) begin
      assert (!insert0[6] && !insert1[6]);
      assert (!held[6]);
    end

  // Six entries at once are reachable
  always_comb
    if (!rst)
      cover (held == 7'b0111111);

endmodule

bind collector pending_room_assumptions u_room_assumptions (
  .clk               (clk),
  .rst               (rst),
  .init_valid        (init_valid),
  .init_ready        (init_ready),
  .timeout_op_valid  (timeout_op_valid),
  .timeout_op_accept (timeout_op_accept)
);

bind collector_pending pending_slot_check u_slot_check (
  .clk     (clk),
  .rst     (rst),
  .held    (held),
  .insert0 (insert0),
  .insert1 (insert1)
);
