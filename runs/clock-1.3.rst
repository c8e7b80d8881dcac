Clock tree for release 1.3
==========================

The core_clk tree is built by the tree builder over the registers, with 24 sinks a leaf
within 30 um, a skew bound of 28.3 ps and a slew aim of 70 ps. The ten SRAM clock pins are
hung on the register tree afterwards, each behind a buffer beside its macro, and that
buffer's input climbs the tree until the SRAM is clocked no later than the registers' mean
and its inputs meet the 12 ps hold margin at FF. The cfg_clk tree gets buffers at its root
until its mean arrival meets that of core_clk. Release 1.1 added a fourth step: a clock gate
whose registers fell short of hold by 100 ps or more in all, on paths from other gates, had
its clock input moved up the tree one level at a time. This record takes that step out.

Every layout below was built from the same synthesized netlist and placement, from the
clock tree stage to the extracted final DEF, in /var/cache/hga/clock. The flow is
deterministic, so a second build of the same scripts gave the same figures. Skew is that of
``make clock-report``, whose whole-tree figure counts the SRAM clock pins with the registers.
Hold buffers are counted by ``make cell-classes`` and sorted by cause with a script that
follows the worst hold path through each buffer at FF to its launch and capture (not part of
the flow).

Cause of the skew
-----------------

A gate moved one level up puts all of its registers 25 to 35 ps ahead of the rest. In the
rebuild of the release flow (first column below) three gates moved, and their registers
start at 205.5 ps (``u_mac.clockgate$_22``), 212.4 ps (``u_xbar.u_older_gate``) and 212.8 ps
(``u_ctrl.u_copy_gate``) at SS, against a mean of 243.6 ps. The 1.2 layout carries the moves
of 1.1 and the ECO's cells, and its clock report reads 120.7 ps. The moves save few hold
buffers: without them the rebuild has 2,590 against 2,411. The buffers that the moves saved
come back on the paths that they served (``u_xbar.u_younger_gate`` into ``u_older_gate``,
249 buffers, and the copy registers, 336 against 217), while the other gates' paths lose the
buffers that the early registers had cost them.

With the moves gone, the registers of core_clk span 231.8 to 263.8 ps at SS (32.0 ps). The
SRAMs then set the low end of the whole-tree figure: their clocks climb in steps of about
25 ps, and ``u_feat.u_bank3`` and ``u_feat.u_bank2`` end four levels up, at 196.3 and
about 204 ps.

Structures tried
----------------

========================================  ============  ============  ============  ============
figure                                    release flow  no gate       SRAM delay    SRAMs within
                                          (rebuilt)     moves         cells, hold   the window
                                                                      margin
========================================  ============  ============  ============  ============
skew, all core_clk clock pins, SS         75.0          67.5          67.1          36.4
skew, registers alone, SS                 65.1          32.0          not counted   33.7
skew, all core_clk clock pins, FF         47.2          44.3          42.9          27.9
port registers, worst off the mean, SS    26.3          11.2          10.2          12.5
port registers, worst off the mean, FF    11.5          10.8          12.5          10.2
hold buffers                              2,411         2,590         2,745         3,207
repair cells                              3,007         2,677         2,668         2,716
clock tree cells                          874           874           880           888
setup WNS at SS after routing             +23.4         +31.1         +23.0         +12.6
hold WNS at FF after routing              +12.1         +12.1         +12.0         +12.0
hold WNS at SS after routing              +27.2         +20.3         +29.1         +18.8
clock slew at TT, worst register pin      not measured  44.8          not measured  44.6
power, vectorless, TT                     not measured  195 mW        not measured  197 mW
cell area, um2                            10,000        9,997         9,998         10,060
========================================  ============  ============  ============  ============

The port window is 47.2 ps. Clock tree cells include the SRAM clock buffers and their delay
cells, which ``make cell-classes`` had counted as logic because the flow's buffer names end in
a number. Setup and hold are the route stage's own figures after its
repair, with the extracted wires. Routing left no violation in any column. The power row is
``report_power`` at TT with a default activity of 0.1 on the routed layout, which only
compares the columns; the sign-off counts power on the workload. Clock power was 6.21 mW and
6.24 mW.

Hold buffers by cause (the worst path through each buffer at FF):

================================  ============  ============  ============
cause                             release flow  no gate       SRAMs within
                                                moves         the window
================================  ============  ============  ============
fill and task inputs              1,230         1,218         1,219
other inputs (AXI4-Lite, scan,    128           134           130
result)
gated against ungated registers   18            14            20
registers behind two gates        194           504           492
cfg_clk into core_clk             217           336           339
core_clk into cfg_clk             48            54            55
SRAM pins                         262           12            600
scan links                        297           304           331
other paths under one gate        17            14            21
total                             2,411         2,590         3,207
================================  ============  ============  ============

Of the 504 buffers behind two gates without the moves, 249 sit between
``u_xbar.u_younger_gate`` and ``u_older_gate`` and 196 between ``u_mac.u_delay_gate`` and the
inferred gates of the MAC rows (``clockgate$_21`` to ``$_24``).

The third column puts delay cells (BUFx2) back in ahead of each SRAM's clock buffer after
its climb, while the SRAM meets the hold margin and stays no later than the registers' mean.
A cell adds about 16 ps at SS. Six SRAMs took one, the two that set the low end (banks 3
and 4) took none, and the routed hold of the six needed 155 more buffers. The fourth column lets an SRAM that lies
more than the window ahead of the latest register take delay cells while its hold slack
stays positive. Its skew is the only one under 50 ps, but the weight buffer has 170 write
data pins within 30 ps of its hold, all driven from ``u_ctrl.fill_head``, and the SRAM pins
took 600 buffers. We also let the tree builder hold latencies of -15 ps on the fill input
registers and build them as skew. It left those pins timed as ideal through the stage's repair, so
setup missed by 197 ps after detailed routing and by 8 ps after the routed repair, and we did
not take it further.

What decided
------------

The release flow's gate moves are taken out of flow/cts.tcl. Skew over the registers falls
from 65.1 to 32.0 ps at SS and the port registers from 26.3 to 11.2 ps, with 2,590 hold
buffers (under the 2,651 of 1.2), setup +31.1 ps at SS and hold +12.1 ps at FF after routing.
Counted with the SRAM clock pins, as the clock report does, the skew is 67.5 ps. Bringing the
SRAMs within 50 ps of the registers costs about 600 hold buffers on this placement, so that
step is not kept. The sign-off's own whole-tree skew counts registers only and leaves macro
pins out.

What is left
------------

* The fill and task inputs keep about 1,220 buffers. Their registers behind
  ``u_ctrl.u_fill_head_gate`` and ``u_fill_skid_gate`` end about 20 ps after the mean at FF,
  and the reference register of the port budget launches at its early arrival, so a fill
  input misses hold by 24 ps at worst before repair, 36 ps short of the margin. Clocking those two gates some
  15 ps (FF) ahead of the mean would save most of them within the port window, but
  ``fill_head`` also writes the weight buffer, whose clock would then have to come earlier
  too. Not tried in layout.
* The younger and older crossbar rows (249 buffers) and the MAC row delay stages (196) need a
  few ps of skew between their gates, not a level. The gate balancing that we tried (a gate
  climbs and takes delay cells back while its registers stay within the span of the
  free-running ones) found nothing to move on the placement estimate, because the routed ends
  of the span differ from the estimate by up to 16 ps.
* The copy registers take 336 buffers across the 30 ps pin skew between the clocks. The
  cfg_clk root delay is still set by the mean arrivals and not by the crossings' hold.
* No whole sign-off run was made. Clock slew and power were measured on two layouts only, and
  the clocks check of the sign-off (port skew, slew at TT) was not run.

On the 1.3 floorplan
--------------------

The structure above was then built on the 1.3 floorplan (runs/floorplan-1.3.rst), with the
spare cells and the map version ties, from one synthesis and placement. The clock report now
gives the skew of the flip-flops apart from that of all sinks, and holds the flip-flops to
50 ps. The fill and task step of flow/cts.tcl is new: the gate ahead of registers that take
the fill and task inputs, or their leaf buffer where no gate is, moves up the tree while the
hold shortfall falls, setup gets no worse, the port registers stay within 28.3 ps of the mean
and the flip-flops within 40 ps of each other; where a whole level is too far, a clock buffer
between the parent net and the gate gives part of it back. A whole level for
``u_ctrl.u_fill_skid_gate`` put the port registers 44.3 ps from the mean and the flip-flops
62.0 ps apart on the estimate, and with a BUFx6f in front of it the move stayed
(``reports/cts_input_gates.rpt``).

=============================================  ===============  ===============  ============
Figure (flow's own, after routing)             No gate moves    Fill gate up     Fill gate up,
                                                                behind BUFx6f    1.6% spares
=============================================  ===============  ===============  ============
flip-flop skew, core_clk, SS (see below)       28.2 ps          31.8 ps          22.9 ps
all sinks with the SRAM clock pins, SS         95.3 ps          91.5 ps          105.1 ps
port registers off the mean, SS (bar 47.2)     19.4 ps          14.9 ps          14.5 ps
hold buffers                                   2,694            2,472            2,921
repair buffers                                 3,357            3,184            3,172
setup at SS / hold at FF                       +27.2 / +11.8    +27.6 / +11.9    +30.0 / +12.0
=============================================  ===============  ===============  ============

The fill step took the buffers on the fill inputs from 782 to 513. The review of the clock
structure found that the report's flip-flop figure counted only the 104 flip-flops whose
names have no brackets, because the database finds a bracketed name only in its escaped form
(review row C1). The fixed report tells flip-flops from SRAMs by their library cell and
fails when the count does not add up. It reads 31.8 ps at SS and 26.8 ps at FF on the
release layout (16.5 and 15.3 ps before the fix); the first and last columns were read with
the old report and their layouts were not kept, so those two figures are not the true skew.
The tree stage itself runs in the router, which finds the names either way, so its own
40 ps bound was judged on every flip-flop (37.9 ps on the estimate). The SRAMs are clocked 40
to 75 ps before the mean (``u_feat.u_bank2`` and ``u_feat.u_bank3`` four levels up, at about
158 ps against a mean of 233 ps), which the all-sinks figure shows. The last column, with the
spare share raised from 1.5 to 1.6% (912 spares), shows how much the count moves with a small
change of placement: 449 more hold buffers, most on strings that start at AO32x1 cells
(1,195 against 552). The release keeps 1.5%, and the flow
repeats its figures exactly for the same inputs.
