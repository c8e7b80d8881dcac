# Tahiti-HGA tile

`hga_tile` is one heterogeneous graph aggregation tile of a graph inference accelerator,
hardened flat on ASAP7 as a hard macro for a 3.5:1 slot between the network router (south)
and the write-back block (north). For each target vertex it gathers the projected rows of all
its neighbors of up to four relations from eight feature banks, weights each row by attention
(LeakyReLU score in BF16, exponent by a 64-segment table), accumulates in INT32, and fuses
every relation into an FP32 vertex sum as soon as it ends, so only the finished INT8 row leaves
the tile. It can also project feature rows by a 32 x 32 INT8 matrix. The core clock is
1.06 GHz (943 ps); the AXI4-Lite register port runs on a related clock at half that rate.
Release 1.2 adds two registers that count the cycles in which the tile waited for fill rows
and for the write-back block, made as an ECO on the routed 1.1 layout.

![Floorplan of hga_tile: standard cells by unit, the cells of the 1.2 ECO, the ten SRAM macros and the signal pins](doc/hga_tile_floorplan.png)

The picture is the final layout of release 1.2 without its routing, with the cells that the
1.2 ECO added in black at the west end, drawn by `make floorplan-picture`
(flow/floorplan_picture.py) from the ECO's final DEF.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), what the accelerator must provide is in
[doc/integration.rst](doc/integration.rst), and the design review's findings with the runs that
cover them are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/runs.rst).

## Targets and results

The 1.2 column comes from the release 1.2 run, `make signoff` in a clean clone of commit
9144d48 ([runs/release-1.2.rst](runs/release-1.2.rst)), whose figures equal those of the ECO's
sign-off run in [runs/eco-1.2.rst](runs/eco-1.2.rst) (the `hga_tile_eco` rows of
runs/signoff.csv).
The 1.1 column comes from the release 1.1 run, `make signoff` in a clean clone of commit
8a93329 ([runs/release-1.1.rst](runs/release-1.1.rst)), whose figures equal those of sign-off 7
in [runs/signoff.csv](runs/signoff.csv) and [runs/recovery-1.1.rst](runs/recovery-1.1.rst).
The 1.0 column comes from the release 1.0 run, `make signoff` in a clean clone of commit
9fdde38 ([runs/release-1.0.rst](runs/release-1.0.rst)). Throughput and latency are measured
by the bench's workload run, at 16 lanes in the sign-off bench and at 32 lanes by
`make bench32` on the same RTL. Release 1.1 also set itself two targets of its own: at most
60,000 placed cells at 16 lanes, and less power without the SRAMs than 1.0. Release 1.2
adds 656 placed cells of new function to that layout and so ends above the 60,000.

| target | specification | 1.0 | 1.1 | 1.2 |
|---|---|---|---|---|
| setup, core_clk 943 ps, SS 0.63 V 100 C, 5% OCV, 28 ps | slack >= 0 | +28.2 ps; shift +2.61 ns | +20.1 ps; shift +2.61 ns | +20.1 ps; shift +2.50 ns |
| hold at SS and FF, 8 ps | slack >= 0 | +13.1 ps (FF), +23.8 ps (SS) | +8.8 ps (FF), +28.7 ps (SS) | +8.8 ps (FF, a new read path), +28.4 ps (SS) |
| cfg_clk, related, half rate | 1,886 ps with aligned edges | timed with core_clk, 30 ps of pin skew on the crossings, met | the same | the same |
| port budgets | 380 ps fill, task, result; 1,030 ps AXI4-Lite | sdc and constrained pass | sdc and constrained pass | sdc and constrained pass |
| clock slew at TT / skew at port registers | 60 ps / within 30 ps of the mean | 35.9 ps / 17.6 ps | 33.8 ps / 23.1 ps (840 port registers) | 38.7 ps / 22.5 ps (904 port registers) |
| modes | functional and scan shift at 5 ns | both timed at SS, TT and FF | the same | the same |
| outline | 3.5:1, 46% starting utilization, frozen | 379.89 x 108.54 um (the specification's 41,233 um2); 48.0% after routing | the same outline; 44.6% after routing | the same outline; 44.8% after routing |
| layers | signals M1 to M7, power M8 and M9 | met, M9 straps are the supply pins | the same | the same |
| static IR drop, macros at 6/9/3 mW | 3% per rail | 1.86% (13.0 mV), an estimate | 1.87% (13.1 mV), an estimate | 1.86% (13.1 mV), an estimate |
| SLVT share | at most 28% of cells | 7.2% of 71,542 | 6.4% of 59,505 | 6.4% of 60,161 |
| throughput, four relations, degrees 4 to 32 | 0.75 neighbors a cycle at 32 lanes | 0.8522 at 32 lanes; 0.4579 at 16 (0.916 scaled) | 0.8522 at 32 lanes; 0.4541 at 16 (0.908 scaled) | 0.4541 at 16 (0.908 scaled); the RTL outside the control unit is 1.1's |
| gather latency, request to MAC operand | at most 5 cycles | 4 at 16 and 32 lanes | 4 at 16 and 32 lanes | 4 at 16 lanes |
| size | about 52,000 placed cells; 1.1: at most 60,000 | 62,916 synthesized; 71,542 placed | 53,225 synthesized (69,832 at 32 lanes); 59,505 placed | 53,916 synthesized (the 1.1 netlist with the change); 60,161 placed |
| of the placed cells | | 4,719 hold, 3,366 repair, 830 clock tree | 2,685 hold, 2,856 repair, 849 clock tree | 2,651 hold, 2,853 repair, 851 clock tree; the ECO added 916 cells and removed 260 |
| cell area | | 11,338 um2 | 10,013 um2 | 10,077 um2 |
| full scan, gating in every unit | nine chains | 8 x 1,862 or 1,863 flops on core_clk, 263 on cfg_clk; 36 clock gates | 8 x 1,773 or 1,774 flops, 263 on cfg_clk; 74 clock gates | chain 0 1,837 flops, the rest as 1.1; 74 clock gates |
| DRC, LVS | no class of error beyond a stock block | pass | pass | pass |
| power on the workload, estimate | none | 90.6 mW with the SRAMs at the specification's figures (sign-off counting 121.0 mW) | 87.8 mW (sign-off counting 118.2 mW) | 87.8 mW (sign-off counting 118.2 mW) |
| power without the SRAMs | 1.1: below 1.0 | 30.58 mW | 27.82 mW | 27.83 mW |
| clock skew over all registers | none | 28.5 ps | 120.7 ps, from gates moved up the tree for hold | 120.7 ps |
| hand-off views | read as chip integration reads them | SDCs equal at every endpoint, models within 2.5 ps under the accelerator's 5% OCV, LEF and GDS pass | also at TT; SPEF equal to the sign-off's extraction; every M9 strap fed from the Pad layer in a small top | as 1.1, read back the same way; the LEF equals 1.1's |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | 12 of 12; 98.9% lines, 98.4% branches; 27/30 and 20/20 | 12 of 12; 98.9% lines, 98.4% branches; 27/30 and 20/20 | 12 of 12 with the counters checked; 98.9%, 98.4%; 27/30, 20/20; 15 planted faults caught |

The project's own checks on the 1.1 layout: scan shift through all nine chains, no unknown
output after either reset, the SLVT share, the skew of the port registers (26.9 ps at SS against
47.2 ps), the floorplan and placed-design checks and the views' read-back. The same checks
passed on the 1.2 layout (26.3 ps), with the four-state check on the patched RTL, and the 1.2
LEF equals the 1.1 LEF.

## Closed and open

Closed: the RTL at full size with its bench, reference model and specification; constraints
for both modes; synthesis, floorplan, power grid, scan, placement, clock trees, routing, fill,
GDS and the hand-off views, whose timing models carry a clock pin skew check; equivalence of
the synthesized and the placed netlist with the RTL; the project's own checks (scan shift
through every chain, four-state outputs after each reset, SLVT share, skew at the port
registers, floorplan and placed-design checks, the views' pin skew check, the read-back of
the hand-off SDCs, parasitics, timing models, LEF and GDS, and the supply straps fed in a small
top), each seen to fail on a bad input. RTL was frozen at commit 1f15704 with the outline. Two
changes followed, each reviewed and tested: the restart markers after a core reset (commit
c6b4ca3, runs/rtl-freeze.rst), and in 1.1 the fusion drain of LANES/8 accumulators a cycle
(runs/fuse-drain.rst, rows D1 to D5 of doc/design_review.rst). Release 1.2's wait counters
were reviewed (rows E1 to E5) and made as an ECO on the 1.1 layout; since then rtl/ holds the
1.1 RTL with that change and the bench is the 1.2 bench.

The whole sign-off run on the routed GDS in both modes ends in SIGNOFF PASS under the locked
limits, which include the frozen outline, and the project's own checks pass on the same
layout. Release 1.1 recovered 12,037 placed cells and 2.76 mW against 1.0 in the same outline
and limits (runs/recovery-1.1.rst): the scan chains are ordered by clock leaf and the routed
hold repair only touches endpoints that miss (runs/scan-leaf-order.rst), synthesis optimizes
across the unit borders and gates enables of 64 bits or more (runs/synthesis-cells.rst), the
fusion drain is narrower, and the SRAM clocks meet the hold margin at the fast corner.
Release 1.2 is the 1.1 layout with the wait counters put in by a functional ECO, whose own
sign-off configuration (signoff/hga_tile_eco.toml) has the same locked limits, a [frozen]
table with the 1.1 database as start and its own goals, and ends in SIGNOFF PASS
(runs/eco-1.2.rst).

Open or noted:

- The tile has 53,225 synthesized cells, 2% over the 52,000 planned, and 59,505 placed. The
  fusion unit, at 13,736 cells, is still above the plan's 7,000 to 11,000. Of the 7,412
  inverters on register outputs, 2,308 sit between two registers with nothing else between
  them and 4,535 before logic that would need a larger cell to take the complement, since the
  kit's scan flops give only QN and the registers keep their polarity (runs/synthesis-cells.rst).
- About 900 hold buffers stay on the fill inputs, because the specification gives them a
  minimum input delay of zero, and about 1,100 on paths from feedback multiplexers and
  inverters into registers behind other clock gates (runs/recovery-1.1.rst).
- Clock gates that were moved up the tree for hold leave the whole core_clk tree with 120.7
  ps of skew at SS (28.5 ps in 1.0); the port registers stay within 26.9 ps of the mean.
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
- No bench run resets the core while the fusion unit drains: both core resets of
  test=reset_core fall on an idle drain, and the locked cases cannot change. That case rests
  on the design review's reading (runs/fuse-drain.rst).
- The aging rule of the fill segment buffer and the CONFLICTS counter act only at 32 lanes.
  `make bench32` builds the tile at 32 lanes in the simulator, and its conflicts run holds 163
  requests, each counted in CONFLICTS, with every row bit exact (runs/bench-32-lanes.rst). The
  sign-off bench, coverage and mutants see only the 16-lane build, and no 32-lane netlist was
  simulated.
- The skewed degree mix runs at 0.4171 neighbors a cycle at 16 lanes (0.4394 in 1.0) and at
  0.6872 at 32, not the 0.879 that scaling promises, because loads open one at a time in
  descriptor order and at 32 lanes the short phases no longer cover the next phase's loads
  (runs/bench-32-lanes.rst).
- M6 over bank 3, bank 4 and the adjacency ring, beside the crossbar, was 65 to 70% used in
  1.0 against the plan's 60%, because the inner banks' buses and the weight row cross them;
  the layout routes with no violation. The east end of the core stays empty
  (runs/placement-centre.rst).
- The 1.1 flow's timing ECO stage ran as a no-op, since nothing failed after routing.
- In release 1.2, `fill_valid` and `res_ready` enable the wait counters through a gate before
  any register, so those two pins are no longer registered at the pin (doc/integration.rst).
  The worst hold at FF is now a new read path from a counter into axil_rdata, at +8.8 ps like
  the 1.1 worst, and the RESULT_WAITS leaf has the tile's largest clock slew at TT, 38.7 ps.
- The ECO's sign-off compares its final netlist with the 1.1 synthesized netlist changed by
  the same cones. Against the whole synthesis of the patched RTL the equivalence check left 302
  registers undecided after 32 minutes; the equivalence checker proves both netlists equal to the patched RTL
  (runs/eco-1.2.rst).
- A wrap of the wait counters is tested only from a forced start value in an RTL simulation
  (`make waits-wrap`), and the sign-off's mutant draw put no mutant into the new logic; twelve
  planted faults of that logic each fail the patched bench.


## Release 1.2

Release 1.2 is commit 9144d48 (tag v1.2 where the repository keeps tags). From a clean clone
of it, with an empty HOME and an empty build folder, `make signoff` rebuilt the 1.1 layout and
the 1.2 ECO on it, passed the project's own checks and the views' read-back on both layouts,
and ended in SIGNOFF PASS for both sign-off configurations with every recorded figure equal,
in 95.5 minutes; `signoff run signoff/hga_tile_eco.toml --release` on the same build then gave
SIGNOFF PASS with no open item (runs/release-1.2.rst). Signed off: the tile with the wait
counters at core_clk 943 ps and cfg_clk 1,886 ps in both modes, at SS and FF, in the frozen
outline, with the 1.1 database as the frozen start, and what stays open is listed above.

Release 1.2 adds FILL_WAITS (0x054) and RESULT_WAITS (0x058) to the register map and raises
ID's version field to 0x02 (doc/interface.rst). CYCLES counts every busy cycle, so a tile with
a low NEIGHBORS / CYCLES could not tell whether it waited for the router's fill rows, for the
write-back block's `res_ready` or on its own banks, and the accelerator's software needs that
split to find the stream that limits a layer. Each counter counts what the ports show, so a
testbench can count it exactly.

The 1.1 layout is the one that chip integration has, so the change is a functional ECO on the
routed 1.1 database and not a new run of the flow (doc/plan.rst, *Wait counters and the 1.2
ECO*; runs/eco-1.2.rst):

- The RTL change and the bench change are patches in eco/, which make applies to a copy under
  build/eco/src. rtl/, tb/ and tests/cases stay those of 1.1, and the locked bench passes.
- The patched RTL is synthesized with the 1.1 settings, and only the fan-in cones of the 64
  new registers and of the 37 registers whose next state changes (read data and responses,
  write response, bus error bit), 833 cells, go into the 1.1 database under new names. 260
  cells of the old cones, with nothing left to read them, are removed. Every other 1.1 cell
  keeps its name, size and place.
- The new cells are legalized into free sites beside the control unit with every 1.1 cell
  locked, each counter gets a leaf buffer of its own on the parent net of the nearest 1.1
  counter's leaf, and the 64 registers join scan chain 0, the only chain stitched again.
- The touched nets are routed incrementally, setup and hold are repaired on the change only
  (17 hold buffers), and fill, GDS and the hand-off views are written as for 1.1.

Since then rtl/ holds the 1.1 RTL with the 1.2 change, the bench is the 1.2 bench and the
ECO's patches and sign-off configuration have left the main line, so a later commit no longer
rebuilds the 1.1 layout or the ECO. Each release rebuilds from its own commit in a clean clone
(see *Rebuilding a release* below).

## Release 1.1

Release 1.1 is commit 8a93329 (tag v1.1 where the repository keeps tags). From a clean clone of it, with an empty
HOME and an empty build folder, `make signoff` rebuilt synthesis, the layout to GDS and the hand-off views,
passed the project's own checks and the views' read-back, and ended in SIGNOFF PASS with every
recorded figure equal, in 39 minutes; `signoff run signoff/hga_tile.toml --release` on the
same build then gave SIGNOFF PASS with no open item (runs/release-1.1.rst). The views are those
of `make views` on the release layout, in `build/layout/views/`: GDS, LEF, Liberty at SS, TT
and FF, the final netlist and SPEF, and hand-off SDCs for each mode at SS, TT and FF, read back
as doc/integration.rst describes. Signed off: the tile at core_clk 943 ps and cfg_clk 1,886 ps
in the functional and scan shift modes, at SS and FF, in the frozen outline, with DRC, LVS, IR
drop, clock and port checks, bench, coverage, mutants, equivalence and gate-level simulation.
What stays open is listed above.

Release 1.1 recovers area and power in the frozen outline, with the same function, ports,
limits and locked testbench as 1.0, and corrects three faults of the 1.0 hand-off views.
What changed since 1.0, and why:

- Synthesis optimizes across the unit borders, where the kept borders had forced 2,086
  registers to show their true value through an inverter, and puts an inferred clock gate in
  place of the hold multiplexers of every enable of 64 register bits or more; each gate's
  test enable is tied to `scan_en` after the floorplan (runs/synthesis-cells.rst).
- The fusion accumulator drains LANES/8 accumulators a cycle, two at 16 lanes, since the
  drain waited for the accumulation most of the time, and run ends are a drain apart. The
  results stay bit exact; the workload loses 0.8% and no relation of 7 neighbors or more
  stalls (runs/fuse-drain.rst, doc/design_review.rst).
- The scan chains are ordered by clock leaf after the tree, clock gates whose registers are
  short of hold move up the tree within the port registers' skew bound, the SRAM clocks meet
  the hold margin at the fast corner, and the routed hold repair only touches endpoints that
  miss (runs/scan-leaf-order.rst, runs/recovery-1.1.rst).
- The hand-off SPEF gives the vias their resistance and now equals the sign-off's extraction,
  the LEF leaves the M9 supply straps open from above, and hand-off SDCs are written and
  checked at TT as well (runs/handoff-1.1.rst).

Placed cells fell from 71,542 to 59,505, cell area from 11,338 to 10,013 um2 and the power
without the SRAMs from 30.58 to 27.82 mW, at setup +20.1 ps and hold +8.8 ps.

## Release 1.0

Release 1.0 is commit 9fdde38 (tag v1.0 where the repository keeps tags). From a clean clone
of it, with an empty HOME and an empty build folder, `make signoff` rebuilt synthesis, the
layout to GDS and the hand-off views, passed the project's own checks and the views'
read-back, and ended in SIGNOFF PASS with every recorded figure equal, in 52 minutes
(runs/release-1.0.rst). `signoff run signoff/hga_tile.toml --release` on the same build
then gave SIGNOFF PASS as well, with no open item.

The same tools serve both releases. Release 1.0's hand-off SPEF lacks the vias' resistance
and its LEF obstructs the M9 straps (runs/handoff-1.1.rst).

## Rebuilding a release

Each release rebuilds from its own commit, in a clean clone with an empty build folder, with
the tools listed below:

    git clone <repository> hga-1.2 && cd hga-1.2 && git checkout 9144d48 && make signoff

| release | commit | `make signoff` builds | views |
|---|---|---|---|
| 1.0 | 9fdde38 | the 1.0 layout and its sign-off | build/layout/views |
| 1.1 | 8a93329 | the 1.1 layout and its sign-off | build/layout/views |
| 1.2 | 9144d48 | the 1.1 layout, then the 1.2 ECO on it, and both sign-offs | build/eco/layout/views |

## Building

Required tools, all installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD, Yosys, Verilator, KLayout with its Python module, Python 3 with NumPy, and
the synthesis, layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst). Nothing else is downloaded.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, scan, placement, clock trees, routing, fill, GDS and the hand-off views with their pin skew test, from committed files, for 1.1; then the 1.2 ECO with its views and its equivalence with the patched RTL |
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bench at 32 lanes with its bad inputs, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check with its bad-input test, and the patched 1.2 bench with coverage, mutants and the wrap test |
| `make signoff` | a clean rebuild to GDS, the project's own checks and the views' read-back, then the whole sign-off run, for 1.1 and then for the 1.2 ECO |
| `make waits-wrap` | the wait counters' wrap from a forced value, which must fail on counters that saturate |
| `make handoff-checks` | reads the hand-off views back as chip integration does: the SDCs against the project's at SS, TT and FF, the timing models against the flat tile, the LEF, the GDS and the supply straps in a small top, each check with its bad input; `make check-parasitics` compares the SPEF with a sign-off run's extraction |
| `make strap-currents` | current of each M9 supply strap from a sign-off run's IR analysis (SIGNOFF_IR_DIR) |
| `make model` | the reference model's self-tests and its replay of every bench case |
| `make bench32` | the bench at 32 lanes (workload, skewed, conflicts, shadow, project, stalls, edges, core reset) with the fill monitor; `make test-bench32` checks that it fails on its planted faults, the 16-lane build and a raised rate bar |
| `make cell-classes` | synthesized cells by unit and kind, placed cells by class and hold buffers by the paths they serve |
| `make floorplan-picture` | the README's picture from the final DEF |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. `build/` holds every
output; it may be a link to a cache folder.
