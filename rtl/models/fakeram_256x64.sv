// Simulation model of the kit macro fakeram_256x64
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= we_in ? 'x : mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
