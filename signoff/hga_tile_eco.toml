# hga_tile release 1.2: the wait counters as an ECO on the routed 1.1 database
include = ["signoff/hga_tile.limits.toml", "signoff/hga_tile_eco.frozen.toml"]
design = "eco/design.json"
patience = 3

# The synthesized netlist is the 1.1 one with the same change (flow/eco_netlist.tcl), which the
# ECO's netlist follows apart from what layout adds. make eco-equiv proves both equal to the
# patched RTL, and the rtl check compares the final netlist with the patched RTL again.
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
reason = "asynchronous reset pins, each taken into a three-flop synchronizer in its own domain"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["task_data[9]", "task_data[10]", "task_data[11]", "task_data[12]", "task_data[13]", "task_data[14]", "task_data[15]", "task_data[26]", "task_data[27]", "task_data[28]", "task_data[29]", "task_data[30]", "task_data[31]", "task_data[32]", "task_data[33]", "task_data[34]", "task_data[35]", "task_data[36]", "task_data[37]", "task_data[38]", "task_data[39]", "task_data[40]", "task_data[41]", "task_data[42]", "task_data[43]", "task_data[44]", "task_data[45]", "task_data[46]", "task_data[47]", "task_data[48]", "task_data[49]", "task_data[50]", "task_data[51]", "task_data[52]", "task_data[53]", "task_data[54]", "task_data[55]", "task_data[56]", "task_data[57]", "task_data[58]", "task_data[59]"]
reason = "reserved descriptor fields, which the specification says the tile ignores"

# The start: the routed 1.1 database
# Ports, pins, outline, placement and clock tree are kept. The exceptions, by name, are in the
# included file that flow/eco_frozen.py writes from the ECO's own list: the counters' registers
# and leaf buffers that join the clock tree, and the start cells that the ECO removed.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds two counters to the signed-off 1.1 layout; the exceptions are the registers, leaf buffers and removed dead cells of that change"

[[rebuilt]]
committed = "signoff/hga_tile_eco.frozen.toml"
built = "build/eco/layout/eco_frozen.toml"

# Own targets of the ECO, set from the patched synthesis before the ECO ran
# The patched synthesis gives 833 cells in the cones of the added and changed registers and 64
# registers (flow/eco_cones.tcl). With two leaf buffers and at most 50 buffers for timing and
# hold repair, at most 949 cells may be added. No start cell may move or change its master.
[[goal]]
figure = "cells_added"
max = 949

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# Faults of 1.1, planted in the RTL before the ECO's patch is applied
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
patch = "tests/faults/eco_fill_wait_in_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_fill_wait_while_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_fill_wait_phase_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_result_wait_on_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_waits_kept_by_control.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_waits_kept_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_waits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_waits_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_result_waits_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_id_version_01.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_waits_unmapped_writes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_clear_keeps_own_edge.patch"
fails = "bench"
