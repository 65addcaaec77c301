// fakeram_256x64 simulation model
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [63:0]  wd_in;
  output [63:0]  rd_out;

  reg    [63:0]  memory [0:255];
  reg    [63:0]  read_data;

  assign rd_out = read_data;

  // Write the whole word, or read it registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        read_data <= memory[addr_in];
    end
  end

endmodule
