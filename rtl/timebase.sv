// Timebase counter and its core-side copy
module timebase (
  // Timebase clock domain
  input  logic        tb_clk,
  input  logic        tb_rst,

  // Core clock domain
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [15:0] tb_count,
  output logic        tb_tick,
  output logic        tb_in_reset
);

  logic [15:0] gray_count;
  logic [15:0] gray_binary;
  logic [15:0] gray_binary_next;
  logic        tb_reset_status;

  logic [15:0] gray_seen;
  logic [15:0] gray_accepted;
  logic [15:0] accepted_binary;
  logic [15:0] gray_expected;
  logic        expected_ready;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // Count in Gray code on tb_clk
  assign gray_binary = gray_to_binary(gray_count);

  assign gray_binary_next = gray_binary + 16'd1;

  // Hold the count one tb_clk cycle behind the reset status, so the core
  // side sees the status change before any jump of the Gray value
  always_ff @(posedge tb_clk) begin
    tb_reset_status <= tb_rst;
  end

  always_ff @(posedge tb_clk) begin
    if (tb_reset_status)
      gray_count <= '0;
    else
      gray_count <= gray_binary_next ^ (gray_binary_next >> 1);
  end

  // Bring the count and the reset status to core_clk
  inv_sync #(.WIDTH(16)) u_gray_sync (
    .clk (core_clk),
    .d   (gray_count),
    .q   (gray_seen)
  );

  inv_sync u_tb_status_sync (
    .clk (core_clk),
    .d   (tb_reset_status),
    .q   (tb_in_reset)
  );

  // Work out the next Gray value after the last one accepted. It is ready
  // one cycle after an accept, and steps are many core cycles apart.
  assign accepted_binary = gray_to_binary(gray_accepted);

  always_ff @(posedge core_clk) begin
    gray_expected <= (accepted_binary + 16'd1) ^ ((accepted_binary + 16'd1) >> 1);
  end

  // Advance the local count on a single Gray step only. While the timebase
  // is in reset, or the core is, follow the Gray value without counting.
  always_ff @(posedge core_clk) begin
    if (core_rst || tb_in_reset) begin
      gray_accepted  <= gray_seen;
      expected_ready <= 1'b0;
    end else if (expected_ready && (gray_seen == gray_expected)) begin
      gray_accepted  <= gray_seen;
      expected_ready <= 1'b0;
    end else begin
      expected_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tb_count <= '0;
      tb_tick  <= 1'b0;
    end else begin
      tb_tick <= !tb_in_reset && expected_ready && (gray_seen == gray_expected);
      if (!tb_in_reset && expected_ready && (gray_seen == gray_expected))
        tb_count <= tb_count + 16'd1;
    end
  end

endmodule
