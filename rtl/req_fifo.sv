// Request FIFO
module req_fifo
  import inv_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,

  // Write side
  input  logic     wr_valid,
  input  inv_req_t wr_req,
  input  logic     wr_pending,
  output logic     space,

  // Read side, data in the cycle after rd_en
  input  logic     windows_ready,
  output logic     rd_ready,
  input  logic     rd_en,
  output inv_req_t rd_req,

  output logic     empty
);

  localparam int DEPTH = 32;
  localparam int WORD_BITS = 46;
  localparam int RECORD_BITS = 3 * WORD_BITS;

  logic [4:0]             wr_pointer;
  logic [4:0]             rd_pointer;
  logic [5:0]             count;
  logic [RECORD_BITS-1:0] wr_record;
  logic [RECORD_BITS-1:0] rd_record;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pointer <= '0;
      rd_pointer <= '0;
      count      <= '0;
    end else begin
      if (wr_valid)
        wr_pointer <= wr_pointer + 5'd1;
      if (rd_en)
        rd_pointer <= rd_pointer + 5'd1;
      count <= count + 6'(wr_valid) - 6'(rd_en);
    end
  end

  // Offer space one cycle ahead, counting an accepted request still on its
  // way in. Reads are left out so that no read path reaches the port.
  always_ff @(posedge clk) begin
    if (rst)
      space <= 1'b0;
    else
      space <= (count + 6'(wr_valid) + 6'(space)) < 6'(DEPTH);
  end

  assign rd_ready = (count != '0) && windows_ready;
  assign empty = (count == '0) && !wr_pending;

  // Store the record across three macros
  assign wr_record = {{(RECORD_BITS - REQ_BITS){1'b0}}, wr_req};
  assign rd_req = rd_record[REQ_BITS-1:0];

  inv_sram_rf32x46 u_fifo_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_pointer),
    .rd_data (rd_record[45:0]),
    .wr_en   (wr_valid),
    .wr_addr (wr_pointer),
    .wr_data (wr_record[45:0]),
    .wr_mask ({WORD_BITS{1'b1}})
  );

  inv_sram_rf32x46 u_fifo_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_pointer),
    .rd_data (rd_record[91:46]),
    .wr_en   (wr_valid),
    .wr_addr (wr_pointer),
    .wr_data (wr_record[91:46]),
    .wr_mask ({WORD_BITS{1'b1}})
  );

  inv_sram_rf32x46 u_fifo_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_pointer),
    .rd_data (rd_record[137:92]),
    .wr_en   (wr_valid),
    .wr_addr (wr_pointer),
    .wr_data (wr_record[137:92]),
    .wr_mask ({WORD_BITS{1'b1}})
  );

endmodule
