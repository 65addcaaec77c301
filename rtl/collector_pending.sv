// Merge writes held back by an initial word write
module collector_pending (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Merge writes that lost their bank to an initial word, at most one a lane
  input  logic [1:0]      hold_valid,
  input  logic [1:0][7:0] hold_tag,
  input  logic [1:0][4:0] hold_port,
  input  logic [1:0]      hold_retry,
  input  logic [1:0]      hold_timed_out,
  input  logic [1:0][1:0] hold_count,
  // Writes that may be held in this cycle, from registered state: the held
  // ones are a subset, known later in the cycle
  input  logic [1:0]      hold_bound,

  // A new tag drops what is still held for its earlier use
  input  logic            init_valid,
  input  logic [7:0]      init_tag,

  // Lookups beside the mask reads of both lanes
  input  logic [1:0][7:0]  lookup_tag,
  input  logic [1:0][4:0]  lookup_port,
  output logic [1:0][31:0] lookup_clear,
  output logic [1:0]       lookup_timed_out,
  output logic [1:0]       lookup_retry,

  // One drain a cycle into a free bank
  input  logic [3:0]      mask_busy,
  input  logic [3:0]      retry_busy,
  output logic            drain_valid,
  output logic [7:0]      drain_tag,
  output logic [4:0]      drain_port,
  output logic            drain_retry,
  output logic            drain_timed_out,
  output logic [1:0]      drain_count,

  output logic            room
);

  localparam int DEPTH = 7;

  logic [DEPTH-1:0]       held;
  logic [DEPTH-1:0][7:0]  held_tag;
  logic [DEPTH-1:0][4:0]  held_port;
  logic [DEPTH-1:0]       held_retry;
  logic [DEPTH-1:0]       held_timed_out;
  logic [DEPTH-1:0][1:0]  held_count;

  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] drained;
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] insert0;
  logic [DEPTH-1:0] insert1;
  logic [3:0]       count_next;

  // Clears, timed-out flags and reissue records held for each lane's tag
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lookup_clear[l]     = 32'd0;
      lookup_timed_out[l] = 1'b0;
      lookup_retry[l]     = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (held[e] && (held_tag[e] == lookup_tag[l])) begin
          if (!held_retry[e])
            lookup_clear[l] = lookup_clear[l] | (32'd1 << held_port[e]);
          if (held_timed_out[e])
            lookup_timed_out[l] = 1'b1;
          if (held_retry[e] && (held_port[e] == lookup_port[l]))
            lookup_retry[l] = 1'b1;
        end
      end
    end
  end

  // Drain the lowest entry whose bank port is free
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      candidate[e] = held[e] && (held_retry[e] ? !retry_busy[held_tag[e][1:0]] : !mask_busy[held_tag[e][1:0]]);
      stale[e]     = init_valid && (held_tag[e] == init_tag);
      free_slot[e] = !held[e];
    end
    drained         = candidate & ~(candidate - DEPTH'(1));
    drain_valid     = (drained != '0);
    drain_tag       = held_tag[0];
    drain_port      = held_port[0];
    drain_retry     = held_retry[0];
    drain_timed_out = held_timed_out[0];
    drain_count     = held_count[0];
    for (int e = 0; e < DEPTH; e++) begin
      if (drained[e]) begin
        drain_tag       = held_tag[e];
        drain_port      = held_port[e];
        drain_retry     = held_retry[e];
        drain_timed_out = held_timed_out[e];
        drain_count     = held_count[e];
      end
    end
  end

  // Insert into the lowest free slots
  always_comb begin
    insert0 = hold_valid[0] ? (free_slot & ~(free_slot - DEPTH'(1))) : '0;
    insert1 = hold_valid[1] ? ((free_slot & ~insert0) & ~((free_slot & ~insert0) - DEPTH'(1))) : '0;
    count_next = 4'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if ((held[e] && !drained[e] && !stale[e]) || insert0[e] || insert1[e])
        count_next = count_next + 4'd1;
    end
  end

  // Room for the merge writes of the cycles in flight, each initial word
  // meeting at most one lane, and for one reissue or drop. Entries that
  // drain or go stale in this cycle are not counted, and the late hold_valid
  // is replaced by hold_bound from registered state.
  // Allow three entries, so that three writes waiting on busy banks do not
  // stop allocation. The seventh entry is margin and is never written.
  logic [3:0] count_bound;

  always_comb begin
    count_bound = 4'(hold_bound[0]) + 4'(hold_bound[1]);
    for (int e = 0; e < DEPTH; e++)
      count_bound = count_bound + 4'(held[e] && !drained[e] && !stale[e]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      room <= 1'b0;
    end else begin
      held <= (held & ~drained & ~stale) | insert0 | insert1;
      room <= (count_bound <= 4'd3);
    end
  end

  // Each entry is clocked only when written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clock;
    logic [7:0] stored_tag;
    logic [4:0] stored_port;
    logic       stored_retry;
    logic       stored_timed_out;
    logic [1:0] stored_count;

    inv_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (insert0[e] || insert1[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tag       <= insert0[e] ? hold_tag[0] : hold_tag[1];
      stored_port      <= insert0[e] ? hold_port[0] : hold_port[1];
      stored_retry     <= insert0[e] ? hold_retry[0] : hold_retry[1];
      stored_timed_out <= insert0[e] ? hold_timed_out[0] : hold_timed_out[1];
      stored_count     <= insert0[e] ? hold_count[0] : hold_count[1];
    end

    assign held_tag[e]       = stored_tag;
    assign held_port[e]      = stored_port;
    assign held_retry[e]     = stored_retry;
    assign held_timed_out[e] = stored_timed_out;
    assign held_count[e]     = stored_count;
  end

`ifndef SYNTHESIS
  // Simulation checks. They start once reset has acted, since the state
  // may start at any value and the reset comes through a synchronizer.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // The buffer never overflows
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (count_next <= 4'(DEPTH)));

  // Every held write finds a free slot
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   ((!hold_valid[0] || (insert0 != '0)) && (!hold_valid[1] || (insert1 != '0))));
`endif

endmodule
