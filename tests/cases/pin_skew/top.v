// One tile with only its clocks connected, for the pin skew check of the timing views
module top (
  input core_clk,
  input cfg_clk
);

  hga_tile u_tile (
    .core_clk (core_clk),
    .cfg_clk  (cfg_clk)
  );

endmodule
