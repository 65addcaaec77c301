// Upstream completion queue and output
module cpl_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  cfg_function_id,

  // Finished tags from both merge lanes
  input  logic         done0_valid,
  input  logic [15:0]  done0_requester_id,
  input  logic [4:0]   done0_host_itag,
  input  logic         done0_timed_out,
  input  logic         done1_valid,
  input  logic [15:0]  done1_requester_id,
  input  logic [4:0]   done1_host_itag,
  input  logic         done1_timed_out,

  // Requests with no target
  input  logic         empty_valid,
  input  logic [15:0]  empty_requester_id,
  input  logic [4:0]   empty_host_itag,

  // Staging nearly full: stop acknowledgements and requests
  output logic         cpl_stop,

  // Completion out
  output logic         cpl_out_valid,
  input  logic         cpl_out_ready,
  output logic [127:0] cpl_out_data,

  output logic         event_cpl_sent
);

  localparam int QUEUE_DEPTH = 8;
  localparam int STAGE_WORDS = 128;

  typedef struct packed {
    logic [15:0] function_id;
    logic [15:0] requester_id;
    logic [4:0]  host_itag;
    logic        timed_out;
  } record_t;

  typedef struct packed {
    logic [15:0] function_id;
    logic [31:0] itag_vector;
    logic [15:0] requester_id;
    logic        timed_out;
  } output_t;

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 31; b >= 0; b--) begin
      if (bits[b])
        index = 5'(b);
    end
    return index;
  endfunction

  function automatic logic [127:0] formed(input record_t record);
    return {31'd0, record.timed_out, record.requester_id, 13'd0, 3'd1, 32'd1 << record.host_itag,
            record.function_id, inv_pkg::CPL_MSG_CODE, inv_pkg::CPL_FMT_TYPE};
  endfunction

  function automatic record_t parsed(input logic [127:0] completion);
    record_t record;
    record.function_id  = completion[31:16];
    record.requester_id = completion[95:80];
    record.host_itag    = lowest_index(completion[63:32]);
    record.timed_out    = completion[96];
    return record;
  endfunction

  function automatic output_t expanded(input record_t record);
    output_t out;
    out.function_id  = record.function_id;
    out.itag_vector  = 32'd1 << record.host_itag;
    out.requester_id = record.requester_id;
    out.timed_out    = record.timed_out;
    return out;
  endfunction

  // Incoming records in formation order
  logic [2:0] in_valid;
  record_t [2:0] in_record;

  assign in_valid[0]               = done0_valid;
  assign in_record[0].function_id  = cfg_function_id;
  assign in_record[0].requester_id = done0_requester_id;
  assign in_record[0].host_itag    = done0_host_itag;
  assign in_record[0].timed_out    = done0_timed_out;
  assign in_valid[1]               = done1_valid;
  assign in_record[1].function_id  = cfg_function_id;
  assign in_record[1].requester_id = done1_requester_id;
  assign in_record[1].host_itag    = done1_host_itag;
  assign in_record[1].timed_out    = done1_timed_out;
  assign in_valid[2]               = empty_valid;
  assign in_record[2].function_id  = cfg_function_id;
  assign in_record[2].requester_id = empty_requester_id;
  assign in_record[2].host_itag    = empty_host_itag;
  assign in_record[2].timed_out    = 1'b0;

  // State of the queue stages, oldest first: output, head buffer, staging, input queue
  record_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  record_t [3:0] buffer;
  logic [2:0] buffer_count;
  logic [6:0] stage_write;
  logic [6:0] stage_read;
  logic [7:0] stage_words;
  logic       read_inflight;
  logic [1:0] out_count;

  logic       out_room;
  logic       staged;
  logic       push_buffer;
  logic       push_queue;
  logic       push_direct;
  logic       spill;
  logic       stage_read_enable;
  logic       stage_write_enable;
  logic [2:0] buffer_after_pop;

  assign out_room = (out_count <= 2'd1);
  assign staged   = (stage_words != 8'd0) || (buffer_count != 3'd0) || read_inflight;

  // Spill pairs to the staging memory once the queue backs up
  assign stage_read_enable  = (stage_words != 8'd0) && !read_inflight && (buffer_after_pop <= 3'd2);
  assign stage_write_enable = spill;
  assign spill              = (queue_count >= 4'd2) && (staged || (queue_count >= 4'd4)) &&
                              (stage_words < 8'(STAGE_WORDS)) &&
                              !(stage_read_enable && (stage_read[0] == stage_write[0]));

  // One record a cycle to the output, oldest stage first
  assign push_buffer      = out_room && (buffer_count != 3'd0);
  assign push_queue       = out_room && !staged && (queue_count != 4'd0) && !spill;
  assign push_direct      = out_room && !staged && (queue_count == 4'd0) && (in_valid[0] || in_valid[1] || in_valid[2]);
  assign buffer_after_pop = buffer_count - 3'(push_buffer);

  // Pick the direct record and queue the rest in order
  logic [2:0] direct_taken;
  record_t direct_record;

  always_comb begin
    direct_taken[0] = push_direct && in_valid[0];
    direct_taken[1] = push_direct && in_valid[1] && !in_valid[0];
    direct_taken[2] = push_direct && in_valid[2] && !in_valid[0] && !in_valid[1];
    direct_record   = in_valid[0] ? in_record[0] : (in_valid[1] ? in_record[1] : in_record[2]);
  end

  logic [2:0][2:0] queue_write_index;
  logic [2:0] queue_write;
  logic [3:0] queue_added;
  logic [3:0] queue_count_next;

  assign queue_count_next = queue_count + queue_added - 4'(push_queue) - (spill ? 4'd2 : 4'd0);

  always_comb begin
    queue_added = 4'd0;
    for (int j = 0; j < 3; j++) begin
      queue_write[j]       = in_valid[j] && !direct_taken[j];
      queue_write_index[j] = queue_read + queue_count[2:0] + queue_added[2:0];
      if (queue_write[j])
        queue_added = queue_added + 4'd1;
    end
  end

  // Each queue entry is clocked only when written
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic    entry_write;
    logic    entry_clock;
    record_t entry_value;

    always_comb begin
      entry_write = 1'b0;
      entry_value = in_record[2];
      for (int j = 2; j >= 0; j--) begin
        if (queue_write[j] && (queue_write_index[j] == 3'(e))) begin
          entry_write = 1'b1;
          entry_value = in_record[j];
        end
      end
    end

    inv_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    record_t entry_stored;

    always_ff @(posedge entry_clock)
      entry_stored <= entry_value;

    assign queue[e] = entry_stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_read  <= queue_read + 3'(push_queue) + (spill ? 3'd2 : 3'd0);
      queue_count <= queue_count_next;
    end
  end

  // Staging memory, two completions a word, banks taken alternately
  logic [1:0][255:0] stage_rd_data;
  logic [1:0] stage_en;
  logic [1:0] stage_wr_en;
  logic [1:0][5:0] stage_addr;
  logic [255:0] stage_wr_data;
  logic         read_bank;

  assign stage_wr_data = {formed(queue[queue_read + 3'd1]), formed(queue[queue_read])};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stage_en[b]    = 1'b0;
      stage_wr_en[b] = 1'b0;
      stage_addr[b]  = stage_write[6:1];
      if (stage_read_enable && (stage_read[0] == 1'(b))) begin
        stage_en[b]   = 1'b1;
        stage_addr[b] = stage_read[6:1];
      end else if (stage_write_enable && (stage_write[0] == 1'(b))) begin
        stage_en[b]    = 1'b1;
        stage_wr_en[b] = 1'b1;
      end
    end
  end

  inv_sram_ram64x256 u_cpl_stage0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (stage_en[0]),
    .wr_en   (stage_wr_en[0]),
    .addr    (stage_addr[0]),
    .wr_data (stage_wr_data),
    .rd_data (stage_rd_data[0])
  );

  inv_sram_ram64x256 u_cpl_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (stage_en[1]),
    .wr_en   (stage_wr_en[1]),
    .addr    (stage_addr[1]),
    .wr_data (stage_wr_data),
    .rd_data (stage_rd_data[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write   <= 7'd0;
      stage_read    <= 7'd0;
      stage_words   <= 8'd0;
      read_inflight <= 1'b0;
    end else begin
      stage_write   <= stage_write + 7'(stage_write_enable);
      stage_read    <= stage_read + 7'(stage_read_enable);
      stage_words   <= stage_words + 8'(stage_write_enable) - 8'(stage_read_enable);
      read_inflight <= stage_read_enable;
    end
  end

  always_ff @(posedge clk)
    read_bank <= stage_read[0];

  // Head buffer, filled two records at a time from the staging memory
  record_t read_low;
  record_t read_high;

  assign read_low  = parsed(stage_rd_data[read_bank][127:0]);
  assign read_high = parsed(stage_rd_data[read_bank][255:128]);

  for (genvar e = 0; e < 4; e++) begin : g_buffer
    logic    entry_low;
    logic    entry_high;
    logic    entry_clock;

    assign entry_low  = read_inflight && (buffer_after_pop[1:0] == 2'(e));
    assign entry_high = read_inflight && ((buffer_after_pop[1:0] + 2'd1) == 2'(e));

    inv_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_buffer || entry_low || entry_high),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    record_t entry_stored;

    always_ff @(posedge entry_clock) begin
      if (entry_low)
        entry_stored <= read_low;
      else if (entry_high)
        entry_stored <= read_high;
      else
        entry_stored <= buffer[(e < 3) ? e + 1 : 3];
    end

    assign buffer[e] = entry_stored;
  end

  always_ff @(posedge clk) begin
    if (rst)
      buffer_count <= 3'd0;
    else
      buffer_count <= buffer_after_pop + (read_inflight ? 3'd2 : 3'd0);
  end

  // Output queue of two, the port driven from the head register
  output_t out_head;
  output_t out_second;
  output_t out_new;
  logic    out_push;
  logic    out_pop;

  assign out_push = push_buffer || push_queue || push_direct;
  assign out_pop  = cpl_out_valid && cpl_out_ready;

  always_comb begin
    if (push_buffer)
      out_new = expanded(buffer[0]);
    else if (push_queue)
      out_new = expanded(queue[queue_read]);
    else
      out_new = expanded(direct_record);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count     <= 2'd0;
      cpl_out_valid <= 1'b0;
    end else begin
      out_count     <= out_count + 2'(out_push) - 2'(out_pop);
      cpl_out_valid <= ((out_count + 2'(out_push) - 2'(out_pop)) != 2'd0);
    end
  end

  logic out_head_clock;
  logic out_second_clock;

  inv_clock_gate u_out_head_gate (
    .clk       (clk),
    .enable    (out_pop || (out_push && (out_count == 2'd0))),
    .scan_en   (scan_en),
    .gated_clk (out_head_clock)
  );

  inv_clock_gate u_out_second_gate (
    .clk       (clk),
    .enable    (out_push && !out_pop && (out_count == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (out_second_clock)
  );

  always_ff @(posedge out_head_clock)
    out_head <= (out_count == 2'd2) ? out_second : out_new;

  always_ff @(posedge out_second_clock)
    out_second <= out_new;

  assign cpl_out_data = {31'd0, out_head.timed_out, out_head.requester_id, 13'd0, 3'd1, out_head.itag_vector,
                         out_head.function_id, inv_pkg::CPL_MSG_CODE, inv_pkg::CPL_FMT_TYPE};

  // Stop intake once 256 completions wait. At most ten more come after that,
  // and 14 places are left. The input queue stops intake at four. It then
  // holds at most three, takes three more in that cycle and five from the
  // pipeline over the next three, since the primary lane is three stages deep,
  // the replay lane two and the empty-mask path none. A staging read never
  // comes in two cycles running, so a pair spills in one of those three
  // cycles and the queue peaks at exactly eight, its depth.
  logic [8:0] held_total;

  assign held_total = {stage_words, 1'b0} + 9'(queue_count) + 9'(buffer_count) + 9'(out_count) +
                      (read_inflight ? 9'd2 : 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_stop       <= 1'b1;
      event_cpl_sent <= 1'b0;
    end else begin
      cpl_stop       <= (held_total >= 9'd256) || (queue_count_next >= 4'd4);
      event_cpl_sent <= out_pop;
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

  // A queue entry is written only once it has been read
  logic [QUEUE_DEPTH-1:0] entry_unread;
  logic [QUEUE_DEPTH-1:0] entry_read;
  logic [QUEUE_DEPTH-1:0] entry_written;

  always_comb begin
    entry_read    = '0;
    entry_written = '0;
    if (push_queue || spill)
      entry_read[queue_read] = 1'b1;
    if (spill)
      entry_read[queue_read + 3'd1] = 1'b1;
    for (int j = 0; j < 3; j++) begin
      if (queue_write[j])
        entry_written[queue_write_index[j]] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      entry_unread <= '0;
    else
      entry_unread <= (entry_unread & ~entry_read) | entry_written;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) ((entry_written & entry_unread & ~entry_read) == '0));
`endif

endmodule
