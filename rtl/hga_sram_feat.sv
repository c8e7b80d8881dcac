// Feature banks F0 to F7
module hga_sram_feat (
  input  logic         clk,
  input  logic [7:0]   ce,
  input  logic [7:0]   we,
  input  logic [63:0]  addr,
  input  logic [511:0] wd,
  output logic [511:0] rd
);

  fakeram_256x64 u_bank0 (
    .clk     (clk),
    .ce_in   (ce[0]),
    .we_in   (we[0]),
    .addr_in (addr[7:0]),
    .wd_in   (wd[63:0]),
    .rd_out  (rd[63:0])
  );

  fakeram_256x64 u_bank1 (
    .clk     (clk),
    .ce_in   (ce[1]),
    .we_in   (we[1]),
    .addr_in (addr[15:8]),
    .wd_in   (wd[127:64]),
    .rd_out  (rd[127:64])
  );

  fakeram_256x64 u_bank2 (
    .clk     (clk),
    .ce_in   (ce[2]),
    .we_in   (we[2]),
    .addr_in (addr[23:16]),
    .wd_in   (wd[191:128]),
    .rd_out  (rd[191:128])
  );

  fakeram_256x64 u_bank3 (
    .clk     (clk),
    .ce_in   (ce[3]),
    .we_in   (we[3]),
    .addr_in (addr[31:24]),
    .wd_in   (wd[255:192]),
    .rd_out  (rd[255:192])
  );

  fakeram_256x64 u_bank4 (
    .clk     (clk),
    .ce_in   (ce[4]),
    .we_in   (we[4]),
    .addr_in (addr[39:32]),
    .wd_in   (wd[319:256]),
    .rd_out  (rd[319:256])
  );

  fakeram_256x64 u_bank5 (
    .clk     (clk),
    .ce_in   (ce[5]),
    .we_in   (we[5]),
    .addr_in (addr[47:40]),
    .wd_in   (wd[383:320]),
    .rd_out  (rd[383:320])
  );

  fakeram_256x64 u_bank6 (
    .clk     (clk),
    .ce_in   (ce[6]),
    .we_in   (we[6]),
    .addr_in (addr[55:48]),
    .wd_in   (wd[447:384]),
    .rd_out  (rd[447:384])
  );

  fakeram_256x64 u_bank7 (
    .clk     (clk),
    .ce_in   (ce[7]),
    .we_in   (we[7]),
    .addr_in (addr[63:56]),
    .wd_in   (wd[511:448]),
    .rd_out  (rd[511:448])
  );

endmodule
