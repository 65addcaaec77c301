// Request ages, reissue and drop
module timeout
  import inv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic [15:0]   cfg_timeout_interval,
  input  logic          tb_tick,

  // Sends that start or restart an age, and finished tags
  input  logic          sent_valid,
  input  logic [7:0]    sent_tag,
  input  logic          sent_reissue,
  // A reissue of the tag still waits to be sent
  output logic [7:0]    reissue_check_tag,
  input  logic          reissue_check_hit,
  input  logic          done0_valid,
  input  logic [7:0]    done0_tag,
  input  logic          done1_valid,
  input  logic [7:0]    done1_tag,

  input  logic [1023:0] itag_busy,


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
  input  logic          result_retry,
  input  logic          quarantine_room,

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

  // Age tick every ceil(T/4) ticks; a tag is due at its fifth age tick,
  // between T and T + T/4 after its send when T is a multiple of 4
  logic [14:0] age_divider;
  logic [14:0] age_period;
  logic        age_tick;

  assign age_period = 15'(({1'b0, cfg_timeout_interval} + 17'd3) >> 2);
  assign age_tick   = tb_tick && ((age_divider + 15'd1) >= age_period);

  always_ff @(posedge clk) begin
    if (rst)
      age_divider <= 15'd0;
    else if (age_tick)
      age_divider <= 15'd0;
    else if (tb_tick)
      age_divider <= age_divider + 15'd1;
  end

  // Per-tag age: running flag and a count of age ticks up to five
  logic [255:0]      running;
  logic [255:0][2:0] age;
  logic [255:0]      due;
  logic              finish;
  logic              finish_final;
  logic              finish_drop;
  logic [7:0]        current_tag;
  logic [255:0]      start_hit;
  logic [255:0]      reissue_hit;
  logic [255:0]      stop_hit;
  logic [255:0]      done_hit;
  logic [255:0]      finish_hit;
  logic              finish_last;
  logic              finish_last_drop;
  logic [7:0]        finish_last_tag;
  logic              done0_last_valid;
  logic [7:0]        done0_last_tag;
  logic              done1_last_valid;
  logic [7:0]        done1_last_tag;
  logic [255:0]      restart;
  logic              skip;
  logic              sent_last_valid;
  logic [7:0]        sent_last_tag;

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
  assign finish_hit  = decoded(finish_last, finish_last_tag);
  assign done_hit    = decoded(done0_valid, done0_tag) | decoded(done1_valid, done1_tag);
  assign stop_hit    = done_hit | (finish_last_drop ? finish_hit : 256'd0);
  assign restart     = start_hit | reissue_hit | finish_hit;

  always_ff @(posedge clk) begin
    if (rst)
      running <= 256'd0;
    else
      running <= (running | start_hit) & ~stop_hit;
  end

  // A tag whose reissues still wait to be sent holds age 7 and does not age:
  // its age restarts when a reissue leaves on inv_out
  always_ff @(posedge clk) begin
    for (int t = 0; t < 256; t++) begin
      if (restart[t])
        age[t] <= 3'd0;
      else if (age_tick && !due[t])
        age[t] <= age[t] + 3'd1;
    end
  end

  always_comb begin
    for (int t = 0; t < 256; t++)
      due[t] = (age[t] == 3'd5);
  end

  // Lowest running tag that is due, not one that finishes in this cycle
  logic [255:0] pick_candidate;
  logic [15:0]  pick_group;
  logic [3:0]   pick_group_index;
  logic [15:0]  pick_group_bits;
  logic [7:0]   pick_tag;

  assign pick_candidate = running & due;

  always_comb begin
    for (int g = 0; g < 16; g++)
      pick_group[g] = (pick_candidate[16 * g +: 16] != 16'd0);
  end

  assign pick_group_index = lowest_index16(pick_group);
  assign pick_group_bits  = pick_candidate[16 * pick_group_index +: 16];
  assign pick_tag         = {pick_group_index, lowest_index16(pick_group_bits)};

  // Processing of one due tag at a time
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MASK_READ,
    STATE_MASK_DATA,
    STATE_SELECT,
    STATE_SEARCH,
    STATE_OP,
    STATE_OP_WAIT,
    STATE_WRITE
  } state_t;

  state_t      state;
  logic        pick;
  logic [31:0] pending;
  logic [31:0] pending_source;
  logic [4:0]  next_port;
  logic [2:0]  interval_next;
  logic        tag_gone;
  logic [4:0]  current_port;
  logic [4:0]  current_itag;
  logic [4:0]  hint_port;
  logic [3:0]  hint_word;
  logic [3:0]  search_start;
  logic [4:0]  search_count;
  logic        check_valid;
  logic [3:0]  check_word;
  logic [3:0]  check_count;
  logic [3:0]  match_count;
  logic        skip_valid;
  logic [4:0]  skip_itag;
  logic        retry_search;
  logic        search_done;
  logic        match_low;
  logic        match_high;
  logic        search_begin;
  logic [31:0] port_busy;
  logic        first_pass;
  logic        turn_back;
  logic        abandon;
  logic        reissued;
  logic        drop_turned_back;
  logic        drop_repeat;
  logic        op_hold;
  logic        op_defer;
  logic        op_pass_over;
  logic        held_valid;
  logic [7:0]  held_tag;
  logic [31:0] held_ports;
  logic        held_match;
  logic        held_save;
  logic        held_clear;

  // The end of a pass acts on the ages one cycle later; no pick meanwhile
  assign pick         = (state == STATE_IDLE) && (pick_group != 16'd0) && !finish_last;
  assign finish       = ((state == STATE_WRITE) && !tag_gone && mask_write_grant) ||
                        ((state == STATE_MASK_READ) && !tag_gone && skip) ||
                        (abandon && !tag_gone);

  // A tag due while one of its reissues has not left on inv_out (held by
  // backpressure) is not processed: its age restarts, and restarts again when
  // the reissue is sent. The issue unit checks its queues; the sends of the
  // last two cycles have not reached the ages yet.
  assign reissue_check_tag = current_tag;
  assign skip              = reissue_check_hit ||
                             (sent_valid && sent_reissue && (sent_tag == current_tag)) ||
                             (sent_last_valid && (sent_last_tag == current_tag));

  always_ff @(posedge clk) begin
    if (rst)
      sent_last_valid <= 1'b0;
    else
      sent_last_valid <= sent_valid && sent_reissue;
  end

  always_ff @(posedge clk)
    sent_last_tag <= sent_tag;
  assign finish_final = (interval_next == 3'd4);
  assign finish_drop  = finish_final && (state == STATE_WRITE) && !drop_turned_back;
  assign first_pass   = (interval_next == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_last      <= 1'b0;
      done0_last_valid <= 1'b0;
      done1_last_valid <= 1'b0;
    end else begin
      finish_last      <= finish;
      done0_last_valid <= done0_valid;
      done1_last_valid <= done1_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_last_drop <= finish_drop;
    finish_last_tag  <= current_tag;
    done0_last_tag   <= done0_tag;
    done1_last_tag   <= done1_tag;
  end

  // Targets in port order; the first comes straight from the mask word
  assign pending_source = (state == STATE_MASK_DATA) ? mask_read_pending : pending;
  assign next_port      = lowest_index(pending_source);
  assign search_begin   = ((state == STATE_MASK_DATA) || (state == STATE_SELECT)) && (pending_source != 32'd0);

  // Search the port's map words for this tag, from the word of the last match:
  // ITAGs are drawn round-robin, so the next due target of a port is often the
  // next ITAG. An entry left by an earlier use of the tag is rejected by the
  // merge, which checks the ITAG state; the search then goes on past it.
  // Free ITAGs, whose entries are stale, are not looked at.
  assign match_low  = (state == STATE_SEARCH) && check_valid && (map_read_tags[7:0] == current_tag) &&
                      port_busy[{check_word, 1'b0}] && !(skip_valid && (skip_itag == {check_word, 1'b0}));
  assign match_high = (state == STATE_SEARCH) && check_valid && (map_read_tags[15:8] == current_tag) &&
                      port_busy[{check_word, 1'b1}] && !(skip_valid && (skip_itag == {check_word, 1'b1}));
  assign retry_search = (state == STATE_OP_WAIT) && result_valid && !result_retry && !result_effect && !result_parked;
  assign search_done  = current_itag[0] && (match_count == 4'd15);

  assign mask_read_valid     = (state == STATE_MASK_READ);
  assign mask_read_tag       = current_tag;
  assign mask_write_valid    = (state == STATE_WRITE) && !tag_gone;
  assign mask_write_tag      = current_tag;
  assign mask_write_interval = drop_turned_back ? 3'd5 : interval_next;
  assign map_read_valid      = (state == STATE_SEARCH) && !search_count[4];
  assign map_read_port       = current_port;
  assign map_read_word       = search_start + search_count[3:0];
  assign op_valid            = (state == STATE_OP) && !tag_gone && !op_hold;
  assign op_drop             = finish_final;
  assign op_tag              = current_tag;
  assign op_port             = current_port;
  assign op_itag             = current_itag;
  assign op_count            = interval_next[1:0];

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
          if (tag_gone || skip)
            state <= STATE_IDLE;
          else if (mask_read_grant)
            state <= STATE_MASK_DATA;
        end
        STATE_MASK_DATA, STATE_SELECT: begin
          if (tag_gone)
            state <= STATE_IDLE;
          else if (search_begin)
            state <= STATE_SEARCH;
          else
            state <= STATE_WRITE;
        end
        STATE_SEARCH: begin
          if (tag_gone)
            state <= STATE_IDLE;
          else if (match_low || match_high)
            state <= STATE_OP;
          else if (check_valid && (check_count == 4'd15))
            state <= STATE_SELECT;
        end
        STATE_OP: begin
          if (op_accept)
            state <= STATE_OP_WAIT;
          else if (tag_gone || op_defer)
            state <= STATE_IDLE;
          else if (op_pass_over)
            state <= STATE_SELECT;
        end
        STATE_OP_WAIT: begin
          if (turn_back)
            state <= first_pass ? STATE_IDLE : STATE_SELECT;
          else if (retry_search)
            state <= search_done ? STATE_SELECT : STATE_SEARCH;
          else if (result_valid)
            state <= STATE_SELECT;
        end
        default: begin
          if (tag_gone || mask_write_grant)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // An operation turned back for want of a quarantine place never holds the
  // unit, because the places it waits for are freed by the drops of other
  // tags. A first-reissue pass stops and its age restarts; the ports it has
  // not reissued are held, so that the next pass skips the ones it has. A drop
  // pass goes on, and is repeated for the rest without logging parked targets
  // again (interval 5 in the mask word).
  assign turn_back  = (state == STATE_OP_WAIT) && result_valid && result_retry;
  assign abandon    = (turn_back && first_pass) || ((state == STATE_OP) && op_defer);
  assign held_match = held_valid && (held_tag == current_tag);
  assign held_save  = turn_back && first_pass && (reissued || held_match) && !tag_gone &&
                      !(done0_valid && (done0_tag == current_tag)) && !(done1_valid && (done1_tag == current_tag));
  assign held_clear = (done0_valid && (done0_tag == held_tag)) || (done1_valid && (done1_tag == held_tag)) ||
                      ((state == STATE_WRITE) && held_match && mask_write_grant);

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (held_save)
      held_valid <= 1'b1;
    else if (held_clear)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (held_save) begin
      held_tag   <= current_tag;
      held_ports <= (pending | (32'd1 << current_port)) & (held_match ? held_ports : 32'hffff_ffff);
    end
  end

  // Only one pass can be held, so while another tag holds it a first-reissue
  // pass with more than one target left stops before its first reissue
  always_ff @(posedge clk) begin
    op_pass_over <= held_match && !held_ports[current_port];
    op_defer     <= first_pass && !reissued && held_valid && !held_match && (pending != 32'd0);
    op_hold      <= (held_match && !held_ports[current_port]) ||
                    (first_pass && !reissued && held_valid && !held_match && (pending != 32'd0));
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MASK_DATA) begin
      reissued         <= 1'b0;
      drop_turned_back <= 1'b0;
      drop_repeat      <= (mask_read_interval == 3'd5);
    end else if ((state == STATE_OP_WAIT) && result_valid) begin
      if (result_effect)
        reissued <= 1'b1;
      if (result_retry && finish_final)
        drop_turned_back <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE)
      tag_gone <= 1'b0;
    else if ((done0_valid && (done0_tag == current_tag)) || (done1_valid && (done1_tag == current_tag)) ||
             // a tag that finished in the cycle it was picked
             ((state == STATE_MASK_READ) && ((done0_last_valid && (done0_last_tag == current_tag)) ||
                                             (done1_last_valid && (done1_last_tag == current_tag)))))
      tag_gone <= 1'b1;

    if (pick)
      current_tag <= pick_tag;

    if (state == STATE_MASK_DATA)
      interval_next <= (mask_read_interval >= 3'd3) ? 3'd4 : (mask_read_interval + 3'd1);

    if (search_begin) begin
      pending      <= pending_source & ~(32'd1 << next_port);
      current_port <= next_port;
      search_start <= (next_port == hint_port) ? hint_word : 4'd0;
      search_count <= 5'd0;
      check_valid  <= 1'b0;
      skip_valid   <= 1'b0;
    end else if (retry_search) begin
      // Go on after the rejected ITAG: in its word's high half, or at the next word
      search_count <= {1'b0, match_count} + 5'(current_itag[0]);
      check_valid  <= 1'b0;
      skip_valid   <= 1'b1;
      skip_itag    <= current_itag;
    end else if (state == STATE_SEARCH) begin
      if (map_read_valid && map_read_grant)
        search_count <= search_count + 5'd1;
      check_valid <= map_read_valid && map_read_grant;
      check_word  <= map_read_word;
      check_count <= search_count[3:0];
    end

    if (match_low || match_high) begin
      current_itag <= {check_word, match_high && !match_low};
      match_count  <= check_count;
    end
  end

  always_ff @(posedge clk)
    port_busy <= itag_busy[32 * current_port +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      hint_port <= 5'd0;
      hint_word <= 4'd0;
    end else if (match_low || match_high) begin
      hint_port <= current_port;
      hint_word <= check_word;
    end
  end

  // Log a dropped target, or a parked one still undrained at the fourth interval
  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid        <= 1'b0;
      event_timeout    <= 1'b0;
      event_late_drain <= 1'b0;
    end else begin
      log_valid        <= (state == STATE_OP_WAIT) && result_valid && !result_retry && finish_final &&
                          (result_effect || (result_parked && !drop_repeat));
      event_timeout    <= (state == STATE_OP_WAIT) && result_valid && !result_retry && finish_final && result_effect;
      event_late_drain <= (state == STATE_OP_WAIT) && result_valid && !result_retry && finish_final && result_parked &&
                          !drop_repeat;
    end
  end

  always_ff @(posedge clk) begin
    log_entry.kind <= result_parked;
    log_entry.port <= current_port;
    log_entry.tag  <= current_tag;
    log_entry.itag <= current_itag;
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

  // An operation is never withheld while the unit stays on it
  assert property (@(posedge clk) disable iff (rst || !reset_seen) ((state == STATE_OP) && !op_valid) |=> (state != STATE_OP));

  // A turned-back operation leaves the pass or goes on to the next target
  assert property (@(posedge clk) disable iff (rst || !reset_seen) turn_back |=> ((state == STATE_IDLE) || (state == STATE_SELECT)));

  // Only first reissues and drops take a new place
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(turn_back) || (first_pass || finish_final));

  // One held pass at a time, of a running tag still in its first pass
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(held_save) || (!held_valid || held_match));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(held_valid) || running[held_tag]);
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
                   !(held_match && ((state == STATE_SEARCH) || (state == STATE_OP))) || first_pass);
`endif

endmodule
