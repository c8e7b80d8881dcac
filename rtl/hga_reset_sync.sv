// Reset synchronizer, two plain flops (no asynchronous reset pin in the scan flops)
module hga_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic arm_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // The first stage warns the domain's ready registers a cycle early
  assign arm_n = stage1;
  assign rst_n = stage2;

endmodule
