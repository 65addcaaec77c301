// Request ages, reissue and drop
module timeout
  import inv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [15:0]   cfg_timeout_interval,
  input  logic [15:0]   tb_count,
  input  logic          tb_tick,

  // Sends that start or restart an age, and finished tags
  input  logic          sent_valid,
  input  logic [7:0]    sent_tag,
  input  logic          sent_reissue,
  input  logic          done0_valid,
  input  logic [7:0]    done0_tag,
  input  logic          done1_valid,
  input  logic [7:0]    done1_tag,

  input  logic [1023:0] itag_outstanding,

  // Mask word access through the collector
  output logic          mask_read_valid,
  output logic [7:0]    mask_read_tag,
  input  logic          mask_read_grant,
  input  logic [31:0]   mask_read_pending,
  input  logic [2:0]    mask_read_interval,
  output logic          mask_write_valid,
  output logic [7:0]    mask_write_tag,
  output logic [2:0]    mask_write_interval,
  input  logic          mask_write_grant,

  // ITAG map search
  output logic          map_read_valid,
  output logic [4:0]    map_read_port,
  output logic [3:0]    map_read_word,
  input  logic          map_read_grant,
  input  logic [15:0]   map_read_tags,

  // Reissue or drop through the merge
  output logic          op_valid,
  output logic          op_drop,
  output logic [7:0]    op_tag,
  output logic [4:0]    op_port,
  output logic [4:0]    op_itag,
  output logic [1:0]    op_count,
  input  logic          op_accept,
  input  logic          result_valid,
  input  logic          result_effect,
  input  logic          result_parked,

  // Log and counter events
  output logic          log_valid,
  output inv_log_t      log_entry,
  output logic          event_timeout,
  output logic          event_late_drain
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

  function automatic logic [3:0] lowest_index16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b])
        index = 4'(b);
    end
    return index;
  endfunction

  // ---------------------------------------------------------------
  // Age slots: a slot is 2^k ticks with 2^k <= T/8, and a tag is due
  // n = T / 2^k + 2 slots after its send, between T and T + T/4
  // ---------------------------------------------------------------
  logic [3:0]  highest_bit;
  logic [3:0]  slot_shift;
  logic [15:0] slot_mask;
  logic [4:0]  slot_due;
  logic [3:0]  slot_shift_last;
  logic [4:0]  slot_due_last;
  logic        slot_pulse;
  logic [4:0]  slot;
  logic        interval_changed;

  always_comb begin
    highest_bit = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (cfg_timeout_interval[b])
        highest_bit = 4'(b);
    end
  end

  assign slot_shift = (highest_bit > 4'd3) ? (highest_bit - 4'd3) : 4'd0;
  assign slot_mask  = ~(16'hffff << slot_shift);
  assign slot_due   = 5'(cfg_timeout_interval >> slot_shift) + 5'd2;
  assign slot_pulse = tb_tick && ((tb_count & slot_mask) == 16'd0);

  // A new interval restarts every age
  assign interval_changed = (slot_shift != slot_shift_last) || (slot_due != slot_due_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot            <= 5'd0;
      slot_shift_last <= 4'd0;
      slot_due_last   <= 5'd0;
    end else begin
      slot            <= slot + 5'(slot_pulse);
      slot_shift_last <= slot_shift;
      slot_due_last   <= slot_due;
    end
  end

  // ---------------------------------------------------------------
  // Per-tag age: running flag and the slot of the last send
  // ---------------------------------------------------------------
  logic [255:0]     running;
  logic [255:0][4:0] start_slot;
  logic             finish;
  logic             finish_final;
  logic [7:0]       current_tag;
  logic [255:0]     start_hit;
  logic [255:0]     reissue_hit;
  logic [255:0]     stop_hit;
  logic [255:0]     finish_hit;

  function automatic logic [255:0] decoded(input logic valid, input logic [7:0] tag);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] lines;
    for (int k = 0; k < 16; k++) begin
      high[k] = valid && (tag[7:4] == 4'(k));
      low[k]  = (tag[3:0] == 4'(k));
    end
    for (int k = 0; k < 256; k++)
      lines[k] = high[k / 16] && low[k % 16];
    return lines;
  endfunction

  assign start_hit   = decoded(sent_valid && !sent_reissue, sent_tag);
  assign reissue_hit = decoded(sent_valid && sent_reissue, sent_tag);
  assign finish_hit  = decoded(finish, current_tag);
  assign stop_hit    = decoded(done0_valid, done0_tag) | decoded(done1_valid, done1_tag) |
                       (finish_final ? finish_hit : 256'd0);

  always_ff @(posedge clk) begin
    if (rst)
      running <= 256'd0;
    else
      running <= (running | start_hit) & ~stop_hit;
  end

  // Each tag's slot register is clocked only when its age starts or restarts
  for (genvar t = 0; t < 256; t++) begin : g_tag
    logic slot_clock;

    inv_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (start_hit[t] || (running[t] && (reissue_hit[t] || finish_hit[t] || interval_changed))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    logic [4:0] slot_value;

    always_ff @(posedge slot_clock)
      slot_value <= slot;

    assign start_slot[t] = slot_value;
  end

  // ---------------------------------------------------------------
  // Sweep eight tags a cycle for the next due tag
  // ---------------------------------------------------------------
  logic [4:0] sweep_group;
  logic [7:0] sweep_due;
  logic       found_valid;
  logic [7:0] found_tag;
  logic       found_stale;
  logic [2:0] sweep_first;

  always_comb begin
    for (int k = 0; k < 8; k++)
      sweep_due[k] = running[8 * sweep_group + k] && ((slot - start_slot[8 * sweep_group + k]) >= slot_due);
    sweep_first = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (sweep_due[k])
        sweep_first = 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_group <= 5'd0;
      found_valid <= 1'b0;
    end else begin
      sweep_group <= sweep_group + 5'd1;
      found_valid <= (sweep_due != 8'd0);
    end
  end

  always_ff @(posedge clk)
    found_tag <= {sweep_group, sweep_first};

  // A tag started or finished since the sweep looked at it is skipped
  assign found_stale = (sent_valid && (sent_tag == found_tag)) ||
                       (done0_valid && (done0_tag == found_tag)) ||
                       (done1_valid && (done1_tag == found_tag)) ||
                       (finish && (current_tag == found_tag)) ||
                       !running[found_tag];

  // ---------------------------------------------------------------
  // Processing of one due tag at a time
  // ---------------------------------------------------------------
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_MASK_READ,
    STATE_MASK_DATA,
    STATE_SELECT,
    STATE_SEARCH,
    STATE_OP,
    STATE_OP_WAIT,
    STATE_WRITE,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic        pick;
  logic [31:0] pending;
  logic [2:0]  interval_next;
  logic        tag_gone;
  logic [4:0]  current_port;
  logic [4:0]  current_itag;
  logic [31:0] port_outstanding;
  logic [4:0]  search_word;
  logic        check_valid;
  logic [3:0]  check_word;
  logic        match_low;
  logic        match_high;

  assign pick         = (state == STATE_IDLE) && found_valid && !found_stale;
  assign finish       = (state == STATE_FINISH);
  assign finish_final = (interval_next == 3'd4);

  // Look for the outstanding ITAG of this tag in the port's map words
  assign match_low  = check_valid && (map_read_tags[7:0] == current_tag) && port_outstanding[{check_word, 1'b0}];
  assign match_high = check_valid && (map_read_tags[15:8] == current_tag) && port_outstanding[{check_word, 1'b1}];

  assign mask_read_valid     = (state == STATE_MASK_READ);
  assign mask_read_tag       = current_tag;
  assign mask_write_valid    = (state == STATE_WRITE) && !tag_gone;
  assign mask_write_tag      = current_tag;
  assign mask_write_interval = interval_next;
  assign map_read_valid      = (state == STATE_SEARCH) && !search_word[4];
  assign map_read_port       = current_port;
  assign map_read_word       = search_word[3:0];
  assign op_valid            = (state == STATE_OP) && !tag_gone;
  assign op_drop             = finish_final;
  assign op_tag              = current_tag;
  assign op_port             = current_port;
  assign op_itag             = current_itag;
  assign op_count            = interval_next[1:0];

  always_ff @(posedge clk)
    port_outstanding <= itag_outstanding[32 * current_port +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pick)
            state <= STATE_MASK_READ;
        end
        STATE_MASK_READ: begin
          if (tag_gone)
            state <= STATE_IDLE;
          else if (mask_read_grant)
            state <= STATE_MASK_DATA;
        end
        STATE_MASK_DATA: begin
          state <= STATE_SELECT;
        end
        STATE_SELECT: begin
          if (tag_gone)
            state <= STATE_IDLE;
          else if (pending == 32'd0)
            state <= STATE_WRITE;
          else
            state <= STATE_SEARCH;
        end
        STATE_SEARCH: begin
          if (tag_gone)
            state <= STATE_IDLE;
          else if (match_low || match_high)
            state <= STATE_OP;
          else if (check_valid && (check_word == 4'd15))
            state <= STATE_SELECT;
        end
        STATE_OP: begin
          if (op_accept)
            state <= STATE_OP_WAIT;
          else if (tag_gone)
            state <= STATE_IDLE;
        end
        STATE_OP_WAIT: begin
          if (result_valid)
            state <= STATE_SELECT;
        end
        STATE_WRITE: begin
          if (tag_gone)
            state <= STATE_IDLE;
          else if (mask_write_grant)
            state <= STATE_FINISH;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE)
      tag_gone <= 1'b0;
    else if ((done0_valid && (done0_tag == current_tag)) || (done1_valid && (done1_tag == current_tag)))
      tag_gone <= 1'b1;

    if (pick)
      current_tag <= found_tag;

    if (state == STATE_MASK_DATA) begin
      pending       <= mask_read_pending;
      interval_next <= (mask_read_interval >= 3'd3) ? 3'd4 : (mask_read_interval + 3'd1);
    end else if ((state == STATE_SELECT) && (pending != 32'd0)) begin
      pending      <= pending & ~(32'd1 << lowest_index(pending));
      current_port <= lowest_index(pending);
    end

    if (state == STATE_SELECT) begin
      search_word <= 5'd0;
      check_valid <= 1'b0;
    end else if (state == STATE_SEARCH) begin
      if (map_read_valid && map_read_grant)
        search_word <= search_word + 5'd1;
      check_valid <= map_read_valid && map_read_grant;
      check_word  <= search_word[3:0];
    end

    if (match_low)
      current_itag <= {check_word, 1'b0};
    else if (match_high)
      current_itag <= {check_word, 1'b1};
  end

  // Log a dropped target, or a parked one still undrained at the fourth interval
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid        <= 1'b0;
      event_timeout    <= 1'b0;
      event_late_drain <= 1'b0;
    end else begin
      log_valid        <= (state == STATE_OP_WAIT) && result_valid && finish_final && (result_effect || result_parked);
      event_timeout    <= (state == STATE_OP_WAIT) && result_valid && finish_final && result_effect;
      event_late_drain <= (state == STATE_OP_WAIT) && result_valid && finish_final && result_parked;
    end
  end

  always_ff @(posedge clk) begin
    log_entry.kind <= result_parked;
    log_entry.port <= current_port;
    log_entry.tag  <= current_tag;
    log_entry.itag <= current_itag;
  end

endmodule
