// Data-free staging memory and an open clock gate
module inv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module inv_sram_ram64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         en,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);
  assign rd_data = '0;
endmodule
