# Tahiti-HGA tile

`hga_tile` is one heterogeneous graph aggregation tile of a graph inference accelerator,
hardened flat on ASAP7 as a hard macro for a 3.5:1 slot between the network router (south)
and the write-back block (north). For each target vertex it gathers the projected rows of all
its neighbors of up to four relations from eight feature banks, weights each row by attention
(LeakyReLU score in BF16, exponent by a 64-segment table), accumulates in INT32, and fuses
every relation into an FP32 vertex sum as soon as it ends, so only the finished INT8 row leaves
the tile. It can also project feature rows by a 32 x 32 INT8 matrix. The core clock is
1.06 GHz (943 ps); the AXI4-Lite register port runs on a related clock at half that rate.

![Floorplan of hga_tile: standard cells by unit, the ten SRAM macros and the signal pins](doc/hga_tile_floorplan.png)

The picture is the final layout without its routing, drawn by `make floorplan-picture`
(flow/floorplan_picture.py) from the final DEF of the release layout.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the accelerator must provide is in
[doc/integration.rst](doc/integration.rst), and the design review's findings with the runs that
cover them are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/runs.rst).

## Targets and results

Figures come from the release 1.0 run, `make signoff` in a clean clone of commit 9fdde38
(RTL of commit c6b4ca3, layout flow of commit 7323a3e), recorded in
[runs/release-1.0.rst](runs/release-1.0.rst); they equal the fifth whole sign-off run's in
[runs/signoff.csv](runs/signoff.csv), unless the run named says otherwise.
Throughput and latency are measured by the bench's workload run, at 16 lanes in the sign-off
bench and at 32 lanes by `make bench32` on the same RTL.

| target | specification | measured | run |
|---|---|---|---|
| setup, core_clk 943 ps, SS 0.63 V 100 C, 5% OCV, 28 ps | slack >= 0 | +28.2 ps (func); shift +2.61 ns | release |
| hold at SS and FF, 8 ps | slack >= 0 | +13.1 ps worst (FF), +23.8 ps at SS | release |
| cfg_clk, related, half rate | 1,886 ps with aligned edges | timed with core_clk; 30 ps of pin skew added on the crossings, all met | release |
| port budgets | 380 ps fill, task, result; 1,030 ps AXI4-Lite | sdc and constrained pass; port skew 17.6 ps | release |
| clock slew at TT / skew at port registers | 60 ps / within 30 ps of the mean | 35.9 ps / 17.6 ps | release |
| modes | functional and scan shift at 5 ns | both timed at the slow and fast corners | release |
| outline | 3.5:1, 46% starting utilization, frozen | 379.89 x 108.54 um (41,233 um2, the specification's goal), 3.50; 48.0% after routing | runs/rtl-freeze.rst, release |
| layers | signals M1 to M7, power M8 and M9 | routing passes; M9 straps are the supply pins | release |
| static IR drop, macros at 6/9/3 mW | 3% per rail | 1.86% (13.0 mV), an estimate | release |
| SLVT share | at most 28% of cells | 7.2% of 71,542 | own check on the final layout |
| throughput, four relations, degrees 4 to 32 | 0.75 neighbors a cycle at 32 lanes | 0.8522 at 32 lanes; 0.4579 at 16 lanes (0.916 scaled) | bench32 and bench, test=workload |
| gather latency, request to MAC operand | at most 5 cycles | 4 at 16 and at 32 lanes | bench and bench32, test=workload |
| size | about 52,000 placed cells | 62,916 synthesized; 71,542 placed, of them 4,719 hold buffers, 3,366 repair and 830 clock tree buffers (4,765 taps apart) | release, `make cell-classes` |
| full scan, gating in every unit | nine chains | 8 x 1,862 to 1,863 flops on core_clk, 263 on cfg_clk; shift simulation passes | own check on the final layout |
| DRC, LVS | no class of error beyond a stock block | pass | release |
| power on the workload | estimate | 90.6 mW with the SRAMs at the specification's figures; the sign-off run adds those figures to the SRAMs' own Liberty power and reads 121.0 mW | release, doc/integration.rst |
| hand-off views | read as chip integration reads them | SDCs at SS, TT and FF equal to the project's at every endpoint; SPEF equal to the sign-off's extraction; models within 2.5 ps of the flat tile under the accelerator's 5% OCV; LEF and GDS pass, and every M9 strap is fed from the Pad layer in a small top | runs/views-check.rst, runs/handoff-1.1.rst |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | 12 of 12; 98.9% lines, 98.4% branches; 27/30 and 20/20 | release |

## Closed and open

Closed: the RTL at full size with its bench, reference model and specification; constraints
for both modes; synthesis, floorplan, power grid, scan, placement, clock trees, routing, fill,
GDS and the hand-off views, whose timing models carry a clock pin skew check; equivalence of
the synthesized and the placed netlist with the RTL; the project's own checks (scan shift
through every chain, four-state outputs after each reset, SLVT share, skew at the port
registers, floorplan and placed-design checks, the views' pin skew check, the read-back of
the hand-off SDCs, timing models, LEF and GDS), each seen to fail on a bad input. RTL was
frozen at commit 1f15704 with the outline. One change followed, with its failing test: the
restart markers after a core reset (commit c6b4ca3, runs/rtl-freeze.rst).

The whole sign-off run on the routed GDS in both modes ends in SIGNOFF PASS under the locked
limits, which now include the frozen outline (runs/fourth-signoff.rst), and the project's own
checks pass on the same layout. Hold repair was cut from 16,480 to 4,719 buffers by clocking
the SRAMs no later than their registers and by stitching the scan chains one clock gate at a
time (runs/hold-buffers.rst).

Open or noted:

- Release 1.0 has 62,916 synthesized cells, 21% over the 52,000 planned, and 71,542 placed.
  LANES is 16 because that count is nearer than the 71,792 cells at 32 lanes; the fusion unit
  (21,500 cells against 7,000 to 11,000 planned) was the main cause, and no function was cut
  or padded. Since the release the fusion drain takes two accumulators a cycle at 16 lanes
  instead of four. With the current synthesis that takes the netlist from 60,143 to 53,225
  cells and the fusion unit from 20,840 to 13,736 (runs/fuse-drain.rst). The layout has not
  been rebuilt past placement with it.
- About 1,050 hold buffers stay on the fill and task inputs, because the specification gives
  them a minimum input delay of zero, and about 1,450 on paths between registers behind
  different clock gates (runs/hold-buffers.rst).
- Timing, power and drop that touch the SRAMs rest on their typical-only views and the
  requirements' power estimates, so they are estimates. The sign-off power and drop count
  each SRAM at its Liberty power plus the specification's figure, so they are about a third
  above what the estimate needs.
- The timing models' delay arcs carry no OCV, while their setup and hold arcs do: the
  accelerator must keep the tile instance under its own 5% derate (doc/integration.rst).
- The SRAM cells in the GDS are empty, since the kit ships no SRAM layout; the accelerator's
  GDS merge must supply them, and DRC and LVS inside them are outside this block's sign-off.
- Three mutants survive the sign-off run (27 of 30 caught over all modules, 20 of 20 in
  control logic): the fetcher's reset of its pending fill segments, the clock gate of the
  configuration copies during a core reset, and the request register's last flag while a
  request is held. runs/mutant-survivors.rst shows from the specification, and by simulation
  with every port logged, that none changes what the host sees. No formal proof backs that.
  The last of them is caught at 32 lanes by the conflicts run, and `make test-bench32` plants
  it.
- The aging rule of the fill segment buffer and the CONFLICTS counter act only at 32 lanes.
  `make bench32` builds the tile at 32 lanes in the simulator, and its conflicts run holds 163
  requests, each counted in CONFLICTS, with every row bit exact (runs/bench-32-lanes.rst). The
  sign-off bench, coverage and mutants see only the 16-lane build.
- The skewed degree mix runs at 0.4394 neighbors a cycle at 16 lanes (0.4171 with the narrower
  drain) and at 0.6872 at 32, not the 0.879 that scaling promises, because loads open one at a
  time in descriptor order and at 32 lanes the short phases no longer cover the next phase's
  loads (runs/bench-32-lanes.rst).
- M6 over bank 3, bank 4 and the adjacency ring, beside the crossbar, is 65 to 70% used
  against the plan's 60%, because the inner banks' buses and the weight row cross them; the
  layout routes with no violation. The east end of the core stays empty, since no pin or
  macro draws cells there; a lower placer density filled it but did not lower M6 use
  (runs/placement-centre.rst).
- The ECO stage ran as a no-op, since nothing failed after routing.


## Release 1.0

Release 1.0 is commit 9fdde38 (tag v1.0 where the repository keeps tags). From a clean clone
of it, with an empty HOME and an empty build folder, `make signoff` rebuilt synthesis, the
layout to GDS and the hand-off views, passed the project's own checks and the views'
read-back, and ended in SIGNOFF PASS with every recorded figure equal, in 52 minutes
(runs/release-1.0.rst). `signoff run signoff/hga_tile.toml --release` on the same build
then gave SIGNOFF PASS as well, with no open item.

Signed off: the tile at core_clk 943 ps and cfg_clk 1,886 ps in the functional and scan
shift modes, at SS and FF, in the frozen outline, with DRC, LVS, IR drop, clock and port
checks, bench, coverage, mutants, equivalence and gate-level simulation. What stays open is
listed above. The views are those of `make views` on the release layout, in
`build/layout/views/`: GDS, LEF, Liberty at SS, TT and FF, the final netlist and SPEF, and
hand-off SDCs for each mode at SS and FF, read back as doc/integration.rst describes. The
hand-off views 1.1 (runs/handoff-1.1.rst) were rebuilt on the same layout with the vias'
resistance in the SPEF, which now equals the sign-off's, the M9 supply straps open in the LEF,
and hand-off SDCs at TT as well.

## Building

Required tools, all installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD, Yosys, Verilator, KLayout with its Python module, Python 3 with NumPy, and
the synthesis, layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst). Nothing else is downloaded.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, scan, placement, clock trees, routing, fill, GDS and the hand-off views with their pin skew test, from committed files |
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bench at 32 lanes with its bad inputs, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check with its bad-input test |
| `make signoff` | a clean rebuild to GDS, the project's own checks and the views' read-back, then the whole sign-off run |
| `make handoff-checks` | reads the hand-off views back as chip integration does: the SDCs against the project's at SS and FF, the timing models against the flat tile, the LEF and the GDS, each check with its bad input |
| `make strap-currents` | current of each M9 supply strap from a sign-off run's IR analysis (SIGNOFF_IR_DIR) |
| `make model` | the reference model's self-tests and its replay of every bench case |
| `make bench32` | the bench at 32 lanes (workload, skewed, conflicts) with the fill monitor; `make test-bench32` checks that it fails on six planted faults, the 16-lane build and a raised rate bar |
| `make cell-classes` | placed cells by class and hold buffers by the paths they serve |
| `make floorplan-picture` | the README's picture from the final DEF |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. `build/` holds every
output; it may be a link to a cache folder.
