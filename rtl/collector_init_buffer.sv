// Initial mask word buffer
module collector_init_buffer (
  input  logic        clk,
  input  logic        rst,

  // New tag from the scoreboard
  input  logic        init_valid,
  input  logic [7:0]  init_tag,
  input  logic [53:0] init_word,
  output logic        init_ready,

  // Lookups beside the mask reads of both lanes
  input  logic [1:0][7:0] lookup_tag,
  output logic [1:0] lookup_hit,
  output logic [1:0][53:0] lookup_word,
  output logic [1:0] lookup_retry,

  // Merge results for tags still held here
  input  logic [1:0] update_valid,
  input  logic [1:0][7:0] update_tag,
  input  logic [1:0][4:0] update_port,
  input  logic [1:0] update_clear,
  input  logic [1:0] update_timed_out,
  input  logic [1:0] update_retry,

  // Two drains a cycle, into different banks that the merge does not write
  input  logic [3:0]  bank_busy,
  output logic [1:0]  drain_valid,
  output logic [1:0][7:0] drain_tag,
  output logic [1:0][53:0] drain_word,
  output logic [1:0]  drain_retry
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][7:0] entry_tag;
  logic [DEPTH-1:0][53:0] entry_word;
  logic [DEPTH-1:0] entry_retry;

  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] insert_slot;
  logic [DEPTH-1:0] drained;
  logic [DEPTH-1:0] candidate;
  logic [2:0]       count_next;

  // Lookups, at most one entry per tag
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lookup_hit[l]   = 1'b0;
      lookup_word[l]  = entry_word[0];
      lookup_retry[l] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[e] && (entry_tag[e] == lookup_tag[l])) begin
          lookup_hit[l]   = 1'b1;
          lookup_word[l]  = entry_word[e];
          lookup_retry[l] = entry_retry[e];
        end
      end
    end
  end

  // Insert into the lowest free slot
  always_comb begin
    insert_slot = '0;
    for (int e = 0; e < DEPTH; e++)
      free_slot[e] = !entry_valid[e];
    if (init_valid) begin
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (free_slot[e])
          insert_slot = DEPTH'(1) << e;
      end
    end
  end

  // Drain the lowest entry whose bank is free, then the lowest in another bank;
  // one drain a cycle would only just keep up with one allocation a cycle
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] other;
  logic [DEPTH-1:0] second;

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      candidate[e] = entry_valid[e] && !bank_busy[entry_tag[e][1:0]];
    first = candidate & ~(candidate - DEPTH'(1));
    drain_tag[0]   = entry_tag[0];
    drain_word[0]  = entry_word[0];
    drain_retry[0] = !entry_retry[0];
    for (int e = 0; e < DEPTH; e++) begin
      if (first[e]) begin
        drain_tag[0]   = entry_tag[e];
        drain_word[0]  = entry_word[e];
        drain_retry[0] = !entry_retry[e];
      end
    end
    for (int e = 0; e < DEPTH; e++)
      other[e] = candidate[e] && (entry_tag[e][1:0] != drain_tag[0][1:0]);
    second = other & ~(other - DEPTH'(1));
    drain_tag[1]   = entry_tag[0];
    drain_word[1]  = entry_word[0];
    drain_retry[1] = !entry_retry[0];
    for (int e = 0; e < DEPTH; e++) begin
      if (second[e]) begin
        drain_tag[1]   = entry_tag[e];
        drain_word[1]  = entry_word[e];
        drain_retry[1] = !entry_retry[e];
      end
    end
    drain_valid = {second != '0, first != '0};
    drained     = first | second;
  end

  always_comb begin
    count_next = 3'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if ((entry_valid[e] && !drained[e] && !(init_valid && (entry_tag[e] == init_tag))) || insert_slot[e])
        count_next = count_next + 3'd1;
    end
  end

  // A reallocated tag makes an older entry stale, so it is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < DEPTH; e++)
        entry_valid[e] <= 1'b0;
      init_ready <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (insert_slot[e])
          entry_valid[e] <= 1'b1;
        else if (drained[e] || (init_valid && (entry_tag[e] == init_tag)))
          entry_valid[e] <= 1'b0;
      end
      init_ready <= (count_next < 3'(DEPTH));
    end
  end

  // Apply merge results to held words
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert_slot[e]) begin
        entry_tag[e]   <= init_tag;
        entry_word[e]  <= init_word;
        entry_retry[e] <= 1'b0;
      end else begin
        for (int l = 0; l < 2; l++) begin
          if (update_valid[l] && entry_valid[e] && (entry_tag[e] == update_tag[l])) begin
            if (update_clear[l])
              entry_word[e][{1'b0, update_port[l]}] <= 1'b0;
            if (update_timed_out[l])
              entry_word[e][53] <= 1'b1;
            if (update_retry[l])
              entry_retry[e] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
