// Register map version
// Synthesis keeps this module's ports and gives each bit a tie cell of its own, so the read
// logic sees eight nets and not constants. Layout puts a tie of the other value beside each
// one, and a change of metal and vias alone can then give any bit either value.
module hga_version_ties #(
  parameter logic [7:0] VERSION = 8'h00
) (
  output logic [7:0] version
);

  assign version = VERSION;

endmodule
