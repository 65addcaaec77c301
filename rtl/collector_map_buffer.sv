// ITAG map write buffer for entry and park slot updates
module collector_map_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Entry update (counts, parked flag) and park slot record from the merge
  input  logic        entry_valid,
  input  logic [4:0]  entry_port,
  input  logic [4:0]  entry_itag,
  input  logic [14:0] entry_data,
  input  logic        slot_valid,
  input  logic [4:0]  slot_port,
  input  logic [4:0]  slot_index,
  input  logic [12:0] slot_data,

  // Lookups for an entry read and a slot read
  input  logic [4:0]  entry_lookup_port,
  input  logic [4:0]  entry_lookup_itag,
  output logic        entry_lookup_hit,
  output logic [14:0] entry_lookup_data,
  input  logic [1:0][4:0]  slot_lookup_port,
  input  logic [1:0][4:0]  slot_lookup_index,
  output logic [1:0]       slot_lookup_hit,
  output logic [1:0][12:0] slot_lookup_data,

  // Map write of a newly drawn ITAG
  input  logic        issue_valid,
  input  logic [4:0]  issue_port,
  input  logic [4:0]  issue_itag,

  // One drain a cycle into each bank that the issue unit leaves idle
  output logic [3:0]       drain_valid,
  output logic [3:0]       drain_slot,
  output logic [3:0][9:0]  drain_address,
  output logic [3:0][14:0] drain_data,

  output logic        almost_full
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]        held;
  logic [DEPTH-1:0]        held_slot;
  logic [DEPTH-1:0][9:0]   held_key;
  logic [DEPTH-1:0][14:0]  held_data;

  logic [9:0]       entry_key;
  logic [9:0]       slot_key;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] slot_match;
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0][1:0] held_bank;
  logic [3:0][DEPTH-1:0] in_bank;
  logic [3:0][DEPTH-1:0] pick;
  logic [DEPTH-1:0] drained;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] entry_slot;
  logic [DEPTH-1:0] slot_insert;
  logic [3:0]       count_next;

  // Map bank of a key {port, ITAG or slot}, as in the collector
  function automatic logic [1:0] bank_of(input logic [9:0] key);
    return key[2:1] ^ key[6:5];
  endfunction

  assign entry_key = {entry_port, entry_itag};
  assign slot_key  = {slot_port, slot_index};

  // Matches and lookups
  always_comb begin
    entry_lookup_hit  = 1'b0;
    entry_lookup_data = held_data[0];
    slot_lookup_hit   = 2'b00;
    slot_lookup_data  = {2{held_data[0][12:0]}};
    for (int e = 0; e < DEPTH; e++) begin
      entry_match[e] = entry_valid && held[e] && !held_slot[e] && (held_key[e] == entry_key) && !drained[e];
      slot_match[e]  = slot_valid && held[e] && held_slot[e] && (held_key[e] == slot_key) && !drained[e];
      stale[e]       = issue_valid && !held_slot[e] && (held_key[e] == {issue_port, issue_itag});
      if (held[e] && !held_slot[e] && (held_key[e] == {entry_lookup_port, entry_lookup_itag})) begin
        entry_lookup_hit  = 1'b1;
        entry_lookup_data = held_data[e];
      end
      for (int l = 0; l < 2; l++) begin
        if (held[e] && held_slot[e] && (held_key[e] == {slot_lookup_port[l], slot_lookup_index[l]})) begin
          slot_lookup_hit[l]  = 1'b1;
          slot_lookup_data[l] = held_data[e][12:0];
        end
      end
    end
  end

  // Drains are chosen from held state alone, so that a map read never steers
  // a map write in the same cycle; a redrawn ITAG makes an older entry stale.
  // Each bank drains its lowest entry.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      held_bank[e] = bank_of(held_key[e]);
      candidate[e] = held[e] && !stale[e] && !(issue_valid && (held_bank[e] == bank_of({issue_port, issue_itag})));
    end
    drained = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++)
        in_bank[b][e] = candidate[e] && (held_bank[e] == 2'(b));
      pick[b]          = in_bank[b] & ~(in_bank[b] - DEPTH'(1));
      drained          = drained | pick[b];
      drain_valid[b]   = (in_bank[b] != '0);
      drain_slot[b]    = held_slot[0];
      drain_address[b] = held_key[0];
      drain_data[b]    = held_data[0];
      for (int e = 0; e < DEPTH; e++) begin
        if (pick[b][e]) begin
          drain_slot[b]    = held_slot[e];
          drain_address[b] = held_key[e];
          drain_data[b]    = held_data[e];
        end
      end
    end
  end

  // Insert into the lowest free slots unless an entry already holds the key
  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      free_slot[e] = !held[e];
    entry_slot = '0;
    if (entry_valid && (entry_match == '0))
      entry_slot = free_slot & ~(free_slot - DEPTH'(1));
    slot_insert = '0;
    if (slot_valid && (slot_match == '0))
      slot_insert = (free_slot & ~entry_slot) & ~((free_slot & ~entry_slot) - DEPTH'(1));
  end

  always_comb begin
    count_next = 4'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if ((held[e] && !drained[e] && !stale[e]) || entry_slot[e] || slot_insert[e])
        count_next = count_next + 4'd1;
    end
  end

  // Room for two inserts from each of the next two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= '0;
      almost_full <= 1'b0;
    end else begin
      held        <= (held & ~drained & ~stale) | entry_slot | slot_insert;
      almost_full <= (count_next >= 4'(DEPTH - 3));
    end
  end

  // Each entry is clocked only when written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic        stored_slot;
    logic [9:0]  stored_key;
    logic [14:0] stored_data;

    inv_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_slot[e] || entry_match[e] || slot_insert[e] || slot_match[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_slot[e] || entry_match[e]) begin
        stored_slot <= 1'b0;
        stored_key  <= entry_key;
        stored_data <= entry_data;
      end else begin
        stored_slot <= 1'b1;
        stored_key  <= slot_key;
        stored_data <= {2'd0, slot_data};
      end
    end

    assign held_slot[e] = stored_slot;
    assign held_key[e]  = stored_key;
    assign held_data[e] = stored_data;
  end

endmodule
