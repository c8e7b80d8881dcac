Placed timing at 16 lanes
=========================

The RTL of commit 1f15704 (LANES = 16) was synthesized (63,431 cells) and taken through the
floorplan, the scan-flop swap, the power grid, global placement, scan stitching, repair and
detailed placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints: scan flops and clock gates in place, 5% derates (10% on the SRAMs), 28 ps
uncertainty, ideal clocks and wires estimated from placement.

=====================  ==========
figure                 value
=====================  ==========
worst setup slack      +33.4 ps
TNS                    0
placed cells           67,061
SLVT cells             6,723 (10.0%)
die                    379.89 x 108.54 um
utilization            45.91% at the floorplan, 46.85% placed
=====================  ==========

The limit for this stage is a worst slack of -47 ps (5% of the period), so the paths close
with room. The worst endpoints sit in the fusion drain's product registers and in the
attention unit's adder tree:

::

    u_fuse.g_drain[0].product_full[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.78  852.42   33.36 (MET)
    u_attn.quad[1][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  891.96  855.55   36.41 (MET)
    u_attn.w_sig[6]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  889.58  852.12   37.46 (MET)

The long wires of the plan, each with its worst slack (ps):

================================================  =======
path                                              slack
================================================  =======
request register to bank 0 (west end)             382.9
request register to bank 7 (east end, farthest)   240.1
bank read register to port register               531.3
port register to lane operand register            661.0
lane operand register to the lanes' products      103.8
weight buffer to the weight row register          567.8
weight row register to the lanes (broadcast)      650.7
lane delay line to the lanes' products            136.3
INT32 accumulate loop                             281.5
================================================  =======

The three long wires of the gather (request to the farthest SRAM, bank register to port
register, port register to the farthest lane) all close in one cycle with more than 200 ps,
so the fifth gather stage the plan kept as a fallback is not needed. Hold was not judged:
clocks are ideal here and hold is repaired after the clock tree.
