// fakeregfile_64x64 simulation model
module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input          rclk;
  input          wclk;
  input          ren_in;
  input  [5:0]   raddr_in;
  output [63:0]  rdata_out;
  input          wen_in;
  input  [5:0]   waddr_in;
  input  [63:0]  wdata_in;
  input  [63:0]  wmask_in;

  reg    [63:0]  memory [0:63];
  reg    [63:0]  read_data;

  assign rdata_out = read_data;

  // Read registered; a write to the same word in this edge is not seen
  always @(posedge rclk) begin
    if (ren_in)
      read_data <= memory[raddr_in];
  end

  // Write the masked bits only
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
