// Reset synchronizer, both edges of rst_n are taken through two flops

module rsd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // No asynchronous clear on purpose: the assertion then reaches the
  // synchronous logic at a clock edge like the release does.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst = ~sync_stage2;

endmodule
