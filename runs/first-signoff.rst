First whole sign-off run
========================

The first routed database (RTL of commit 1f15704, flow of commit c8051de) went through the
whole sign-off run in both modes (func and shift) at the slow, typical and fast corners. It
took 28 minutes. 23 checks passed and six failed:

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 41 unread inputs not listed under [[allow]] what = "unread_input": task_data[10], ...
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.004053 ns (at least 0), fill_data[154] to u_ctrl.fill_skid[154]$_DFF_P_/D; 15 of 31250 endpoints miss
    FAIL  gatesim      0 of 22 items passed
          fail synth/test=workload: ... BENCH FAIL cfg domain in reset but awready 1 wready 1 arready 1 ... (core cycle 4)
    FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 333 of 'Max. vertical width of M6 : 640nm' ...
          fail rule/V7.M7.EN.1: 52 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 128.52 ps (at most 60), u_mac.row_last[160]$_DFFE_PP_/CLK; 115 of 15161 pins over
    ERROR record       runs/signoff.csv has no row for hga_tile

Figures of the run: setup slack +35.9 ps (func, SS), hold -4.1 ps (FF), 77,073 placed cells,
49.2% utilization, 121.4 mW on the workload (90.5 mW of it the macro estimates), static drop
1.38% (9.6 mV), port skew 23 ps, no router violations, LVS clean against the cell views.

The failures by class, with the cause and the fix that followed:

========== ===================================================== =========================================
class      cause                                                  fix
========== ===================================================== =========================================
setup      none
hold       input paths from fill_data at the fast corner, 9 ps    hold repair aims 12 ps past zero (was 5)
           worse by sign-off's extraction than by the flow's
electrical none
clocks     the SRAM clock pins hung on register leaves, whose     a buffer beside each macro drives its pin
           long wire and 25 fF pin slowed the leaf to 128 ps
routing    none (0 router violations, no opens or shorts)
DRC        via stacks from M5 straight to the 1.6 um M8 straps   narrow M6 and M7 straps under the mesh
           made M6 pads 1.6 um tall, past the 640 nm limit
LVS        none
IR, power  none (1.38% against 3%)
logic      41 reserved descriptor bits read by nothing            listed under [[allow]] with the reason
gatesim    the bench judged the ready outputs one edge before    the bench judges them from the fifth edge
           the first reset reaches them from a random start
record     no recorded figures yet                                a recording run
========== ===================================================== =========================================

Not run here: the [[fault]] list is empty, so the faults check had nothing to judge, and no
frozen database exists yet.
