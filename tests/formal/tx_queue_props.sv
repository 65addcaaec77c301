// Input queue of cpl_tx: no unread entry is overwritten

// Drive cpl_tx as the collector and the request path can. After cpl_stop rises, the empty-mask path stops in the
// same cycle, the replay lane after two cycles and the primary lane after three, since those are their depths
// behind the stop. Define ONE_STAGE_DEEPER to give every path one more stage, which must break the bound.
module tx_queue_harness (
  input logic clk,
  input logic primary,
  input logic replay,
  input logic empty,
  input logic out_ready
);
`ifdef ONE_STAGE_DEEPER
  localparam int EXTRA = 1;
`else
  localparam int EXTRA = 0;
`endif

  logic       rst;
  logic [1:0] boot = 2'd0;
  logic       stop;
  logic [4:0] stop_history;

  always_ff @(posedge clk)
    if (boot != 2'd3)
      boot <= boot + 2'd1;

  assign rst = (boot != 2'd3);

  always_ff @(posedge clk)
    if (rst)
      stop_history <= 5'b11111;
    else
      stop_history <= {stop_history[3:0], stop};

  logic         cpl_out_valid;
  logic [127:0] cpl_out_data;
  logic         sent;

  cpl_tx u_tx (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .cfg_function_id    (16'd0),
    .done0_valid        (primary && !stop_history[2 + EXTRA]),
    .done0_requester_id (16'd0),
    .done0_host_itag    (5'd0),
    .done0_timed_out    (1'b0),
    .done1_valid        (replay && !stop_history[1 + EXTRA]),
    .done1_requester_id (16'd0),
    .done1_host_itag    (5'd0),
    .done1_timed_out    (1'b0),
    .empty_valid        (empty && !(EXTRA ? stop_history[0] : stop)),
    .empty_requester_id (16'd0),
    .empty_host_itag    (5'd0),
    .cpl_stop           (stop),
    .cpl_out_valid      (cpl_out_valid),
    .cpl_out_ready      (out_ready),
    .cpl_out_data       (cpl_out_data),
    .event_cpl_sent     (sent)
  );
endmodule

// Track the unread entries and check each write
module tx_queue_check (
  input logic       clk,
  input logic       rst,
  input logic [2:0] queue_read,
  input logic [3:0] queue_count_next,
  input logic       push_queue,
  input logic       spill,
  input logic [2:0] queue_write,
  input logic [2:0][2:0] queue_write_index
);
  logic [7:0] unread;
  logic [7:0] read_now;
  logic [7:0] written;

  always_comb begin
    read_now = '0;
    written  = '0;
    if (push_queue || spill)
      read_now[queue_read] = 1'b1;
    if (spill)
      read_now[3'(queue_read + 3'd1)] = 1'b1;
    for (int j = 0; j < 3; j++)
      if (queue_write[j])
        written[queue_write_index[j]] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst)
      unread <= '0;
    else
      unread <= (unread & ~read_now) | written;

  always_comb
    if (!rst) begin
      assert ((written & unread & ~read_now) == 8'd0);
      assert (queue_count_next <= 4'd8);
    end

  // All eight entries are reachable
  always_comb
    if (!rst)
      cover (queue_count_next == 4'd8);
endmodule

bind cpl_tx tx_queue_check u_queue_check (
  .clk               (clk),
  .rst               (rst),
  .queue_read        (queue_read),
  .queue_count_next  (queue_count_next),
  .push_queue        (push_queue),
  .spill             (spill),
  .queue_write       (queue_write),
  .queue_write_index (queue_write_index)
);
