# hga_tile release 1.4: STATUS.RESULT_VALID and map version 0x03 as a metal-only fix on the routed 1.3 database
include = ["signoff/hga_tile.limits.toml", "signoff/hga_tile_eco.frozen.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/netlist/hga_tile.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "asynchronous reset pins, each taken into a two-flop synchronizer in its own domain"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["task_data[9]", "task_data[10]", "task_data[11]", "task_data[12]", "task_data[13]", "task_data[14]", "task_data[15]", "task_data[26]", "task_data[27]", "task_data[28]", "task_data[29]", "task_data[30]", "task_data[31]", "task_data[32]", "task_data[33]", "task_data[34]", "task_data[35]", "task_data[36]", "task_data[37]", "task_data[38]", "task_data[39]", "task_data[40]", "task_data[41]", "task_data[42]", "task_data[43]", "task_data[44]", "task_data[45]", "task_data[46]", "task_data[47]", "task_data[48]", "task_data[49]", "task_data[50]", "task_data[51]", "task_data[52]", "task_data[53]", "task_data[54]", "task_data[55]", "task_data[56]", "task_data[57]", "task_data[58]", "task_data[59]"]
reason = "reserved descriptor fields, which the specification says the tile ignores"

# The start: the routed 1.3 database
# Cells, their places and the fill, ports, pins, outline and clock tree are kept, and so are M1
# and every layer from V5 up, which the fix does not need. The exceptions on M1, the changed
# nets, are in the included file that flow/eco_frozen.py writes from the fix's own list.
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only fix on the signed-off 1.3 layout: three spare gates and one version tie, wired on M2 to M5"

[[rebuilt]]
committed = "signoff/hga_tile_eco.frozen.toml"
built = "build/eco/layout/eco_frozen.toml"

# Own targets of the fix, set from its plan before the runs
# No cell is added, removed, moved or resized. The plan changes 11 nets: the 3 nets that the
# spares drive, the 3 nets that gain a spare input (bit 4 of the read mux also loses its old
# load), the 3 spare tie nets that lose inputs and the 2 nets of the version tie pair. The three
# spares it takes are held by make fix-spare-report.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# Faults of release 1.3, planted in rtl/ before the patch of eco/ is applied
[[fault]]
patch = "tests/faults/restart_on_fill_first.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/short_drain_spacing.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/vertex_without_entries.patch"
build = "make eco-src"
fails = "bench"

# Faults in the wait counters, each caught by the bench
[[fault]]
patch = "tests/faults/waits_fill_wait_in_restart.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_fill_wait_while_valid.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_fill_wait_phase_late.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_result_wait_on_ready.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_kept_by_control.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_kept_by_core_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_swapped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_unmasked.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_result_waits_unmasked.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_unmapped_writes.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/waits_clear_keeps_own_edge.patch"
build = "make eco-src"
fails = "bench"

# Faults in STATUS.RESULT_VALID and the map version, planted in the patched copy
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
