Release 1.2 ECO
===============

Release 1.2 adds FILL_WAITS and RESULT_WAITS (doc/interface.rst, *Wait counters*) to the
routed 1.1 database as a functional ECO, as doc/plan.rst (*Wait counters and the 1.2 ECO*)
describes. This record covers the runs that shaped the ECO stage and the sign-off run of its
result, ``signoff run signoff/hga_tile_eco.toml --record`` in the workspace, which gave
SIGNOFF PASS and wrote the ``hga_tile_eco`` rows of runs/signoff.csv.

The patched synthesis gave 52,584 cells (53,225 for 1.1), of which 833 lie in the fan-in cones
of the 64 new registers and of the 37 registers whose next state the patch changes: the 32 read
data bits, the two bits each of the read and write responses, and the bus error bit. The
register names of both syntheses are the same but for the 64 new ones.

First runs
----------

**Counters on the existing leaves.** The first ECO hung each new register on the leaf of the
nearest 1.1 register of the ungated clock, within the tree's largest leaf fanout. Leaf 132 took
26 of them and reached 50 sinks, which delayed its 24 1.1 registers by 8 ps at FF and took
u_fuse.factor_beta[31] from +13.1 to +4.0 ps of hold in the flow's own timing. Counter bits
on different leaves also saw 50 ps between launch and capture clock, so the increment paths
missed setup by 130 ps after routing:

::

    routed ECO    slow  setup WNS   -130.3 ps  TNS   -639.7 ps  hold WNS   -1.7 ps
    final         slow  setup WNS      0.5 ps                    hold WNS   17.2 ps
    final         fast                                           hold WNS    4.0 ps

Each counter now has a leaf buffer of its own, a twin of the nearest 1.1 counter's leaf on that
leaf's parent net, and no 1.1 leaf gains a sink. The hold of factor_beta[31] is +12.8 ps
again (+13.1 ps in 1.1, both by the flow's extraction of the final DEF), and the counters'
internal paths see no skew.

**Setup repair to zero.** The counters' increment paths come out of synthesis as a chain of
some 25 AND and OR gates (about 900 ps at SS). Repaired to zero slack, the first routed result
had -0.1 ps at SS once the repaired nets were routed. The ECO now repairs setup to a 10 ps
margin, in up to three rounds; one round reached +10.4 ps.

**A start cell moved.** With every 1.1 cell marked dont_touch, the setup repair still moved
u_ctrl._4875_ by one site, and the frozen check reported it. The stage now puts every start
cell that the repair moved back to its 1.1 place before legalization, and stops if a start cell
changed its master. It also stops if any start cell differs from the 1.1 database at the end.

**Hold margin.** Repaired to a 5 ps hold margin, the new read paths from the counters into
axil_rdata, which carry the crossing's 38 ps of hold uncertainty, became the tile's worst hold
at +7.1 ps at FF in sign-off (1.1: +8.8 ps). At a 9 ps margin, just under the 1.1 database's
worst of 9.8 ps by the same extraction, the repair adds 17 hold buffers and sign-off reads
+8.8 ps, with those paths still the worst.

**Equivalence with the whole patched synthesis.** With files.synth set to the patched
synthesis, the sign-off's equiv check ended after 1,937 s with 302 of 14,514 registers'
next states undecided (u_attn.product and others), because the ECO's netlist keeps the 1.1
structure in every unit and the new synthesis has its own. flow/eco_netlist.tcl therefore
applies the same cones to the 1.1 synthesized netlist, and that netlist is the ECO's
synthesized netlist. The equivalence checker proves it and the ECO's final netlist equal to the patched RTL
(``make eco-equiv``), and the sign-off's rtl check compares the final netlist with the patched
RTL again.

The ECO stage
-------------

The ECO's own report (build/eco/layout/reports/eco.rpt), timing by the flow's extraction:

::

    1.1 database    slow  setup WNS   19.0 ps  hold WNS  27.3 ps
    1.1 database    fast  setup WNS  322.4 ps  hold WNS   9.8 ps
    cells of the patched cones  833 and 64 registers
    cells removed               260
    largest move by legalization 10.4 um
    clock leaf clknet_eco_count_fill_waits_core_clk: 32 registers, twin of clkbuf_leaf_130_core_clk on clknet_6_0__f_core_clk
    clock leaf clknet_eco_count_result_waits_core_clk: 32 registers, twin of clkbuf_leaf_132_core_clk on clknet_6_0__f_core_clk
    scan chain 0 takes the new registers after u_ctrl.count_neighbors\[1\]$_SDFFE_PP0P_
    nets routed again            1549
    router violations            0
    routed ECO      slow  setup WNS -112.0 ps  hold WNS  27.2 ps
    routed ECO      fast  setup WNS  280.5 ps  hold WNS  -0.7 ps
    repair moved start cell u_ctrl._4875_, which goes back
    repair round 1: nets routed again 123, router violations 0
    final           slow  setup WNS   10.2 ps  hold WNS  27.6 ps
    final           fast  setup WNS  280.1 ps  hold WNS   9.0 ps

The 260 removed cells are 206 cells of the old read multiplexer and response cones, 51 hold
buffers and 3 repair buffers inside them. The 916 added cells are the 833 cone cells, the 64
registers, the two leaf buffers and 17 hold buffers. Legalization moved 254 new cells by more
than 12 rows, since the control unit's area is full; the farthest went 10.4 um. Chain 0 has
1,837 flops after the ECO, against 1,773 or 1,774 in the other core chains.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 235 s
            note: placement: frozen.except allows 260 changes
            note: clock_tree: frozen.except allows 66 changes
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  faults       15 of 15 items passed
    PASS  goals        9 of 9 items passed, 0 s
            cells_added 916 (at most 949), cells_moved 0 (at most 0), cells_resized 0 (at most 0)
            note: cells_removed = 260, with no bound
            note: nets_rerouted = 1962, with no bound
    SIGNOFF PASS hga_tile_eco: 31 passed; not applicable: antenna, levels, record

The frozen check found the ports, pins, pin order, outline, placement and clock tree of the
1.1 database unchanged but for the listed exceptions: the 260 removed cells, and the 64
registers and two leaf buffers that join the clock tree. Every exception name matched a
change. All twelve planted faults of the new logic and the three of 1.1 failed the bench.

The 1.1 column is sign-off 7 (runs/recovery-1.1.rst, equal to the release 1.1 run), the 1.2
column this run. Slacks are in the functional mode; the shift mode's hold equals it at each
corner.

======================================  ==========================  ==========================
figure                                  1.1                         1.2
======================================  ==========================  ==========================
cells added / removed                   -                           916 / 260
start cells moved / resized             -                           0 / 0
nets routed again (sign-off's count)    -                           1,962
placed cells                            59,505                      60,161
synthesized cells (sign-off's netlist)  53,225                      53,916
cell area, utilization                  10,013 um2, 44.6%           10,077 um2, 44.8%
wire length                             529,108 um                  534,791 um
setup at SS / TT / FF                   +20.1 / +277.2 / +336.7 ps  +20.1 / +209.6 / +284.2 ps
hold at SS / TT / FF                    +28.7 / +18.0 / +8.8 ps     +28.4 / +18.0 / +8.8 ps
port registers, skew at SS              840, 23.1 ps                904, 22.5 ps
clock slew at TT                        33.8 ps                     38.7 ps
power, sign-off counting                118.2 mW                    118.2 mW
power without the SRAMs                 27.82 mW                    27.83 mW
static drop VDD / VSS                   1.87% / 1.44%               1.86% / 1.44%
SLVT share                              6.39%                       6.40%
workload, 16 lanes (scaled)             0.4541 (0.908)              0.4541 (0.908)
gather latency                          4 cycles                    4 cycles
bench cycles (added reads)              8,295                       8,351
coverage, lines / branches              98.9% / 98.4%               98.9% / 98.4%
mutants                                 27/30, 20/20                27/30, 20/20
======================================  ==========================  ==========================

Setup at SS is the same 1.1 path in the fusion drain. At TT and FF the worst setup path is now
``res_ready`` into the RESULT_WAITS enables (+209.6 ps at TT), which the 380 ps input budget
leaves long. The worst hold at FF is a new read path, count_fill_waits[14] into
axil_rdata[14], at +8.811 ps against the 1.1 worst of +8.826 ps. The clock slew at TT rose to
38.7 ps at the RESULT_WAITS leaf, which drives 32 registers. Power without the SRAMs is the
sign-off's instance power less the SRAMs': the counters and their cones draw 0.121 mW on the
workload, and the removed cones about as much.

The project's own checks passed on the ECO's layout (``make eco-checks eco-wrap eco-lef``):
scan shift through all nine chains (9 passed, 0 failed), no unknown output after either reset
on the patched RTL, the SLVT share (3,849 of 60,161 cells), the port register skew, the hand-off
SDCs at SS, TT and FF against the project's constraints, the timing models, LEF, GDS and supply
top. The ECO's LEF equals the 1.1 LEF byte for byte. Each of these checks failed on its bad
input.

Not checked
-----------

- A wrap of the counters is tested only from a forced start value in an RTL simulation
  (``make eco-wrap``); the sign-off bench may not reach inside the tile, and 2^32 cycles are
  out of reach.
- The sign-off's own mutant draw put no mutant into the new logic; the twelve planted faults
  stand in for it.
- The equivalence of the ECO's netlist with the whole patched synthesis stays undecided (above).
- The bench's read at edge k+3 of a core reset, which shows the read mask, is aimed with the
  previous read's latency. It hit k+3 in this bench; a change of the read latency would keep
  the check exact but might miss the mask.
