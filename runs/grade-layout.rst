Layout and sign-off of the 1.2 GHz grade
========================================

The grade is the RTL of release 1.4 on the 1.3 floorplan, pins, power grid and clock tree
stage, at core_clk 833 ps and cfg_clk 1,666 ps (runs/grade-trial.rst). The trial's paths asked
for no new floorplan: the fusion unit's drain, 260 um from the lanes, kept +53 ps at placement,
the east end's low density cost no path, and no failing path was a wire or SRAM path. The
layout work therefore went into four things that the trial showed.

* **Spares.** The count had followed the cell count and gave 55 clusters at 833 ps. Each unit
  now has 1.3's clusters (16 lane clusters and 3 more in the MAC array, 14 fusion,
  10 attention, 4 control, 4 crossbar, 2 fetcher), 848 spares and 212 ties.
* **SLVT where a path needs it.** Synthesis at 833 ps took 10,307 SLVT cells (6,350 at
  943 ps), and repair added more. After routing, each SLVT cell with 40 ps or more of setup
  slack at SS goes back to its LVT twin, most slack first, and a swap that lowers the worst
  setup or hold slack or adds a slew or load violation is taken back (flow/vt_recover.tcl).
  On the final layout it swapped 3,436 of 5,319 and kept 3, with slack unchanged.
* **The clock tree stage in OpenROAD.** The stage looked up registers by the timer's plain
  names and the cfg_clk root net through the timer's port, which only the router resolved. It
  now takes instances with sta::sta_to_db_inst and the root net from the database, and runs
  without dummy loads. In the router the stage gives the same tree as before, byte for byte.
  Run in OpenROAD from the placed DEF, the stage first stopped at the cfg_clk root net taken
  through the timer's port (STA-0100) and at the timer's pin property ``instance``, then at
  the repair after the scan order (EST-0104, mended in commit 81d6391 by estimating again
  where OpenROAD refuses). The last run went through the
  tree, the SRAM climbs (3 to 5 levels, 2 to 4 in the router), 7 cfg_clk delay buffers, the
  fill gate moves, the scan order and the repairs in 61 minutes, and stopped at detailed
  placement: OpenROAD's hold repair added 1,420 buffers and 9 of them found no legal site
  (DPL-0036). That run is left unfinished, since the router's tree is the one signed off.
* **Hold at the fill inputs.** At 833 ps the port window's 0.6 is 25.0 ps, and the paths out
  of the fill skid registers have 110 ps less than at 943 ps, so the stage refuses to move the
  fill skid gate. The fill head gate moves one level, and the fill inputs take 552 hold
  buffers (513 in 1.3, 891 in the first layout when neither gate moved).

No useful skew is used beyond these moves, which the tree stage reports in
cts_input_gates.rpt with the hold shortfall before and after and the worst setup of each move.

First sign-off
--------------

The first whole run on the grade failed in two checks::

    FAIL  electrical   11 of 13 items passed, 228 s
            fail slew/func/SS: 13 pins over; worst u_ctrl.u_fill_skid_gate.u_icg/SE 0.3687 ns (at most 0.32)
    FAIL  record       17 of 24 items passed, 0 s
    SIGNOFF FAIL hga_tile (not signed off): 28 passed; failed: electrical, record

The record check compared the grade with the 1.4 rows of runs/signoff.csv, as expected before
the grade records its own. The slew came from the SLVT recovery, which read the infinite slack
of the scan enable's tree under case analysis as time to spare and put three of its inverters
on LVT (review row G1). The recovery now takes only cells with a finite slack outside the clock
network, and the routing stage fails when the slew or load violations with the scan enable
free grow; ``make test-vt-recover`` puts the tree on LVT and sees it fail (2 to 13 slew
violations). Setup was +27.1 ps at SS and hold +10.6 ps at FF on that layout, and power
without the SRAMs 32.17 mW.

Recorded sign-off
-----------------

With the review's fixes, ``signoff run signoff/hga_tile.toml --record`` on the rebuilt layout
took 20.8 minutes::

    PASS  slack        36 of 36 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 282 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - recorded layout
   * - setup, func, SS / TT / FF
     - +27.1 / +147.2 / +210.3 ps
     - +29.7 / +155.2 / +214.0 ps
   * - hold, func, SS / TT / FF
     - +29.1 / +17.9 / +10.6 ps
     - +21.7 / +10.6 / +4.2 ps
   * - SLVT cells
     - 2,283 (3.6%)
     - 1,883 (3.0%)
   * - hold buffers (fill inputs)
     - 2,411 (891)
     - 1,973 (552)
   * - power without the SRAMs, TT
     - 32.17 mW
     - 31.91 mW
   * - clock gates on SLVT
     - 8 of 74
     - 64 of 74

The worst hold is now a fill input, ``fill_data[151]`` to ``u_ctrl.fill_skid[151]`` at
+4.2 ps at FF, the thinnest margin of the grade. The project's checks on the recorded layout:
flip-flop skew 36.8 ps at SS (limit 50 ps) and port registers at most 21.3 ps from the mean
(30 ps), M6 at most 55.7% of a macro's free tracks (bank 4), LEF equal to 1.3's in size, pins,
pin order and shapes, the spare report with 848 spares, 212 ties and map version 0x03 from
the ties, scan shift through all nine chains, no unknown output after either reset, and the
drop with the SRAM figures scaled by 1.2/1.06 at most 1.86% (13.0 mV on VSS).
