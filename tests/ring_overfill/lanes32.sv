// The ring overfill bench with a 32-lane tile
config hga_ring_overfill_lanes32;
  design hga_ring_overfill_tb;
  instance hga_ring_overfill_tb.dut use #(.LANES(32));
endconfig
