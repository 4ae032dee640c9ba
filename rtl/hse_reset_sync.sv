// Reset synchronizer that asserts asynchronously and releases after two edges of its own clock.
module hse_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic arm_n;
  logic stage1;
  logic stage2;

  // Scan mode keeps these flops out of reset, and they stay off the chains,
  // so the output is forced inactive as well.
  assign arm_n = rst_async_n | scan_mode;

  always_ff @(posedge clk or negedge arm_n) begin
    if (!arm_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2 | scan_mode;

endmodule
