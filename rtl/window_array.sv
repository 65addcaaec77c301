// Address windows and target mask
module window_array
  import inv_pkg::*;
#(
  parameter int WINDOWS_PER_PORT = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request FIFO read
  input  logic        fifo_rd_ready,
  output logic        fifo_rd_en,
  input  inv_req_t    fifo_rd_req,

  // Window commit from the staging register
  input  logic        commit_valid,
  input  logic [4:0]  commit_port,
  input  logic [1:0]  commit_window,
  input  logic [43:0] stage_base,
  input  logic [43:0] stage_limit,
  input  logic        stage_enable,

  // Requests with their targets
  output logic        tgt_valid,
  input  logic        tgt_ready,
  output logic [31:0] tgt_mask,
  output inv_req_t    tgt_req
);

  localparam int WINDOWS = PORTS * WINDOWS_PER_PORT;
  localparam int QUEUE_DEPTH = 3;

  // Window w of port p is at index w * PORTS + p
  logic               stage_matches;
  logic [WINDOWS-1:0] window_match;

  // Pipeline
  logic               advance;
  logic               advance_next;
  logic               read_pending;
  logic [51:0]        request_page;
  logic [51:0]        size_mask;
  logic               range_valid;
  inv_req_t           range_req;
  logic [43:0]        range_start;
  logic [43:0]        range_end;
  logic               hit_valid;
  inv_req_t           hit_req;
  logic [WINDOWS-1:0] hits;
  logic [31:0]        hit_mask;

  // Output queue, head at entry 0
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [31:0]            queue_mask [QUEUE_DEPTH];
  inv_req_t               queue_req  [QUEUE_DEPTH];
  logic [1:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;

  // Decide a window's enable once, at commit
  assign stage_matches = stage_enable && (stage_base <= stage_limit);

  // Write a window through its own clock gate. The gate also opens in reset
  // so that every window comes out of reset disabled.
  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    logic        window_write;
    logic        window_clk;
    logic [43:0] base;
    logic [43:0] limit;
    logic        enable;

    assign window_write = rst ||
                          (commit_valid &&
                           (commit_port == 5'(window % PORTS)) &&
                           (commit_window == 2'(window / PORTS)));

    inv_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (window_write),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      base   <= stage_base;
      limit  <= stage_limit;
      enable <= stage_matches && !rst;
    end

    assign window_match[window] = enable && (range_start <= limit) && (range_end >= base);
  end

  // Advance the pipeline only while the queue has room for one more request
  assign queue_push = advance && hit_valid;
  assign queue_pop = queue_valid[0] && tgt_ready;
  assign advance_next = (3'(queue_count) + 3'(queue_push)) < 3'(QUEUE_DEPTH);
  assign fifo_rd_en = fifo_rd_ready && advance_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance      <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      advance      <= advance_next;
      read_pending <= fifo_rd_en;
    end
  end

  // Find the range in 1 MB units. With S set, every page bit up to and
  // including the lowest zero is covered.
  assign request_page = fifo_rd_req.address;

  assign size_mask = fifo_rd_req.size ? (request_page ^ (request_page + 52'd1)) : '0;

  always_ff @(posedge clk) begin
    if (rst)
      range_valid <= 1'b0;
    else if (advance)
      range_valid <= read_pending;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      range_req   <= fifo_rd_req;
      range_start <= request_page[51:8] & ~size_mask[51:8];
      range_end   <= request_page[51:8] | size_mask[51:8];
    end
  end

  // Compare every window
  always_ff @(posedge clk) begin
    if (rst)
      hit_valid <= 1'b0;
    else if (advance)
      hit_valid <= range_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      hit_req <= range_req;
      hits    <= window_match;
    end
  end

  // Merge the hits of each port
  always_comb begin
    hit_mask = '0;
    for (int window = 0; window < WINDOWS; window++)
      hit_mask[window % PORTS] = hit_mask[window % PORTS] | hits[window];
  end

  // Queue the results
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      case ({queue_push, queue_pop})
        2'b10:   queue_valid <= {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
        2'b01:   queue_valid <= {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_pop) begin
        if (queue_push && (entry == int'(queue_count) - 1)) begin
          queue_mask[entry] <= hit_mask;
          queue_req[entry]  <= hit_req;
        end else if (entry < QUEUE_DEPTH - 1) begin
          queue_mask[entry] <= queue_mask[entry+1];
          queue_req[entry]  <= queue_req[entry+1];
        end
      end else if (queue_push && (entry == int'(queue_count))) begin
        queue_mask[entry] <= hit_mask;
        queue_req[entry]  <= hit_req;
      end
    end
  end

  assign tgt_valid = queue_valid[0];
  assign tgt_mask = queue_mask[0];
  assign tgt_req = queue_req[0];

endmodule
