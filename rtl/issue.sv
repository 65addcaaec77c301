// Invalidate issue and ITAG free maps
module issue
  import inv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [15:0]   cfg_quiet_interval,
  input  logic [15:0]   cfg_function_id,
  input  logic          tb_tick,

  // New requests from the scoreboard
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [7:0]    req_tag,
  input  logic [31:0]   req_mask,
  input  inv_req_t      req_data,

  // Reissues from the collector
  input  logic          reissue_valid,
  input  logic [7:0]    reissue_tag,
  input  logic [4:0]    reissue_port,
  input  logic [4:0]    reissue_itag,
  output logic          reissue_ready,
  // Whether a reissue of a tag still waits to leave on inv_out
  input  logic [7:0]    reissue_check_tag,
  output logic          reissue_check_hit,

  // Descriptor read for a reissue
  output logic          desc_read_valid,
  output logic [7:0]    desc_read_tag,
  input  inv_req_t      desc_read_req,

  // ITAG releases from the collector
  input  logic          release0_valid,
  input  logic [4:0]    release0_port,
  input  logic [4:0]    release0_itag,
  input  logic          release0_quarantine,
  input  logic          release1_valid,
  input  logic [4:0]    release1_port,
  input  logic [4:0]    release1_itag,
  input  logic          release1_quarantine,

  // Quarantine: slot reservations and the check of a merging ITAG
  input  logic          quarantine_reserve,
  input  logic          cpl_in_ready,
  output logic          quarantine_room,
  input  logic [4:0]    check_port,
  input  logic [4:0]    check_itag,
  output logic          check_quarantined,

  // ITAG map entry of a new draw, and the ITAGs in use
  input  logic          map_hold,
  output logic          map_write_valid,
  output logic [4:0]    map_write_port,
  output logic [4:0]    map_write_itag,
  output logic [7:0]    map_write_tag,
  output logic [1023:0] itag_busy,

  // Sends that start or restart a tag's age
  output logic          sent_valid,
  output logic [7:0]    sent_tag,
  output logic          sent_reissue,

  // Invalidate out
  output logic          inv_out_valid,
  input  logic          inv_out_ready,
  output logic [255:0]  inv_out_data,
  output logic [4:0]    inv_out_port,

  output logic          quiet_active,
  output logic          event_issue,
  output logic          event_reissue
);

  localparam int QUARANTINE_DEPTH = 64;

  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] mask;
    inv_req_t    req;
  } request_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [4:0]  port;
    logic [4:0]  itag;
    logic [15:0] function_id;
    inv_req_t    req;
    logic        last;
    logic        reissue;
  } send_t;

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (bits[b])
        index = 5'(b);
    end
    return index;
  endfunction

  // One-hot lowest set bit
  function automatic logic [31:0] lowest_bit(input logic [31:0] bits);
    logic [31:0] below;
    below[0] = 1'b0;
    for (int b = 1; b < 32; b++)
      below[b] = below[b - 1] || bits[b - 1];
    return bits & ~below;
  endfunction

  function automatic logic [4:0] onehot_index(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (bits[b])
        index = index | 5'(b);
    end
    return index;
  endfunction

  // ITAGs in use (drawn and not yet returned), and the round-robin pointers
  logic [31:0][31:0] busy;
  logic [31:0][4:0]  last_itag;
  logic              flip;

  // Request queue, head first
  logic [7:0]  head_tag;
  inv_req_t    head_req;
  request_t    second;
  request_t    incoming;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [31:0] remaining;
  logic [31:0] remaining_after;
  logic [4:0]  target_port;
  logic [31:0] target_hot;
  logic [4:0]  target_last;
  logic [31:0] next_mask;

  assign incoming.tag  = req_tag;
  assign incoming.mask = req_mask;
  assign incoming.req  = req_data;
  assign push          = req_valid && req_ready;

  // Round-robin ITAG draw for the head's lowest remaining port
  logic [31:0] port_free;
  logic [31:0] port_above;
  logic [31:0] port_free_above;
  logic [4:0]  draw_itag;
  logic [31:0] draw_bit;
  logic        send_new;
  logic        send_reissue;
  logic        out_room;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      port_free[i]  = 1'b1;
      for (int p = 0; p < 32; p++) begin
        if (target_hot[p] && busy[p][i])
          port_free[i] = 1'b0;
      end
      port_above[i] = (5'(i) > target_last);
    end
  end

  assign port_free_above = port_free & port_above;
  // The draw is kept one-hot up to the busy map; its index only goes to registers
  assign draw_bit        = (port_free_above != 32'd0) ? lowest_bit(port_free_above) : lowest_bit(port_free);
  assign draw_itag       = onehot_index(draw_bit);

  // Reissues go ahead of new sends
  assign send_new        = (count != 2'd0) && (port_free != 32'd0) && out_room && !quiet_active && !send_reissue &&
                           !map_hold;
  assign remaining_after = remaining & ~target_hot;
  assign pop             = send_new && (remaining_after == 32'd0);
  assign count_next      = count + 2'(push) - 2'(pop);
  assign next_mask       = (count == 2'd2) ? second.mask : req_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count     <= count_next;
      req_ready <= (count_next <= 2'd1);
    end
  end

  // Queue registers are clocked only when loaded
  logic head_load;
  logic second_load;
  logic head_clock;
  logic second_clock;

  assign head_load   = pop || (push && (count == 2'd0));
  assign second_load = push && (pop || (count == 2'd1));

  inv_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  inv_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    head_tag <= (count == 2'd2) ? second.tag : incoming.tag;
    head_req <= (count == 2'd2) ? second.req : incoming.req;
  end

  always_ff @(posedge second_clock)
    second <= incoming;

  // Remaining targets of the head and the next port to send
  always_ff @(posedge clk) begin
    if (pop || (push && (count == 2'd0))) begin
      remaining   <= next_mask;
      target_port <= lowest_index(next_mask);
      target_hot  <= lowest_bit(next_mask);
    end else if (send_new) begin
      remaining   <= remaining_after;
      target_port <= lowest_index(remaining_after);
      target_hot  <= lowest_bit(remaining_after);
    end
  end

  // The target port one-hot selects the busy row and the round-robin pointer
  // (the binary port only goes to registers), so no select net fans out to
  // the whole busy map
  always_comb begin
    target_last = 5'd0;
    for (int p = 0; p < 32; p++) begin
      if (target_hot[p])
        target_last = target_last | last_itag[p];
    end
  end

  // Map entry of the new draw; the collector writes it in the next cycle
  always_ff @(posedge clk) begin
    if (rst)
      map_write_valid <= 1'b0;
    else
      map_write_valid <= send_new;
  end

  always_ff @(posedge clk) begin
    map_write_port <= target_port;
    map_write_itag <= draw_itag;
    map_write_tag  <= head_tag;
  end

  // Reissues: read the descriptor, then send with the original ITAG
  logic [3:0][17:0] reissue_queue;
  logic [2:0]  reissue_count;
  logic [2:0]  reissue_count_next;
  logic        reissue_push;
  logic        reissue_pop;
  logic        reissue_busy;
  logic        desc_arrives;
  logic        resend_valid;
  send_t       resend;

  assign reissue_push       = reissue_valid;
  assign reissue_pop        = desc_arrives;
  assign reissue_count_next = reissue_count + 3'(reissue_push) - 3'(reissue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      reissue_count   <= 3'd0;
      reissue_ready   <= 1'b0;
      reissue_busy    <= 1'b0;
      desc_read_valid <= 1'b0;
      desc_arrives    <= 1'b0;
      resend_valid    <= 1'b0;
    end else begin
      reissue_count   <= reissue_count_next;
      reissue_ready   <= (reissue_count_next <= 3'd3);
      desc_read_valid <= (reissue_count != 3'd0) && !reissue_busy;
      desc_arrives    <= desc_read_valid;
      if ((reissue_count != 3'd0) && !reissue_busy)
        reissue_busy <= 1'b1;
      else if (resend_valid && out_room)
        reissue_busy <= 1'b0;
      if (desc_arrives)
        resend_valid <= 1'b1;
      else if (out_room)
        resend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reissue_pop) begin
      for (int e = 0; e < 3; e++)
        reissue_queue[e] <= reissue_queue[e + 1];
    end
    for (int e = 0; e < 4; e++) begin
      if (reissue_push && (3'(e) == (reissue_count - 3'(reissue_pop))))
        reissue_queue[e] <= {reissue_tag, reissue_port, reissue_itag};
    end
  end

  assign desc_read_tag = reissue_queue[0][17:10];

  // A reissue is sent even if its target was answered meanwhile: the ITAG is
  // then quarantined, so the answer to the reissue is dropped and counted
  assign send_reissue = resend_valid && out_room;

  logic resend_clock;

  inv_clock_gate u_resend_gate (
    .clk       (clk),
    .enable    (desc_arrives),
    .scan_en   (scan_en),
    .gated_clk (resend_clock)
  );

  always_ff @(posedge resend_clock) begin
    resend.tag         <= reissue_queue[0][17:10];
    resend.port        <= reissue_queue[0][9:5];
    resend.itag        <= reissue_queue[0][4:0];
    resend.function_id <= cfg_function_id;
    resend.req         <= desc_read_req;
    resend.last        <= 1'b0;
    resend.reissue     <= 1'b1;
  end

  // Output queue of two, the port driven from the head register
  send_t      out_head;
  send_t      out_second;
  send_t      out_new;
  logic [1:0] out_count;
  logic [1:0] out_count_next;
  logic       out_push;
  logic       out_pop;

  assign out_new.tag         = head_tag;
  assign out_new.port        = target_port;
  assign out_new.itag        = draw_itag;
  assign out_new.function_id = cfg_function_id;
  assign out_new.req         = head_req;
  assign out_new.last        = (remaining_after == 32'd0);
  assign out_new.reissue     = 1'b0;

  assign out_room       = (out_count <= 2'd1);
  assign out_push       = send_new || send_reissue;
  assign out_pop        = inv_out_valid && inv_out_ready;
  assign out_count_next = out_count + 2'(out_push) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count     <= 2'd0;
      inv_out_valid <= 1'b0;
    end else begin
      out_count     <= out_count_next;
      inv_out_valid <= (out_count_next != 2'd0);
    end
  end

  logic out_head_load;
  logic out_second_load;
  logic out_head_clock;
  logic out_second_clock;

  assign out_head_load   = out_pop || (out_push && (out_count == 2'd0));
  assign out_second_load = out_push && !out_pop && (out_count == 2'd1);

  inv_clock_gate u_out_head_gate (
    .clk       (clk),
    .enable    (out_head_load),
    .scan_en   (scan_en),
    .gated_clk (out_head_clock)
  );

  inv_clock_gate u_out_second_gate (
    .clk       (clk),
    .enable    (out_second_load),
    .scan_en   (scan_en),
    .gated_clk (out_second_clock)
  );

  always_ff @(posedge out_head_clock)
    out_head <= (out_count == 2'd2) ? out_second : (send_reissue ? resend : out_new);

  always_ff @(posedge out_second_clock)
    out_second <= send_reissue ? resend : out_new;

  assign inv_out_port = out_head.port;
  assign inv_out_data = {out_head.req.pasid_present, 9'd0, out_head.req.privileged, out_head.req.execute, out_head.req.pasid,
                         32'd0, out_head.req.address, out_head.req.size, 10'd0, out_head.req.global_inv,
                         48'd0, out_head.req.device_id, 27'd0, out_head.itag, out_head.function_id,
                         REQ_MSG_CODE, REQ_FMT_TYPE};

  // A reissue waits in the queue, the resend register or the output pair
  always_comb begin
    reissue_check_hit = (resend_valid && (resend.tag == reissue_check_tag)) ||
                        ((out_count != 2'd0) && out_head.reissue && (out_head.tag == reissue_check_tag)) ||
                        ((out_count == 2'd2) && out_second.reissue && (out_second.tag == reissue_check_tag));
    for (int e = 0; e < 4; e++) begin
      if ((3'(e) < reissue_count) && (reissue_queue[e][17:10] == reissue_check_tag))
        reissue_check_hit = 1'b1;
    end
  end

  // Count transfers and report the sends that set a tag's age
  always_ff @(posedge clk) begin
    if (rst) begin
      event_issue   <= 1'b0;
      event_reissue <= 1'b0;
      sent_valid    <= 1'b0;
    end else begin
      event_issue   <= out_pop;
      event_reissue <= out_pop && out_head.reissue;
      sent_valid    <= out_pop && (out_head.last || out_head.reissue);
    end
  end

  always_ff @(posedge clk) begin
    sent_tag     <= out_head.tag;
    sent_reissue <= out_head.reissue;
  end

  // Quiet wait after a core reset: no new send leaves while the ticks since
  // the reset are below QUIET_INTERVAL as it stands, so a value written at any
  // time before WINDOWS_READY applies. The count saturates at 65,535, the
  // largest value the register holds.
  logic [15:0] since_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset  <= 16'd0;
      quiet_active <= 1'b1;
    end else begin
      if (tb_tick && (since_reset != 16'hffff))
        since_reset <= since_reset + 16'd1;
      quiet_active <= since_reset < cfg_quiet_interval;
    end
  end

  // Quarantine clock: a flip every QUIET_INTERVAL. Its first period counts
  // every tick from the reset; afterwards it pauses while cpl_in_ready is low,
  // so an acknowledgement held outside the block cannot outlive its
  // quarantine. A value written during a period applies to that period.
  logic [15:0] quiet_count;
  logic        first_period;
  logic        quarantine_paused;
  logic        quiet_tick;
  logic        quiet_reached;

  always_ff @(posedge clk) begin
    if (rst)
      quarantine_paused <= 1'b0;
    else
      quarantine_paused <= !cpl_in_ready;
  end

  assign quiet_tick    = tb_tick && (first_period || !quarantine_paused);
  assign quiet_reached = ({1'b0, quiet_count} + 17'(quiet_tick)) >= {1'b0, cfg_quiet_interval};
  assign flip          = quiet_reached && (quiet_tick || first_period);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count  <= 16'd0;
      first_period <= 1'b1;
    end else begin
      if (flip) begin
        quiet_count  <= 16'd0;
        first_period <= 1'b0;
      end else if (quiet_tick) begin
        quiet_count <= quiet_count + 16'd1;
      end
    end
  end

  // Quarantine queue, in release order
  logic [QUARANTINE_DEPTH-1:0][4:0] quarantine_port;
  logic [QUARANTINE_DEPTH-1:0][4:0] quarantine_itag;
  logic [6:0]  quarantine_head;
  logic [6:0]  quarantine_tail;
  logic [6:0]  quarantine_recent;
  logic [6:0]  quarantine_old;
  logic [6:0]  quarantine_count;
  logic [6:0]  quarantine_reserved;
  logic [6:0]  quarantine_count_next;
  logic [6:0]  quarantine_reserved_next;
  logic        quarantine_push0;
  logic        quarantine_push1;
  logic        quarantine_expire;
  logic [4:0]  expire_port;
  logic [4:0]  expire_itag;

  assign quarantine_push0  = release0_valid && release0_quarantine;
  assign quarantine_push1  = release1_valid && release1_quarantine;
  assign expire_port       = quarantine_port[quarantine_head[5:0]];
  assign expire_itag       = quarantine_itag[quarantine_head[5:0]];

  // Each flip marks the queue's tail; entries older than the mark of the flip
  // before return, between Q and 2Q after their release. They return through
  // the second release path when it is idle.
  assign quarantine_expire = (quarantine_head != quarantine_old) && !release1_valid;

  // A slot is reserved when a target is first reissued or dropped; the release that quarantines it uses the slot
  assign quarantine_count_next    = quarantine_count + 7'(quarantine_push0) + 7'(quarantine_push1) - 7'(quarantine_expire);
  assign quarantine_reserved_next = quarantine_reserved + 7'(quarantine_reserve) - 7'(quarantine_push0) - 7'(quarantine_push1);

  always_ff @(posedge clk) begin
    if (rst) begin
      quarantine_head     <= 7'd0;
      quarantine_tail     <= 7'd0;
      quarantine_recent   <= 7'd0;
      quarantine_old      <= 7'd0;
      quarantine_count    <= 7'd0;
      quarantine_reserved <= 7'd0;
      quarantine_room     <= 1'b0;
    end else begin
      quarantine_head     <= quarantine_head + 7'(quarantine_expire);
      quarantine_tail     <= quarantine_tail + 7'(quarantine_push0) + 7'(quarantine_push1);
      if (flip) begin
        quarantine_recent <= quarantine_tail;
        quarantine_old    <= quarantine_recent;
      end
      quarantine_count    <= quarantine_count_next;
      quarantine_reserved <= quarantine_reserved_next;
      quarantine_room     <= (quarantine_count_next + quarantine_reserved_next) < 7'(QUARANTINE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUARANTINE_DEPTH; e++) begin
      if (quarantine_push0 && (6'(e) == quarantine_tail[5:0])) begin
        quarantine_port[e] <= release0_port;
        quarantine_itag[e] <= release0_itag;
      end else if (quarantine_push1 && (6'(e) == (quarantine_tail[5:0] + 6'(quarantine_push0)))) begin
        quarantine_port[e] <= release1_port;
        quarantine_itag[e] <= release1_itag;
      end
    end
  end

  // An ITAG in the queue is still in use but takes no acknowledgement
  logic [QUARANTINE_DEPTH-1:0][5:0] quarantine_offset;

  always_comb begin
    check_quarantined = 1'b0;
    for (int e = 0; e < QUARANTINE_DEPTH; e++) begin
      quarantine_offset[e] = 6'(e) - quarantine_head[5:0];
      if (({1'b0, quarantine_offset[e]} < quarantine_count) &&
          (quarantine_port[e] == check_port) && (quarantine_itag[e] == check_itag))
        check_quarantined = 1'b1;
    end
  end

  // ITAG busy map: a draw sets, a release or an expired quarantine clears
  logic [31:0]       release0_bit;
  logic [31:0]       release1_bit;
  logic              free1_valid;
  logic [4:0]        free1_port;
  logic [31:0][31:0] draw_hit;
  logic [31:0][31:0] free_hit;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      release0_bit[k] = (release0_itag == 5'(k));
      release1_bit[k] = ((release1_valid ? release1_itag : expire_itag) == 5'(k));
    end
    for (int p = 0; p < 32; p++) begin
      draw_hit[p] = (send_new && target_hot[p]) ? draw_bit : 32'd0;
      free_hit[p] = ((release0_valid && !release0_quarantine && (release0_port == 5'(p))) ? release0_bit : 32'd0) |
                    ((free1_valid && (free1_port == 5'(p))) ? release1_bit : 32'd0);
    end
  end

  assign free1_valid = release1_valid ? !release1_quarantine : quarantine_expire;
  assign free1_port  = release1_valid ? release1_port : expire_port;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= '0;
    else
      busy <= draw_hit | (busy & ~free_hit);
  end

  assign itag_busy = busy;

  for (genvar p = 0; p < 32; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst)
        last_itag[p] <= 5'd31;
      else if (send_new && target_hot[p])
        last_itag[p] <= draw_itag;
    end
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

  // An ITAG is never drawn while in use
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(send_new) || (port_free[draw_itag]));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(count != 2'd0) || (target_hot == (32'd1 << target_port)));

  // Releases only return ITAGs in use, and the quarantine queue never overflows
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(release0_valid) || (busy[release0_port][release0_itag]));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(release1_valid) || (busy[release1_port][release1_itag]));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (quarantine_count + quarantine_reserved) <= 7'(QUARANTINE_DEPTH));
`endif

endmodule
