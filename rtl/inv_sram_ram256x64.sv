// fakeram_256x64 wrapper
module inv_sram_ram256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  // Hold writes off during scan shift
  logic write_enable;

  assign write_enable = wr_en && !scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
