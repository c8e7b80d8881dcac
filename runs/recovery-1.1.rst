Area and power recovery for release 1.1
=======================================

Release 1.0 signed off with 71,542 placed cells, where the specification estimates about
52,000. We took four groups of changes into one flow, built each to GDS with ``make`` in one
build folder on top of the one before, and counted every layout with ``make cell-classes``.
The function, the outline and the limits did not change. The last column is the layout of the
whole sign-off run that wrote runs/signoff.csv for 1.1 (sign-off 7, commit 9bd04f7).

The groups, in the order they were built:

1. Flow. Scan chains ordered by clock leaf after the tree, and clock gates moved up the tree
   where their registers are short of hold from other gates (runs/scan-leaf-order.rst). The
   routed hold repair works only on endpoints that miss its 12 ps margin, through a hook under
   tools/ (3f72659), and starts whenever hold is below the margin (0733334). The route stage's
   extraction gives the vias their resistance, as the hand-off's now does (4a0b897,
   runs/handoff-1.1.rst).
2. Synthesis. Logic is optimized across the unit borders and only grouped by unit afterwards,
   and enables of 64 register bits or more get an inferred clock gate in place of their hold
   multiplexers (runs/synthesis-cells.rst).
3. Fusion drain. LANES/8 accumulators a cycle, two at 16 lanes, with run ends a drain apart
   (runs/fuse-drain.rst, review rows D1 to D5 in doc/design_review.rst).
4. Clocks of the SRAMs and gates. The narrower drain brought the weight buffer 411 hold
   buffers, so the SRAM clock buffers now climb the tree until the SRAM also meets the hold
   margin at the fast corner, and a gate that clocks port registers moves only while they stay
   within the skew bound (both in flow/cts.tcl, described below).

==========================  ========  ========  ==========  ========  ==========
figure                      1.0       flow      synthesis   drain     clocks
                                                                      (1.1)
==========================  ========  ========  ==========  ========  ==========
synthesized cells           62,916    62,916    60,143      53,225    53,225
placed cells                71,542    68,938    65,938      59,826    59,505
cell area, um2              11,338    11,125    10,956      10,034    10,014
hold buffers                4,719     1,938     1,754       3,030     2,685
repair cells                3,366     3,429     3,447       2,705     2,856
clock tree cells            830       830       829         849       849
setup at SS after routing   +16.0     +21.8     +25.2       +13.8     +10.4
(flow's timer), ps
power without the SRAMs,    30.58     30.47     28.91       27.77     27.82
mW
==========================  ========  ========  ==========  ========  ==========

Cell area leaves the taps out, as the sign-off's figure does. The setup row is the route
stage's own report after repair. In the 1.0 column it is that of a rebuild of the release
flow, since the release's own route report was not kept, and it had no via resistance. The
power row is the sign-off's power on the workload (``signoff run --only power`` on each
layout, corner TT, activity of test=workload) less its macro power, which holds the SRAMs'
Liberty power plus the specification's figures. Sign-off 7 gave SIGNOFF PASS with setup +20.1 ps at SS, hold +8.8 ps at FF (+28.7 ps at
SS), 118.18 mW in its own counting (90.36 mW of it in the SRAMs), 1.87% of drop, 44.6%
utilization and 529,108 um of wire:

::

    PASS  clocks       16 of 16 items passed, 572 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power without the SRAMs fell from 30.58 to 27.82 mW (9.0%): 0.11 mW from the flow, 1.56 mW
from synthesis, 1.14 mW from the narrower drain, while the clock changes added 0.05 mW. The clock power fell
from 5.44 to 5.07 mW and the sequential power from 15.09 to 13.04 mW.

SRAM clocks
-----------

With the narrower drain the weight buffer had 153 of its 256 write data pins on hold buffers
(411 in all). The write data comes from ``u_ctrl.fill_head``, behind a clock gate, through
one inverter. The SRAM's clock buffer had climbed two levels up the tree, to 269.6 ps at SS
against a register mean of 278.8 ps, which was the condition to stop. At FF its long clock
wire left it at 173.8 ps against 157.4 ps at the launching registers, so each bit still
needed the SRAM's 50 ps hold time in wire and buffers. The climb now goes on while the SRAM's
worst input hold slack at the fast corner is below the hold margin, and a step that makes its
own setup or read paths miss is taken back. The weight buffer went one level further (233.7
ps at SS, hold 14.8 ps before repair), banks 2 and 3 one level further too, and the clock tree
stage's hold repair fell from 2,899 to 2,591 buffers.

Gates and port registers
------------------------

The first whole sign-off run of these changes (sign-off 6, commit fb26ecd) failed one check:

::

    FAIL  clocks       13 of 16 items passed, 604 s
        fail port_skew/func/SS/core_clk: 0.094333 ns (at most 0.04715),
             u_mac.row_last[128]$_DFFE_PP_/CLK at 0.1608, mean 0.2551; 1 of 840 port registers over

``u_mac.row_last[128]`` is the last flop of scan chain 5, so it drives ``scan_out[5]``. Its
registers sit behind an inferred gate that the tree stage had moved three levels up for their
hold paths, which put them 94 ps before the mean. The gate moves now accept a step only while
every port register behind the gate stays within the tree's skew bound (28.3 ps at SS) of the
mean arrival. Gates without port registers move as before. The moves then saved more than
before, and the tree stage's hold repair fell to 2,509 buffers. The project's clock report
counted only the stream and AXI4-Lite port registers and so passed that layout; it now counts
the scan chain ends too (840 port registers, as the sign-off), with a worst offset of 26.9 ps
against 47.2 ps at SS and 11.0 ps at FF on the 1.1 layout.

Repair cells
------------

The 2,856 repair cells of 1.1 are 379 logic cells that the timing repair remapped and 2,477
buffers and inverters. Of these, 1,454 drive nets of nine loads or more: the buffer trees that
synthesis leaves to layout, on the drain's factor, the lane operand and weight broadcasts and
the crossbar selects. Another 600 drive three to eight loads and 802 drive one or two, on long
setup paths (472 in the MAC lanes, 374 in the fusion unit). Nearly all appear in timing-driven
global placement, which drops synthesis's buffers and builds its own. No cause in the flow was
found among them, and none was removed.

The fusion unit
---------------

The fusion unit still places in the west half of the north part, between the control unit at
the west edge, whose configuration registers it reads, and the result pins at the north
centre. The MAC lanes hold the east end, so the 1,024-bit shadow crosses the attention unit.
The worst setup paths at SS are still inside the unit, in one drain lane: the INT32 magnitude
and leading-zero count (``u_fuse.drain_int[1][0]`` to ``u_fuse.g_drain[1].count_zeros[5]``,
+20.1 ps in sign-off 7), the FP32 adder's alignment (+25.2 ps) and the factor multiply (+27.2
ps). These are paths of logic depth rather than wire, so the placement was left to the placer.

Not done
--------

* Hold buffers on the fill inputs (898) follow from the specification's zero minimum input
  delay and were left. Those from feedback multiplexers and inverters into registers behind
  other gates (about 1,100) were read but not cut further.
* Gating enables under 64 bits and the kit's xp cells, which would take more QN inverters into
  the logic, lost in trials or were not tried in layout (runs/synthesis-cells.rst).
* Each intermediate layout was built once, from one synthesis seed.
