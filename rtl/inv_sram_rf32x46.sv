// fakeregfile_32x46 wrapper
module inv_sram_rf32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic [45:0] wr_mask
);

  // Hold writes off during scan shift
  logic write_enable;

  assign write_enable = wr_en && !scan_en;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (write_enable),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
