// Reset synchronizer
module inv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // Plain flops: both edges of the pin are synchronized, so the domain
  // enters and leaves reset on its own clock.
  logic reset_sync_stage1;
  logic reset_sync_stage2;

  always_ff @(posedge clk) begin
    reset_sync_stage1 <= rst_n_in;
    reset_sync_stage2 <= reset_sync_stage1;
  end

  assign rst = !reset_sync_stage2;

endmodule
