// Memories with free outputs, clock gates that never open
module inv_sram_rf128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);
endmodule

module inv_sram_rf64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);
endmodule

module inv_sram_ram256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);
endmodule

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
endmodule

module inv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Never clocked: the registers behind it are cut to free values
  assign gated_clk = 1'b0;

endmodule
