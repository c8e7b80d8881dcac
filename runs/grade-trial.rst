Trial at the grade's clocks
===========================

The 1.2 GHz grade starts from the RTL of release 1.4 (commit a8fc2e7, the 1.3 RTL with the
1.4 change) and the 1.3 floorplan, pins, grid and settings. The trial ran synthesis, floorplan,
scan swap, power grid and placement with core_clk at 833 ps and cfg_clk at 1,666 ps, and
nothing else changed. Placed timing was read at SS (0.63 V, 100 C) with the scan flops and
clock gates in place, 5% OCV, 28 ps of setup uncertainty, the port budgets of 380 ps (fill,
task, result) and 1,030 ps (AXI4-Lite), ideal clocks and wires estimated from placement. The
report is ``make trial-paths`` (flow/trial_paths.tcl), and the layout then went on through
the clock tree, routing and fill, unchanged, to see what the repair behind the tree makes of
the paths.

Placed setup by unit
--------------------

Endpoints are counted by the unit of the register or macro pin that they end at (u_adj,
u_feat and u_weight are the SRAMs).

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - below 0
     - below -25 ps
     - below -50 ps
     - below -100 ps
   * - u_fetch
     - 861
     - 2
     - 0
     - 0
     - 0
   * - u_attn
     - 5,447
     - 0
     - 0
     - 0
     - 0
   * - u_ctrl
     - 2,524
     - 0
     - 0
     - 0
     - 0
   * - u_fuse
     - 5,486
     - 0
     - 0
     - 0
     - 0
   * - u_mac
     - 11,902
     - 0
     - 0
     - 0
     - 0
   * - u_xbar
     - 2,868
     - 0
     - 0
     - 0
     - 0
   * - SRAMs (u_adj, u_feat, u_weight)
     - 896
     - 0
     - 0
     - 0
     - 0
   * - top (ports) and reset synchronizers
     - 321
     - 0
     - 0
     - 0
     - 0
   * - all
     - 30,305
     - 2
     - 0
     - 0
     - 0

Worst setup slack -18.8 ps, total -33.1 ps. The same report on the 1.3 layout at 943 ps
(release 1.4's build of the 1.3 database) read -10.5 ps and -86.9 ps, so synthesis at the
tighter clock won back most of the 110 ps by itself: 55,282 cells against 53,146, and 10,307
SLVT cells against 6,350, most of them in the MAC lanes, attention and fusion units.

Worst path of each unit
-----------------------

Wire is the delay between a driver pin and the pins it drives. The rest of the data delay is
in the cells.

.. list-table::
   :header-rows: 1

   * - unit
     - slack ps
     - levels
     - data ps
     - wire
     - path and cells
   * - u_fetch
     - -18.8
     - 17
     - 684.3
     - 15%
     - u_ctrl.fill_head_restart to u_fetch.ring_avail[9]: OR3, NOR2, AND4, OA211, NAND2, AO331,
       AO32, AND3, NAND2, NOR2, XOR2 and buffers, 12 of 17 in SLVT
   * - u_attn
     - +6.4
     - 21
     - 707.5
     - 6%
     - u_attn.exponent_in[2] to u_attn.w_sig[2]: the exponent table's adder, eight FAx1 and a
       MAJx2, all SLVT but three
   * - u_ctrl
     - +32.5
     - 10
     - 607.2
     - 6%
     - u_ctrl.reg_slope[3] to u_ctrl.cp_slope[2]: AO32, AO33, AND5, AND3, AOI21, OR3, OR2x6
   * - u_mac
     - +39.3
     - 20
     - 690.7
     - 4%
     - u_mac.second to u_mac.g_lane[0].product[14]: operand select fanout, then the multiplier's
       FAx1 array
   * - u_adj (SRAM)
     - +50.4
     - 9
     - 593.4
     - 18%
     - u_ctrl.fill_head_restart to the adjacency SRAM's ce_in
   * - u_fuse
     - +53.2
     - 25
     - 671.7
     - 1%
     - u_fuse.factor_hold[8] to u_fuse.g_drain[1].product_full[41]: the drain multiplier, seven
       FAx1 and an AO21 carry chain
   * - u_feat (SRAM)
     - +179.1
     - 12
     - 485.6
     - 10%
     - u_fetch.younger_pending[1] to u_feat.u_bank7/addr_in[7]
   * - u_xbar
     - +217.4
     - 12
     - 474.1
     - 7%
     - u_fetch.younger_pending[1] to u_xbar.capture_1[1]
   * - u_weight (SRAM)
     - +293.9
     - 9
     - 391.5
     - 5%
     - u_fetch.weight_delay[0] to the weight buffer's addr_in[4]
   * - top
     - +87.3
     - 6
     - 323.9
     - 31%
     - a MAC accumulator flop to scan_out[7]

Classes of cause
----------------

Each endpoint below zero, and each below +25 ps, was classed by the first of these that
holds: an SRAM pin at either end (SRAM access), a port at either end (port register), wire
at 35% of the data delay or more (wire from the floorplan), else logic depth.

.. list-table::
   :header-rows: 1

   * - unit
     - class
     - below 0
     - below +25 ps
   * - u_fetch
     - logic depth
     - 2
     - 41
   * - u_attn
     - logic depth
     - 0
     - 1 (+6.4 ps)

No SRAM access, port register or wire path comes within 25 ps of the period. The two
failing endpoints are the fetcher's ring availability and entry buffer updates, 17 and 18
levels from the fill head's restart flag and the entry buffer, with 15% and 21% of their delay
in wire. The fusion unit's drain, 260 um from the lanes in the 1.3 floorplan, has +53 ps, and
the east end's low density costs no path.

What the trial decides
----------------------

The worst placed slack, -18.8 ps, is already within the 25 ps that placement may miss by
before routing starts, and no class of path asks for a new pipeline stage. The layout went on
unchanged through the clock tree, routing and fill:

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing, SS setup, FF hold)
     - setup WNS
     - hold WNS
   * - placement, ideal clocks
     - -18.8 ps
     - -
   * - clock tree and repair
     - +6.7 ps
     - +12.0 ps
   * - global route
     - +17.8 ps
     - +2.2 ps
   * - detailed route, after hold repair
     - +29.8 ps
     - +12.0 ps

The repair behind the tree closed both fetch paths with cell sizing, so the grade keeps the
RTL of 1.4 unchanged and the work goes into the layout: the SLVT cells that routing leaves
with time to spare, the spare count, the hold buffers and the clock tree stage.

Other figures of the trial's routed layout, from the project's reports: 62,907 placed cells,
of which 2,569 hold buffers (789 on the fill inputs, 513 in 1.3), 3,232 repair buffers and 880
clock tree cells; SLVT 11.1% of the cells; flip-flop skew over all core_clk flip-flops 32.6 ps
at SS and port registers at most 16.5 ps from the mean, against a bar of 41.7 ps. The spare
count followed the cell count and gave 55 clusters (880 spares and 220 ties), two more than
1.3's 53, so the flow now holds the count at 53.
