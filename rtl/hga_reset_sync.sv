// Reset synchronizer and its one-cycle warning, plain flops (scan flops have no reset pin)
module hga_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic arm_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The synchronized reset warns the domain's ready registers one cycle before the logic
  // resets. The first stage feeds nothing but the second, as a synchronizer must.
  assign arm_n = stage2;
  assign rst_n = stage3;

endmodule
