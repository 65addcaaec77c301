// Hollandite-INV top level
module hollandite_inv #(
  parameter int WINDOWS_PER_PORT = 2
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Request in
  input  logic         req_in_valid,
  output logic         req_in_ready,
  input  logic [255:0] req_in_data,

  // Invalidate out
  output logic         inv_out_valid,
  input  logic         inv_out_ready,
  output logic [255:0] inv_out_data,
  output logic [4:0]   inv_out_port,

  // Posted-drain counts
  input  logic [383:0] pd_count,

  // Completion in
  input  logic         cpl_in_valid,
  output logic         cpl_in_ready,
  input  logic [255:0] cpl_in_data,

  // Completion out
  output logic         cpl_out_valid,
  input  logic         cpl_out_ready,
  output logic [127:0] cpl_out_data,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // Timebase
  input  logic         tb_clk,
  input  logic         tb_rst_n,

  // Scan
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

endmodule
