// The testbench with a 32-lane tile and the fill monitor beside it
config hga_tile_lanes32;
  design hga_tile_tb hga_fill_monitor;
  instance hga_tile_tb.dut use #(.LANES(32));
endconfig
