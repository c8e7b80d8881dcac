# hga_tile32 sign-off limits from the specification: the tile at its planned 32 lanes in its own outline

kind = "block"
kit = "asap7"
cells = 52000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR estimates for the abstract SRAMs
[power.macro_mw]
fakeram_256x64 = 6.0
fakeram7_64x256 = 9.0
fakeram7_256x32 = 3.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Router and write-back neighbours
[[timing.port]]
name = ["fill_*", "task_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Control hub across the die
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

# Scan access
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload at 32 lanes
[[goal]]
figure = "bench_neighbors_per_cycle"
min = 0.75

[[goal]]
figure = "bench_gather_latency_cycles"
max = 5

# Slot in the accelerator floorplan
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.45
max = 3.55

# Planned lane count
[[goal]]
figure = "bench_lanes"
min = 32
max = 32
