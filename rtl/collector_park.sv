// Parked acknowledgements, one queue per port in the ITAG map's slot fields
module collector_park (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Registered drain counts
  input  logic [383:0] drain_count,

  // Park an undrained acknowledgement at the tail of its port's queue
  input  logic         park_valid,
  input  logic [4:0]   park_port,
  input  logic [11:0]  park_stamp,
  output logic [4:0]   park_slot,

  // Replay from the heads of drained closed parts: two candidates of
  // different ports, chosen a cycle ahead from registered state and kept
  // until they fire; the collector fires at most one a cycle
  output logic [1:0]       replay_candidate,
  output logic [1:0][4:0]  replay_port,
  output logic [1:0][4:0]  replay_slot,
  input  logic [1:0]       replay_fire
);

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (bits[b])
        index = 5'(b);
    end
    return index;
  endfunction

  // Slots from head to closed end form the closed set, from closed end to tail the open set
  logic [31:0][5:0]  head;
  logic [31:0][5:0]  tail;
  logic [31:0][5:0]  closed_end;
  logic [31:0][11:0] closed_stamp;
  logic [31:0][11:0] open_stamp;
  logic [31:0]       open_any;
  logic [31:0]       closed_any;
  logic [31:0]       drained;
  logic [31:0]       park_hit;
  logic [31:0]       replay_hit;
  logic [31:0]       close;
  logic [4:0]        last_port;
  logic [1:0]        phase;
  logic [1:0]        candidate_valid;
  logic [1:0][4:0]   candidate_port;
  logic [1:0][4:0]   candidate_slot;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      open_any[p]   = (tail[p] != closed_end[p]);
      closed_any[p] = (head[p] != closed_end[p]);
      park_hit[p]   = park_valid && (park_port == 5'(p));
      replay_hit[p] = (replay_fire[0] && (candidate_port[0] == 5'(p))) ||
                      (replay_fire[1] && (candidate_port[1] == 5'(p)));
      close[p]      = !closed_any[p] && (open_any[p] || park_hit[p]);
    end
  end

  assign park_slot          = tail[park_port][4:0] ^ 5'd4;

  // Next candidate: a drained closed set round-robin, of a port that is not
  // a candidate now. The candidates left after this cycle's fire move to the
  // front and the pick fills the first free place. A fired port is picked
  // again from the next cycle on, with its new head.
  logic [31:0] eligible;
  logic [31:0] eligible_above;
  logic        pick_valid;
  logic [4:0]  pick_port;
  logic [4:0]  pick_slot;
  logic [1:0]  kept;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      eligible[p] = drained[p] && closed_any[p] &&
                    !(candidate_valid[0] && (candidate_port[0] == 5'(p))) &&
                    !(candidate_valid[1] && (candidate_port[1] == 5'(p)));
      eligible_above[p] = eligible[p] && (5'(p) > last_port);
    end
  end

  assign pick_valid = (eligible != 32'd0);
  assign pick_port  = (eligible_above != 32'd0) ? lowest_index(eligible_above) : lowest_index(eligible);
  assign pick_slot  = head[pick_port][4:0];
  assign kept       = candidate_valid & ~replay_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_port       <= 5'd31;
      phase           <= 2'd0;
      candidate_valid <= 2'b00;
    end else begin
      phase <= phase + 2'd1;
      if (pick_valid && (kept != 2'b11))
        last_port <= pick_port;
      candidate_valid[0] <= kept[0] || kept[1] || pick_valid;
      candidate_valid[1] <= (kept[0] && kept[1]) || ((kept[0] || kept[1]) && pick_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (kept[0]) begin
      candidate_port[0] <= candidate_port[0];
      candidate_slot[0] <= candidate_slot[0];
    end else if (kept[1]) begin
      candidate_port[0] <= candidate_port[1];
      candidate_slot[0] <= candidate_slot[1];
    end else begin
      candidate_port[0] <= pick_port;
      candidate_slot[0] <= pick_slot;
    end
    if (kept[0] && kept[1]) begin
      candidate_port[1] <= candidate_port[1];
      candidate_slot[1] <= candidate_slot[1];
    end else begin
      candidate_port[1] <= pick_port;
      candidate_slot[1] <= pick_slot;
    end
  end

  // Queue position k is kept in the map half word of ITAG k ^ 4, in another
  // map bank than ITAG k: when every acknowledgement parks, positions follow
  // the ITAGs, and the entry update and the slot record of one park would
  // otherwise meet in one bank
  assign replay_candidate = candidate_valid;
  assign replay_port      = candidate_port;
  assign replay_slot[0]   = candidate_slot[0] ^ 5'd4;
  assign replay_slot[1]   = candidate_slot[1] ^ 5'd4;

  // Queue pointers and stamps. The tail and the open stamp change together on
  // a park, the closed end and the closed stamp together on a close, so each
  // pair sits behind one clock gate and needs no hold multiplexers. The open
  // stamp is also loaded when a park closes at once: the open set is then empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      for (int p = 0; p < 32; p++)
        head[p] <= head[p] + 6'(replay_hit[p]);
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_port
    logic        park_clock;
    logic        close_clock;
    logic [5:0]  tail_value;
    logic [11:0] open_value;
    logic [5:0]  closed_end_value;
    logic [11:0] closed_value;

    inv_clock_gate u_park_gate (
      .clk       (clk),
      .enable    (park_hit[p] || rst),
      .scan_en   (scan_en),
      .gated_clk (park_clock)
    );

    inv_clock_gate u_close_gate (
      .clk       (clk),
      .enable    (close[p] || rst),
      .scan_en   (scan_en),
      .gated_clk (close_clock)
    );

    always_ff @(posedge park_clock) begin
      if (rst)
        tail_value <= 6'd0;
      else
        tail_value <= tail_value + 6'd1;
      open_value <= park_stamp;
    end

    always_ff @(posedge close_clock) begin
      if (rst)
        closed_end_value <= 6'd0;
      else
        closed_end_value <= tail_value + 6'(park_hit[p]);
      closed_value <= park_hit[p] ? park_stamp : open_value;
    end

    assign tail[p]         = tail_value;
    assign closed_end[p]   = closed_end_value;
    assign closed_stamp[p] = closed_value;
    assign open_stamp[p]   = open_value;
  end

  // Check the closed and open sets of eight ports a cycle. A set's drained
  // flag is kept once seen, because pd_count may run on freely while the block
  // holds an answer and would later read as not drained. Each port is checked
  // every fourth cycle, within 1,024 counts, so its drain cannot be skipped.
  logic [7:0]  group_drained;
  logic [7:0]  group_open_drained;
  logic [31:0] open_drained;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      group_drained[k]      = ((drain_count[12 * {phase, 3'(k)} +: 12] - closed_stamp[{phase, 3'(k)}]) < 12'd2048);
      group_open_drained[k] = ((drain_count[12 * {phase, 3'(k)} +: 12] - open_stamp[{phase, 3'(k)}]) < 12'd2048);
    end
  end

  // Start a set undrained when an answer joins it, since a parked answer had
  // not drained at its stage 1 compare. A closing open set brings its flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      drained      <= 32'd0;
      open_drained <= 32'd0;
    end else begin
      for (int p = 0; p < 32; p++) begin
        if (park_hit[p])
          open_drained[p] <= 1'b0;
        else if (2'(p / 8) == phase)
          open_drained[p] <= open_drained[p] | group_open_drained[p % 8];

        if (close[p])
          drained[p] <= !park_hit[p] && (open_drained[p] || ((2'(p / 8) == phase) && group_open_drained[p % 8]));
        else if (2'(p / 8) == phase)
          drained[p] <= drained[p] | group_drained[p % 8];
      end
    end
  end

endmodule
