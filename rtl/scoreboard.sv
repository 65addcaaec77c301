// Tag scoreboard and descriptor store
module scoreboard
  import inv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Requests with their target masks
  input  logic        tgt_valid,
  output logic        tgt_ready,
  input  logic [31:0] tgt_mask,
  input  inv_req_t    tgt_req,

  // Initial mask word of a new tag
  output logic        init_valid,
  output logic [7:0]  init_tag,
  output logic [31:0] init_mask,
  output logic [15:0] init_requester_id,
  output logic [4:0]  init_host_itag,
  input  logic        init_ready,

  // New request for the issue unit
  output logic        issue_valid,
  output logic [7:0]  issue_tag,
  output logic [31:0] issue_mask,
  output inv_req_t    issue_req,
  input  logic        issue_ready,

  // Request with no target, straight to the completion queue
  output logic        empty_valid,
  output logic [15:0] empty_requester_id,
  output logic [4:0]  empty_host_itag,
  input  logic        cpl_stop,

  // Descriptor read for a reissue, data in the next cycle
  input  logic        desc_read_valid,
  input  logic [7:0]  desc_read_tag,
  output inv_req_t    desc_read_req,

  // Finished tags
  input  logic        free0_valid,
  input  logic [7:0]  free0_tag,
  input  logic        free1_valid,
  input  logic [7:0]  free1_tag,

  output logic        tags_idle
);

  typedef struct packed {
    logic [31:0] mask;
    inv_req_t    req;
  } request_t;

  function automatic logic [3:0] lowest_index16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b])
        index = 4'(b);
    end
    return index;
  endfunction

  // Input queue of two requests
  request_t    head;
  request_t    second;
  request_t    incoming;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;

  assign incoming.mask = tgt_mask;
  assign incoming.req  = tgt_req;
  assign push          = tgt_valid && tgt_ready;

  // Two-level first-free search over 16 groups of 16 tags
  logic [255:0] free_map;
  logic [15:0]  group_free;
  logic [3:0]   group;
  logic [15:0]  group_map;
  logic [7:0]   new_tag;
  logic         tag_available;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_free[g] = (free_map[16 * g +: 16] != 16'd0);
  end

  assign group         = lowest_index16(group_free);
  assign group_map     = free_map[16 * group +: 16];
  assign new_tag       = {group, lowest_index16(group_map)};
  assign tag_available = (group_free != 16'd0);

  // Allocate, or pass an empty request on; a descriptor read for a reissue holds both
  logic head_valid;
  logic head_empty;
  logic allocate;
  logic pass_empty;

  assign head_valid = (count != 2'd0);
  assign head_empty = (head.mask == 32'd0);
  assign allocate   = head_valid && !head_empty && tag_available && init_ready && issue_ready && !cpl_stop && !desc_read_valid;
  assign pass_empty = head_valid && head_empty && !cpl_stop;
  assign pop        = allocate || pass_empty;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= 2'd0;
      tgt_ready <= 1'b0;
    end else begin
      count     <= count_next;
      tgt_ready <= (count_next <= 2'd1);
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

  always_ff @(posedge head_clock)
    head <= (count == 2'd2) ? second : incoming;

  always_ff @(posedge second_clock)
    second <= incoming;

  // Free map: allocation clears, finished tags set
  logic [255:0] free_set;
  logic [255:0] allocate_clear;

  assign free_set       = (free0_valid ? (256'd1 << free0_tag) : 256'd0) | (free1_valid ? (256'd1 << free1_tag) : 256'd0);
  assign allocate_clear = allocate ? (256'd1 << new_tag) : 256'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map  <= {256{1'b1}};
      tags_idle <= 1'b1;
    end else begin
      free_map  <= (free_map & ~allocate_clear) | free_set;
      tags_idle <= (free_map == {256{1'b1}}) && !allocate;
    end
  end

  // Outputs of the allocation
  assign init_valid         = allocate;
  assign init_tag           = new_tag;
  assign init_mask          = head.mask;
  assign init_requester_id  = head.req.requester_id;
  assign init_host_itag     = head.req.host_itag;
  assign issue_valid        = allocate;
  assign issue_tag          = new_tag;
  assign issue_mask         = head.mask;
  assign issue_req          = head.req;
  assign empty_valid        = pass_empty;
  assign empty_requester_id = head.req.requester_id;
  assign empty_host_itag    = head.req.host_itag;

  // Descriptor banks, written at allocation and read for reissues
  logic        desc_enable;
  logic        desc_write;
  logic [7:0]  desc_address;
  logic [63:0] desc_word0;
  logic [63:0] desc_word1;
  logic [63:0] desc_read0;
  logic [63:0] desc_read1;

  assign desc_enable  = allocate || desc_read_valid;
  assign desc_write   = allocate;
  assign desc_address = desc_read_valid ? desc_read_tag : new_tag;
  assign desc_word0   = {10'd0, head.req.global_inv, head.req.size, head.req.address};
  assign desc_word1   = {25'd0, head.req.device_id, head.req.privileged, head.req.execute, head.req.pasid_present, head.req.pasid};

  inv_sram_ram256x64 u_desc_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (desc_enable),
    .wr_en   (desc_write),
    .addr    (desc_address),
    .wr_data (desc_word0),
    .rd_data (desc_read0)
  );

  inv_sram_ram256x64 u_desc_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (desc_enable),
    .wr_en   (desc_write),
    .addr    (desc_address),
    .wr_data (desc_word1),
    .rd_data (desc_read1)
  );

  assign desc_read_req.address       = desc_read0[51:0];
  assign desc_read_req.size          = desc_read0[52];
  assign desc_read_req.global_inv    = desc_read0[53];
  assign desc_read_req.pasid         = desc_read1[19:0];
  assign desc_read_req.pasid_present = desc_read1[20];
  assign desc_read_req.execute       = desc_read1[21];
  assign desc_read_req.privileged    = desc_read1[22];
  assign desc_read_req.device_id     = desc_read1[38:23];
  assign desc_read_req.requester_id  = 16'd0;
  assign desc_read_req.host_itag     = 5'd0;

`ifndef SYNTHESIS
  // Simulation checks. They start once reset has acted, since the state
  // may start at any value and the reset comes through a synchronizer.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // A tag is never allocated twice
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(allocate) || (free_map[new_tag]));
`endif

endmodule
