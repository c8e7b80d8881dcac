// The drain reset bench with a 32-lane tile
config hga_drain_reset_lanes32;
  design hga_drain_reset_tb;
  instance hga_drain_reset_tb.dut use #(.LANES(32));
endconfig
