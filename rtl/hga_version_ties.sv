// Register map version from tie cells
// Each bit has a tie-high and a tie-low cell side by side and takes its value from one of
// them, so a change of metal and vias alone can give any bit either value. Synthesis defines
// HGA_TIE_CELLS and keeps all sixteen cells; simulation takes the same constants.
module hga_version_ties #(
  parameter logic [7:0] VERSION = 8'h00
) (
  output logic [7:0] version
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

`ifdef HGA_TIE_CELLS
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );
`else
    assign high = 1'b1;
    assign low  = 1'b0;
`endif

    assign version[index] = VERSION[index] ? high : low;
  end

endmodule
