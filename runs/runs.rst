Runs
====

One row for each run that decided something. Slack is at the slow corner in ps; hold is the
worst hold slack where clocks were built; area is the standard-cell area in um2 with the die in
um. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis, 32 lanes
     - 84c4e1e
     - synthesis
     - -186.0 (estimate)
     - -33,739
     - -
     - -
     - -
     - 10,572 (71,792 cells)
     - first-synthesis.rst
   * - synthesis, 16 lanes
     - 84c4e1e
     - synthesis
     - -108.3 (estimate)
     - -
     - -
     - -
     - -
     - 9,331 (62,712 cells)
     - first-synthesis.rst
   * - placement, 32 lanes
     - 84c4e1e
     - detailed placement
     - -32.3
     - -32.3
     - -
     - -
     - -
     - die 393.12 x 112.32
     - first-synthesis.rst
   * - placement, 16 lanes
     - 1f15704
     - detailed placement
     - +33.4
     - 0
     - -
     - -
     - -
     - 10,522, die 379.89 x 108.54
     - placed-timing.rst, floorplan-check.rst
   * - first whole sign-off, 16 lanes
     - 1f15704 (flow c8051de)
     - GDS, whole sign-off
     - +35.9
     - 0
     - -4.1 (FF)
     - 0
     - 385 (deck), 0 (router)
     - 11,810, 77,073 placed cells
     - first-signoff.rst
   * - slack, clocks and DRC after the fixes
     - 1f15704 (flow 52c7a8f)
     - GDS, sign-off slack, clocks, drc
     - +23.8
     - 0
     - +7.7
     - 0
     - 0
     - -
     - first-signoff.rst
   * - second whole sign-off, 16 lanes
     - 1f15704 (flow 52c7a8f)
     - GDS, whole sign-off (ir failed, 3.10% on VSS)
     - +23.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 81,213 placed cells
     - second-signoff.rst
   * - review cases S1 to S4, bench
     - 4cacb91 and c6b4ca3
     - bench (S2 failed before the fix)
     - -
     - -
     - -
     - -
     - -
     - -
     - review-cases.rst
   * - routing, M6 over the macros
     - c6b4ca3 (flow ef811ae)
     - detailed route
     - +19.6 (flow's timer)
     - 0
     - +11.4 (fast)
     - 0
     - 0
     - M6 62 to 70% over banks 3, 4 and the ring
     - first-route.rst
   * - third whole sign-off, 16 lanes
     - c6b4ca3 (flow ef811ae)
     - GDS, whole sign-off, SIGNOFF PASS
     - +24.6
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 12,366, 83,534 placed cells
     - third-signoff.rst
   * - mutant survivors, bench
     - c6b4ca3
     - bench, coverage, mutants (27 of 30, 20 of 20)
     - -
     - -
     - -
     - -
     - -
     - -
     - mutant-survivors.rst
   * - bench at 32 lanes
     - c6b4ca3 (bench 66e8136)
     - bench32: workload 0.8522, skewed 0.6872, conflicts 163 held cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-32-lanes.rst
   * - fourth whole sign-off, final limits
     - c6b4ca3 (flow ef811ae)
     - GDS, whole sign-off, SIGNOFF PASS with the outline goal
     - +24.6
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 12,366, 83,534 placed cells
     - fourth-signoff.rst
   * - SRAM clocks up the tree
     - c6b4ca3 (flow ef811ae with the clock change of 17b7965)
     - detailed route
     - +27.6 (flow's timer)
     - 0
     - +12.0 (fast, flow's timer)
     - 0
     - 0
     - 80,012 placed cells, 12,958 hold buffers
     - hold-buffers.rst
   * - scan chains by clock gate and SRAM clocks
     - c6b4ca3 (flow 7323a3e)
     - detailed route, sign-off slack and clocks
     - +28.2
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 71,542 placed cells, 4,719 hold buffers
     - hold-buffers.rst
   * - placer density 0.50
     - c6b4ca3 (flow 7323a3e, density 0.50)
     - detailed route
     - +29.1 (flow's timer)
     - 0
     - +1.4 (fast, flow's timer)
     - 0
     - 0
     - M6 64.6 to 70.3% over banks 3, 4 and the ring; not kept
     - placement-centre.rst
   * - fifth whole sign-off
     - c6b4ca3 (flow 7323a3e)
     - GDS, whole sign-off, SIGNOFF PASS
     - +28.2
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 11,338, 71,542 placed cells
     - hold-buffers.rst
   * - hand-off views read back
     - c6b4ca3 (flow ef811ae and 7323a3e)
     - views and their read-back checks
     - +32.8 (hand-off SPEF)
     - -
     - +13.3 (FF)
     - -
     - -
     - -
     - views-check.rst
   * - release 1.0, clean clone of 9fdde38
     - c6b4ca3 (flow 7323a3e)
     - GDS, views, own checks, whole sign-off and --release, SIGNOFF PASS
     - +28.2
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 11,338, 71,542 placed cells
     - release-1.0.rst
   * - hand-off views 1.1, on the release 1.0 layout
     - c6b4ca3 (flow 7323a3e)
     - extraction, views and their read-back checks
     - +28.2 (hand-off SPEF, equal to the sign-off's)
     - -
     - +13.1 (FF)
     - -
     - -
     - -
     - handoff-1.1.rst
   * - scan chains ordered by clock leaf
     - c6b4ca3 (flow 67cc2dc)
     - detailed route
     - +24.8 (flow's timer)
     - 0
     - +11.5 (fast, flow's timer)
     - 0
     - 0
     - 11,266, 70,623 placed cells, 3,864 hold buffers
     - scan-leaf-order.rst
   * - scan order and clock gates up the tree
     - c6b4ca3 (flow adfe8a9)
     - detailed route, sign-off slack and electrical
     - +31.9
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 11,242, 70,416 placed cells, 3,416 hold buffers
     - scan-leaf-order.rst
   * - routed hold repair of missing ends only
     - c6b4ca3 (flow adfe8a9, routed repair changed by hand)
     - detailed route, sign-off slack and electrical
     - +33.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 11,123, 68,904 placed cells, 1,904 hold buffers; taken into the route stage by 3f72659
     - scan-leaf-order.rst
   * - synthesis across unit borders
     - c6b4ca3 (flow 94394c4)
     - detailed route
     - +25.7 (flow's timer; +13.9 at global route)
     - 0
     - +6.9 (fast, flow's timer)
     - 0
     - 0
     - 11,012, 66,800 placed cells (60,879 synthesized)
     - synthesis-cells.rst
   * - inferred clock gates from 64 bits
     - c6b4ca3 (flow ee15b04 and 0733334)
     - detailed route, sign-off logic and timing checks
     - +34.1 (+11.3 at global route)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 10,956, 65,938 placed cells (60,143 synthesized)
     - synthesis-cells.rst
   * - narrower fusion drain, 16 lanes
     - 5e70207 (flow 8c27b32)
     - detailed placement, floorplan check
     - +39.2 (placed, ideal clocks)
     - 0
     - -
     - -
     - -
     - 9,632 placed (53,225 synthesized cells)
     - fuse-drain.rst
   * - 1.1 build: flow changes on the 1.0 netlist
     - c6b4ca3 (flow 3f72659)
     - GDS
     - +21.8 (flow's timer)
     - 0
     - +11.8 (fast, flow's timer)
     - 0
     - 0
     - 11,125, 68,938 placed cells, 1,938 hold buffers
     - recovery-1.1.rst
   * - 1.1 build: with the synthesis changes
     - c6b4ca3 (flow 3445e5c)
     - GDS
     - +25.2 (flow's timer)
     - 0
     - +12.1 (fast, flow's timer)
     - 0
     - 0
     - 10,956, 65,938 placed cells, 1,754 hold buffers
     - recovery-1.1.rst
   * - 1.1 build: with the narrower drain
     - 5e70207 (flow e92d06c)
     - GDS
     - +13.8 (flow's timer)
     - 0
     - +12.0 (fast, flow's timer)
     - 0
     - 0
     - 10,034, 59,826 placed cells, 3,030 hold buffers
     - recovery-1.1.rst
   * - sign-off 6, SRAM clocks to the hold margin
     - 5e70207 (flow fb26ecd)
     - whole sign-off, FAIL on port skew
     - +38.7
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 10,045, 59,587 placed cells, 2,836 hold buffers
     - recovery-1.1.rst
   * - sign-off 7, gates moved within the port skew bound (release 1.1)
     - 5e70207 (flow 9bd04f7)
     - whole sign-off, SIGNOFF PASS, --record
     - +20.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,013, 59,505 placed cells, 2,685 hold buffers
     - recovery-1.1.rst
   * - release 1.1: make signoff in a clean clone, then --release
     - 5e70207 (release commit 8a93329)
     - whole sign-off, SIGNOFF PASS, record 22 of 22 equal
     - +20.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,013, 59,505 placed cells
     - release-1.1.rst
   * - 1.2 ECO, counters on the existing clock leaves, repair to zero slack
     - eco/rtl.patch on 5e70207 (flow before d4cbd4e)
     - ECO routed and repaired (flow's timer)
     - +0.5
     - 0
     - +4.0 (fast), a 1.1 leaf 8 ps late
     - 0
     - 0
     - 907 cells added, 260 removed, one start cell moved by repair
     - eco-1.2.rst
   * - 1.2 ECO, own leaf buffers, repair to zero slack
     - eco/rtl.patch on 5e70207 (flow before d4cbd4e)
     - ECO routed and repaired (flow's timer)
     - -0.1
     - -0.1
     - +5.6 (fast)
     - 0
     - 0
     - 907 cells added, 260 removed
     - eco-1.2.rst
   * - 1.2 ECO, own leaf buffers, 10 ps setup and 5 ps hold margins
     - eco/rtl.patch on 5e70207 (flow d4cbd4e)
     - sign-off timing and layout, PASS
     - +20.1
     - 0
     - +7.1 (FF), on a new read path
     - 0
     - 0
     - 10,076, 907 cells added, 260 removed
     - eco-1.2.rst
   * - 1.2 ECO sign-off, 9 ps hold margin, ECO-changed synthesized netlist
     - eco/rtl.patch on 5e70207 (flow efe062c)
     - whole sign-off of hga_tile_eco, SIGNOFF PASS, --record
     - +20.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,077, 60,161 placed cells, 916 added, 260 removed
     - eco-1.2.rst
   * - release 1.2: make signoff in a clean clone, then --release on the ECO
     - eco/rtl.patch on 5e70207 (release commit 9144d48)
     - both whole sign-offs, SIGNOFF PASS, record 22 of 22 equal in each
     - +20.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,077, 60,161 placed cells
     - release-1.2.rst
   * - core resets in the fusion drain, 16 and 32 lanes
     - 43e0ee7
     - drain-reset: 9 core resets pass at both lane counts, both planted faults caught
     - -
     - -
     - -
     - -
     - -
     - -
     - drain-reset.rst
   * - clock tree without gate moves, from the clock tree stage to extraction
     - 43e0ee7 (rtl/ of 1.2)
     - extracted final DEF, clock report and cell classes
     - +31.1
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 9,997, 58,794 placed cells, 2,590 hold buffers
     - clock-1.3.rst
   * - floorplan 1.2 (rebuilt from 9144d48)
     - 1.1 RTL
     - final
     - +10.4
     - 0
     - +12.1 (FF)
     - 6
     - 0
     - -
     - floorplan-1.3.rst
   * - floorplan v1, every macro facing the centre
     - 43e0ee7
     - final
     - +3.5
     - 0
     - +12.0 (FF)
     - 1
     - 0
     - -
     - floorplan-1.3.rst
   * - floorplan v2, fusion region under the result pins
     - 43e0ee7
     - global route (failed)
     - -
     - -
     - -
     - 281
     - -
     - -
     - floorplan-1.3.rst
   * - floorplan v3, fusion region at the centre
     - 43e0ee7
     - global route (failed)
     - -
     - -
     - -
     - 1,346
     - -
     - -
     - floorplan-1.3.rst
   * - floorplan v4, ring at the east end
     - 43e0ee7
     - final
     - +23.1
     - 0
     - +11.4 (FF)
     - 3
     - 0
     - -
     - floorplan-1.3.rst
   * - floorplan v5, fusion region east of attention
     - 43e0ee7
     - global route
     - -90.5
     - -727.1
     - -
     - 46
     - -
     - -
     - floorplan-1.3.rst
   * - floorplan v6 and v7, density 0.55 and 0.50
     - 43e0ee7
     - final
     - +29.6, +30.5
     - 0
     - +11.3, +9.3 (FF)
     - 5, 2
     - 0
     - -
     - floorplan-1.3.rst
   * - clock tree, fill gate up behind a pad buffer
     - 41d4ee2
     - final
     - +27.6
     - 0
     - +11.9 (FF)
     - 97
     - 0
     - 2,472 hold buffers
     - clock-1.3.rst
   * - sign-off of the 1.3 layout
     - 41d4ee2
     - sign-off, record failed on two new figures
     - +33.6
     - 0
     - +10.6 (FF)
     - 97
     - 0
     - 10,168, 60,633 placed cells
     - signoff-1.3.rst
   * - sign-off of the 1.3 layout with --record
     - 41d4ee2
     - sign-off
     - +33.6
     - 0
     - +10.6 (FF)
     - 97
     - 0
     - 10,168, 60,633 placed cells
     - signoff-1.3.rst
   * - release 1.3, make signoff in a clean clone and --release
     - 0bcc035
     - sign-off, SIGNOFF PASS both, record 24 of 24 equal
     - +33.6
     - 0
     - +10.6 (FF)
     - 97
     - 0
     - 10,168, 60,633 placed cells
     - release-1.3.rst
   * - 1.4 metal fix, first trial with the core_up mask (four spares, 14 nets)
     - eco/rtl.patch of bb83dec
     - sign-off, frozen failed on its exception list
     - +33.6
     - 0
     - +10.6 (FF)
     - -
     - 0
     - 10,168, no cell added, moved or resized
     - eco-1.4.rst
   * - 1.4 metal fix, three spares and 11 nets, with --record
     - eco/rtl.patch of 7646dc6
     - sign-off, frozen failed on two exceptions without a change; passes with those of 9bfda77
     - +33.6
     - 0
     - +10.6 (FF)
     - -
     - 0
     - 10,168, no cell added, moved or resized
     - eco-1.4.rst
   * - release 1.4, make signoff in a clean clone and --release
     - 90a2243
     - sign-off, SIGNOFF PASS for hga_tile and hga_tile_eco, records 24 of 24 and 22 of 22 equal
     - +33.6
     - 0
     - +10.6 (FF)
     - 97
     - 0
     - 10,168, 60,633 placed cells, 3 spares used
     - release-1.4.rst
   * - grade trial, 833 ps, 1.3 floorplan, placed and routed unchanged
     - a8fc2e7
     - routing (flow's own timing), placed -18.8 with 2 endpoints below 0
     - +29.8 (placed -18.8)
     - 0 (placed -33.1)
     - +12.0 (FF)
     - 73
     - 0
     - 10,356, 62,907 placed cells
     - grade-trial.rst
   * - grade, first sign-off
     - a8fc2e7
     - sign-off, SIGNOFF FAIL (electrical: the SLVT recovery's scan enable tree; record)
     - +27.1
     - 0
     - +10.6 (FF)
     - 59
     - 0
     - 10,376, 62,695 placed cells
     - grade-layout.rst
   * - grade, sign-off with --record
     - a8fc2e7
     - sign-off, SIGNOFF PASS, 29 passed
     - +29.7
     - 0
     - +4.2 (FF)
     - 60
     - 0
     - 10,365, 62,433 placed cells
     - grade-layout.rst
   * - release 1.5, make signoff in a clean clone and --release
     - a8fc2e7 (release commit 2603761)
     - sign-off, SIGNOFF PASS, record 24 of 24 equal
     - +29.7
     - 0
     - +4.2 (FF)
     - 60
     - 0
     - 10,365, 62,433 placed cells
     - release-1.5.rst
   * - hga_tile32 trial round 1, 943 ps, synthesis aimed at the period
     - 4f46713 (LANES = 32)
     - placement, 1 endpoint below 0 (u_attn logic)
     - -25.2
     - -25.2
     - -
     - -
     - -
     - 11,762 at the floorplan, die 392.202 x 112.050
     - tile32-trial.rst
   * - hga_tile32 trial round 2, synthesis aimed at 0.97 of the period, routed unchanged
     - 4f46713 (LANES = 32)
     - routing (flow's own timing), placed +2.2 with no endpoint below 0
     - +17.6 (placed +2.2)
     - 0
     - +11.1 (FF)
     - 192
     - 0
     - 11,877 at the floorplan, die 393.120 x 112.320, 81,225 placed cells
     - tile32-trial.rst
   * - hga_tile32, first sign-off
     - 4f46713 (LANES = 32)
     - sign-off, SIGNOFF FAIL (record only: no hga_tile32 rows yet)
     - +24.9
     - 0
     - +10.3 (FF)
     - 192
     - 0
     - 12,888, 81,225 placed cells
     - tile32-layout.rst
   * - hga_tile32, sign-off with --record
     - 4f46713 (LANES = 32)
     - sign-off, SIGNOFF PASS, 29 passed
     - +24.9
     - 0
     - +10.3 (FF)
     - 192
     - 0
     - 12,888, 81,225 placed cells
     - tile32-layout.rst
   * - release 1.6, make signoff and make tile32-signoff in a clean clone, --release
     - 4f46713 (release commit 82fbb0b)
     - sign-off of both configurations, SIGNOFF PASS, records equal (24 of 24 and 23 of 23)
     - +29.7 (1.5), +24.9 (hga_tile32)
     - 0
     - +4.2, +10.3 (FF)
     - 60, 192
     - 0
     - 10,365 and 12,888, 62,433 and 81,225 placed cells
     - release-1.6.rst
   * - hga_tile, the mended RTL at 833 ps, sign-off with --record
     - b2d4581
     - sign-off, SIGNOFF PASS
     - +23.4
     - 0
     - +9.0 (FF)
     - 39
     - 0
     - 10,456, 63,637 placed cells
     - ring-overfill.rst
   * - hga_tile32, the mended RTL at 943 ps, sign-off with --record
     - b2d4581
     - sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +10.7 (FF)
     - 204
     - 0
     - 12,737, 79,702 placed cells
     - ring-overfill.rst
   * - release 1.7, make signoff and make tile32-signoff in clean clones, --release
     - b2d4581 (release commit 37a71c3)
     - sign-off of both configurations, SIGNOFF PASS, records equal (24 of 24 and 23 of 23)
     - +23.4 (hga_tile), +28.4 (hga_tile32)
     - 0
     - +9.0, +10.7 (FF)
     - 39, 204
     - 0
     - 10,456 and 12,737, 63,637 and 79,702 placed cells
     - release-1.7.rst
   * - task stream room, 16 and 32 lanes
     - b2d4581 (bench at 353c566, in CI from 048e2e3)
     - task-room: 14 descriptors taken with the result stream held, VERTEX and PROJECT, at both lane counts; the planted fault takes 13
     - -
     - -
     - -
     - -
     - -
     - -
     - task-room.rst
