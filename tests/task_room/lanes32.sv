// The task room bench with a 32-lane tile
config hga_task_room_lanes32;
  design hga_task_room_tb;
  instance hga_task_room_tb.dut use #(.LANES(32));
endconfig
