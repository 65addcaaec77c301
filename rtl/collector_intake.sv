// Completion intake and unroll
module collector_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Completion port
  input  logic         cpl_in_valid,
  output logic         cpl_in_ready,
  input  logic [255:0] cpl_in_data,

  // Registered drain counts and the completion stop
  input  logic [383:0] drain_count,
  input  logic         cpl_stop,

  // Acknowledgement at the head
  input  logic         take,
  output logic         ack_valid,
  output logic [4:0]   ack_port,
  output logic [4:0]   ack_itag,
  output logic [2:0]   ack_cc,
  output logic [11:0]  ack_stamp,
  output logic         ack_drained,

  output logic         event_malformed
);

  typedef struct packed {
    logic [15:0] code;
    logic [31:0] vector;
    logic [2:0]  cc;
    logic [4:0]  port;
    logic [11:0] stamp;
  } entry_t;

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (bits[b])
        index = 5'(b);
    end
    return index;
  endfunction

  // More than one bit set, as a tree of pairs
  function automatic logic several(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] many;
    any  = bits;
    many = 32'd0;
    for (int width = 1; width < 32; width = width * 2) begin
      for (int b = 0; b < 32; b = b + 2 * width) begin
        many[b] = many[b] || many[b + width] || (any[b] && any[b + width]);
        any[b]  = any[b] || any[b + width];
      end
    end
    return many[0];
  endfunction

  entry_t      head;
  entry_t      second;
  entry_t      incoming;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [31:0] taken;
  logic [31:0] remaining;
  logic [31:0] remaining_after;
  logic        format_ok;
  logic        push;
  logic        pop;

  // Capture the fields used downstream
  assign incoming.code   = cpl_in_data[15:0];
  assign incoming.vector = cpl_in_data[63:32];
  assign incoming.cc     = cpl_in_data[66:64];
  assign incoming.port   = cpl_in_data[132:128];
  assign incoming.stamp  = cpl_in_data[155:144];

  // Check the head and pick its lowest ITAG
  assign format_ok       = (head.code == {inv_pkg::CPL_MSG_CODE, inv_pkg::CPL_FMT_TYPE}) && (head.vector != 32'd0);
  assign remaining       = head.vector & ~taken;
  assign ack_itag        = lowest_index(remaining);
  assign remaining_after = remaining & ~(32'd1 << ack_itag);
  assign ack_valid       = (count != 2'd0) && format_ok;
  assign ack_port        = head.port;
  assign ack_cc          = head.cc;
  assign ack_stamp       = head.stamp;

  // Pop after the last ITAG or a malformed completion
  assign push       = cpl_in_valid && cpl_in_ready;
  assign pop        = (count != 2'd0) && (!format_ok || (take && (remaining_after == 32'd0)));
  assign count_next = count + 2'(push) - 2'(pop);

  // A completion with n ITAG bits keeps the port closed for n - 1 cycles, so
  // that each acknowledgement is merged in the cycles right after its
  // transfer: the port is ready only while at most one acknowledgement will
  // wait. The bit count of the incoming vector is the only logic between
  // cpl_in and a flop.
  logic one_waiting;
  logic ready;

  // Close the port whenever cpl_stop is high, so that no completion is taken
  // while the staging memory is full. The issue unit's quarantine clock then
  // pauses for the answers held here. The gate after the two flops is the
  // only logic on this output.
  assign cpl_in_ready = ready && !cpl_stop;

  always_comb begin
    if (count_next == 2'd0)
      one_waiting = 1'b1;
    else if (count_next == 2'd2)
      one_waiting = 1'b0;
    else if (count == 2'd2)
      one_waiting = !several(second.vector);
    else if ((count == 2'd1) && !pop)
      one_waiting = !several(take ? remaining_after : remaining);
    else
      one_waiting = !several(incoming.vector);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count           <= 2'd0;
      ready           <= 1'b0;
      taken           <= 32'd0;
      event_malformed <= 1'b0;
    end else begin
      count           <= count_next;
      ready           <= one_waiting;
      event_malformed <= (count != 2'd0) && !format_ok;
      if (pop)
        taken <= 32'd0;
      else if (take)
        taken <= taken | (32'd1 << ack_itag);
    end
  end

  // Queue registers are clocked only when loaded
  logic head_load;
  logic second_load;
  logic head_clock;
  logic second_clock;

  assign head_load   = pop || (push && (count == 2'd0));
  assign second_load = push && (pop || (count == 2'd1));

  // Drain state of both entries, compared every cycle and kept once seen. An
  // entry is first compared in the cycle after its transfer, against the
  // count of the transfer cycle, and the count may run on freely after that.
  logic head_drained;
  logic second_drained;
  logic head_drained_now;
  logic second_drained_now;

  assign head_drained_now   = ((drain_count[12 * head.port +: 12] - head.stamp) < 12'd2048);
  assign second_drained_now = ((drain_count[12 * second.port +: 12] - second.stamp) < 12'd2048);
  assign ack_drained        = head_drained || head_drained_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_drained   <= 1'b0;
      second_drained <= 1'b0;
    end else begin
      if (head_load)
        head_drained <= (count == 2'd2) && (second_drained || second_drained_now);
      else
        head_drained <= ack_drained;
      if (second_load)
        second_drained <= 1'b0;
      else
        second_drained <= second_drained || second_drained_now;
    end
  end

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

  always_ff @(posedge head_clock)
    head <= (count == 2'd2) ? second : incoming;

  always_ff @(posedge second_clock)
    second <= incoming;

endmodule
