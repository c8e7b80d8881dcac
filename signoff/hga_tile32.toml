# hga_tile32 sign-off configuration: the tile at 32 lanes in an outline of its own, at the
# 1.06 GHz part's clocks, beside the 16-lane products of signoff/hga_tile.toml
include = "signoff/hga_tile32.limits.toml"
design = "design32.json"
patience = 3

[files]
synth = "build/tile32/synth/hga_tile.v"
def = "build/tile32/layout/final.def"
gds = "build/tile32/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# The 1.06 GHz part's core period, which the functional constraints take from this variable
vars = { HGA_CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into a three-flop synchronizer in its own domain"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["task_data[9]", "task_data[10]", "task_data[11]", "task_data[12]", "task_data[13]", "task_data[14]", "task_data[15]", "task_data[26]", "task_data[27]", "task_data[28]", "task_data[29]", "task_data[30]", "task_data[31]", "task_data[32]", "task_data[33]", "task_data[34]", "task_data[35]", "task_data[36]", "task_data[37]", "task_data[38]", "task_data[39]", "task_data[40]", "task_data[41]", "task_data[42]", "task_data[43]", "task_data[44]", "task_data[45]", "task_data[46]", "task_data[47]", "task_data[48]", "task_data[49]", "task_data[50]", "task_data[51]", "task_data[52]", "task_data[53]", "task_data[54]", "task_data[55]", "task_data[56]", "task_data[57]", "task_data[58]", "task_data[59]"]
reason = "reserved descriptor fields, which the specification says the tile ignores"

# The conflicts case of the bench, whose aging rule and CONFLICTS count act only when four
# banks are busy at 32 lanes. The fill monitor of make bench32, which follows the fetcher's
# segments inside the tile, stays out: mutants builds the bench against a netlist of the
# mutated RTL, in which its references into the tile do not resolve.
[[extra_bench]]
top = "hga_tile_tb"
files = ["tb/hga_tile_tb.sv"]
plusargs = ["+test=conflicts"]
timescale = "1ns/1ps"

# Own goals of release 1.6, the 32-lane derivative, set before its closure runs
# The outline frozen at its trial: 393.120 x 112.320 um (runs/tile32-trial.rst)
[[goal]]
figure = "die_area_um2"
min = 44155
max = 44156

# At most 80,133 placed cells serve the function, 12% above the 71,548 cells of the frozen
# netlist. The placed cells also hold 71 spare clusters (1,136 cells and 284 ties), which make
# spare-report counts and holds to this figure. Power on the workload without the SRAMs,
# spares included, at most 51.8 mW at TT: 1.4's 57.3 pJ a neighbor (27.61 mW at 0.4541
# neighbors a cycle and 943 ps) at the derivative's 0.8522 neighbors a cycle.
[[goal]]
figure = "placed_function_cells"
value = "placed_cells - 1420"
max = 80133

[[goal]]
figure = "power_without_srams_mw"
value = "power_mw - macro_power_mw"
max = 51.8

# Faults special to this design, each caught by the bench
[[fault]]
patch = "tests/faults/restart_on_fill_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_drain_spacing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/vertex_without_entries.patch"
fails = "bench"

# Faults in the wait counters, each caught by the bench
[[fault]]
patch = "tests/faults/waits_fill_wait_in_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_fill_wait_while_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_fill_wait_phase_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_result_wait_on_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_kept_by_control.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_kept_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_result_waits_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_id_version_01.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_unmapped_writes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_clear_keeps_own_edge.patch"
fails = "bench"

# Faults of a core reset in the fusion drain, each caught by the drain-reset run
[[fault]]
patch = "tests/faults/drain_valid_kept_by_core_reset.patch"
command = "make drain-reset"
says = "BENCH FAIL stale row"

[[fault]]
patch = "tests/faults/regfile_reset_by_core.patch"
command = "make drain-reset"
says = "BENCH FAIL in core reset"

# Faults in STATUS.RESULT_VALID and the map version, each caught by the bench
[[fault]]
patch = "tests/faults/result_valid_unmasked_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_valid_from_row_full.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_valid_from_res_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_valid_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/version_left_02.patch"
fails = "bench"
