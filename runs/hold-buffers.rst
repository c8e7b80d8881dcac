Hold buffers by cause
=====================

The layout of the third and fourth whole sign-off runs (RTL c6b4ca3, flow ef811ae) had 83,534
placed cells, and one in five was a hold buffer. This record sorts the placed cells by class
and the hold buffers by the paths they serve, finds the cause of each large group, and fixes
two of them in the clock structure and the scan stitching. The RTL did not change.

``make cell-classes`` (flow/cell_classes.tcl) reads the final DEF and counts cells by the name
that the flow gives what it adds. For each hold buffer it follows the string of buffers that
the buffer stands in, back to its origin and forward to its far end, and files it under the
far end (an SRAM pin or an output), the origin (an input port), the two clocks when the ends
differ, or the register pin at the far end. A string whose origin is a logic gate is filed as
a path into a register of one clock; its start point is not traced, so a few crossings hide
there.

Before
------

==============================  ======  ==========
class                           cells   area um2
==============================  ======  ==========
logic from synthesis            61,924  10,417.7
hold buffers                    16,480  1,359.9
timing and electrical repair    3,444   361.0
clock tree                      1,025   170.2
port buffers                    661     57.7
placed (taps, fill and macros   83,534
apart)
==============================  ======  ==========

===================================  =========  =========  =========
hold buffers serving                 before     SRAM fix   both fixes
===================================  =========  =========  =========
scan links (SI pins)                 8,427      8,424      1,914
SRAM input pins                      4,117      782        271
other paths into registers           2,874      2,630      1,455
fill and task inputs                 1,043      1,105      1,060
scan, AXI4-Lite inputs, crossings    19         17         19
total                                16,480     12,958     4,719
===================================  =========  =========  =========

Scan links
----------

Every scan flop's SI pin is timed for hold in both modes: the sign-off run gave the same slack
on every SI pin in func and in shift, because the timer does not apply the conditions on SE
that the kit's SDFH checks carry. A link is a bare wire from QN to SI. Sorted by where the two ends hang on the clock tree:

==========================  ======  ================
link                        links   hold buffers
==========================  ======  ================
one leaf                    7,492   53
one clock gate, two leaves  2,158   706
two clock gates             5,506   7,770
==========================  ======  ================

A link between two gates shares no clock path below the gate, so the 5% on-chip variation
on each branch (about 10 ps at FF over the 100 ps below the gates) and the gates' own
difference took the margin that clock-to-QN (18 to 26 ps at FF) leaves after the 8 ps
uncertainty and the 12 ps repair margin. The chains were cut by location only, so a third of
the links crossed a gate. flow/scan_stitch.tcl now stitches each column of a chain one gate
group at a time, the groups from west to east by their mean x, each as its own serpentine.
After it, 11,803 links lie in one leaf (108 buffers), 3,255 under one gate (1,790) and 99
cross a gate (35). The chains keep their lengths (1,862 and 1,863 flops, 263 on cfg_clk) and
the scan shift simulation passes on all nine.

SRAM inputs
-----------

Each SRAM's clock pin hung on the leaf net of its nearest register, behind a buffer beside the
macro, and so was clocked about 80 ps after the registers at SS (378.8 ps against a mean of
296.5 ps at the clock tree stage). Every address, data and enable input then needed about 70
ps of delay at FF against the 50 ps hold time of the SRAM's view. flow/cts.tcl now moves the
buffer's input up the register tree, one level at a time, until the SRAM is clocked no later
than the registers' mean. Two or three levels were enough for every SRAM (249.5 to 296.2 ps
against 296.6 ps). Setup into the SRAMs lost what the hold buffers at their pins no longer
added, and their read paths, which had 400 ps of setup slack, gained.

Left as they are
----------------

* Fill and task inputs (about 1,050). The specification gives these ports a minimum input
  delay of zero at the registers' mean clock arrival, so each input register needs about four
  buffers against the 8 ps uncertainty, the variation on its clock branch and the margin.
  This follows from the specification's port budget and is left.
* Paths into registers through logic (1,455). The paths read (for example a lane accumulator
  into ``u_mac.shadow``, ``u_mac.row_delay`` stages and the configuration copy
  ``u_ctrl.reg_beta`` to ``u_ctrl.cp_beta``) run between registers behind different clock
  gates or clocks, with one gate or inverter between them. The fix would be the tree's
  balance below the gates, which the tree builder does not offer, so they stay.
* Scan links under one gate (1,790). These cross leaves of one gate. The leaves are known only
  after the clock tree, and the chains are stitched before it.
* The 12 ps hold margin of the clock tree and routing stages stays. The flow's estimate read
  up to 10 ps more hold slack than the extracted parasitics on the first routed pass, and the
  routed design here still needed repair of 5.7 ps at FF after detailed routing.

Result
------

The fifth whole sign-off run judged the new layout (flow commit 7323a3e) with --record and
ended in SIGNOFF PASS, 29 checks passed, in 22 minutes. The project's own checks passed on it:
nine chains shift, no unknown outputs after each reset, SLVT 7.17% of 71,542 cells.

==============================  ================  ================
figure                          sign-off 4        sign-off 5
==============================  ================  ================
placed cells                    83,534            71,542
hold buffers                    16,480            4,719
cell area                       12,366 um2        11,338 um2
utilization                     50.6%             48.0%
worst hold, FF                  +11.3 ps          +13.1 ps
worst hold, SS                  +24.3 ps          +23.8 ps
worst setup, SS                 +24.6 ps          +28.2 ps
clock skew                      31.9 ps           28.5 ps
port register skew              19.7 ps           17.6 ps
clock slew, TT                  33.3 ps           35.9 ps
power on the workload           122.2 mW          121.0 mW
static drop                     1.87%             1.86%
wire length                     621,644 um        609,710 um
==============================  ================  ================

Power and drop are estimates, since 90.4 mW of them are the SRAMs at the specification's
figures. The clock power fell from 5.78 to 5.44 mW and the tree from 1,025 to 830 buffers,
because the SRAM pins no longer load the leaves.
