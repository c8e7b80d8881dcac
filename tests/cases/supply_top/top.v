// One tile alone, for the supply connection check
module supply_top;
  hga_tile u_tile ();
endmodule
