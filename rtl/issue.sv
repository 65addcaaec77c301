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

  // ITAG map entry of a new draw, and the outstanding ITAGs
  output logic          map_write_valid,
  output logic [4:0]    map_write_port,
  output logic [4:0]    map_write_itag,
  output logic [7:0]    map_write_tag,
  output logic [1023:0] itag_outstanding,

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

  localparam logic [1:0] STATE_FREE = 2'b00;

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

  // ITAG state: free, outstanding, or quarantined in epoch 0 or 1
  logic [31:0][31:0][1:0] itag_state;
  logic [31:0][4:0] last_itag;
  logic       epoch;
  logic       flip;

  // ---------------------------------------------------------------
  // Request queue, head first
  // ---------------------------------------------------------------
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
  logic [31:0] next_mask;

  assign incoming.tag  = req_tag;
  assign incoming.mask = req_mask;
  assign incoming.req  = req_data;
  assign push          = req_valid && req_ready;

  // ---------------------------------------------------------------
  // Round-robin ITAG draw for the head's lowest remaining port
  // ---------------------------------------------------------------
  logic [31:0] port_free;
  logic [31:0] port_above;
  logic [31:0] port_free_above;
  logic [4:0]  draw_itag;
  logic        send_new;
  logic        send_reissue;
  logic        out_room;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      port_free[i]  = (itag_state[target_port][i] == STATE_FREE);
      port_above[i] = (5'(i) > last_itag[target_port]);
    end
  end

  assign port_free_above = port_free & port_above;
  assign draw_itag       = (port_free_above != 32'd0) ? lowest_index(port_free_above) : lowest_index(port_free);

  // Reissues go ahead of new sends
  assign send_new        = (count != 2'd0) && (port_free != 32'd0) && out_room && !quiet_active && !send_reissue;
  assign remaining_after = remaining & ~(32'd1 << target_port);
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
    end else if (send_new) begin
      remaining   <= remaining_after;
      target_port <= lowest_index(remaining_after);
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

  // ---------------------------------------------------------------
  // Reissues: read the descriptor, then send with the original ITAG
  // ---------------------------------------------------------------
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

  // ---------------------------------------------------------------
  // Output queue of two, the port driven from the head register
  // ---------------------------------------------------------------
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

  // ---------------------------------------------------------------
  // Quiet wait after reset and the quarantine epochs
  // ---------------------------------------------------------------
  logic [15:0] quiet_count;

  // The wait after reset is always the reset value of QUIET_INTERVAL
  assign flip = tb_tick && ((quiet_count + 16'd1) >= (quiet_active ? 16'd256 : cfg_quiet_interval));

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count  <= 16'd0;
      quiet_active <= 1'b1;
      epoch        <= 1'b0;
    end else begin
      if (flip) begin
        quiet_count  <= 16'd0;
        quiet_active <= 1'b0;
        epoch        <= !epoch;
      end else if (tb_tick) begin
        quiet_count <= quiet_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // ITAG state updates
  // ---------------------------------------------------------------
  logic [31:0][31:0] state_high;
  logic [31:0][31:0] state_low;
  logic [31:0]       draw_bit;
  logic [31:0]       release0_bit;
  logic [31:0]       release1_bit;
  logic [31:0][31:0] draw_hit;
  logic [31:0][31:0] release_hit;
  logic [31:0][31:0] quarantine_hit;

  // Per-port vectors of this cycle's draw and releases
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      draw_bit[k]     = (draw_itag == 5'(k));
      release0_bit[k] = (release0_itag == 5'(k));
      release1_bit[k] = (release1_itag == 5'(k));
    end
    for (int p = 0; p < 32; p++) begin
      draw_hit[p]       = (send_new && (target_port == 5'(p))) ? draw_bit : 32'd0;
      release_hit[p]    = ((release0_valid && (release0_port == 5'(p))) ? release0_bit : 32'd0) |
                          ((release1_valid && (release1_port == 5'(p))) ? release1_bit : 32'd0);
      quarantine_hit[p] = ((release0_valid && release0_quarantine && (release0_port == 5'(p))) ? release0_bit : 32'd0) |
                          ((release1_valid && release1_quarantine && (release1_port == 5'(p))) ? release1_bit : 32'd0);
    end
  end

  // Draws only take free ITAGs and releases only outstanding ones; a
  // quarantined ITAG is freed at the second epoch flip after its release
  for (genvar p = 0; p < 32; p++) begin : g_port
    for (genvar i = 0; i < 32; i++) begin : g_itag
      logic keep;

      assign keep = !release_hit[p][i] && !(flip && state_high[p][i] && (state_low[p][i] != epoch));

      always_ff @(posedge clk) begin
        if (rst) begin
          state_high[p][i] <= 1'b0;
          state_low[p][i]  <= 1'b0;
        end else begin
          state_high[p][i] <= quarantine_hit[p][i] || (state_high[p][i] && keep);
          state_low[p][i]  <= draw_hit[p][i] || (quarantine_hit[p][i] && epoch) || (state_low[p][i] && keep);
        end
      end

      assign itag_state[p][i]             = {state_high[p][i], state_low[p][i]};
      assign itag_outstanding[32 * p + i] = !state_high[p][i] && state_low[p][i];
    end

    always_ff @(posedge clk) begin
      if (rst)
        last_itag[p] <= 5'd31;
      else if (send_new && (target_port == 5'(p)))
        last_itag[p] <= draw_itag;
    end
  end

  // An ITAG is never drawn while outstanding or quarantined
  assert property (@(posedge clk) disable iff (rst) !(send_new) || (port_free[draw_itag]));

  // Releases only return outstanding ITAGs
  assert property (@(posedge clk) disable iff (rst) !(release0_valid) || (itag_outstanding[{release0_port, release0_itag}]));
  assert property (@(posedge clk) disable iff (rst) !(release1_valid) || (itag_outstanding[{release1_port, release1_itag}]));

endmodule
