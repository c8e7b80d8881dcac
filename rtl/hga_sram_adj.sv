// Adjacency ring
module hga_sram_adj (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wd,
  output logic [31:0]  rd
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
