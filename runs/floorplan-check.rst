Floorplan check
===============

flow/check_floorplan.tcl holds the placed design and the flow's settings to the floorplan and
scan targets. On the placed design of placed-timing.rst it printed:

::

    PASS utilization: 45.87% before placement growth, target 46.0% +/- 0.5 (46.85% as placed)
    PASS aspect: die 379.890 x 108.540 um, 3.500 (3.45 to 3.55)
    PASS macro_count: 10 macros (10)
    PASS macro_orientation: all R0 or MY
    PASS macro_keepout: no standard cell within 2.0 um of a macro
    PASS pin_sides: 712 signal pins on their edges
    PASS routing_layers: signals M2-M7, clocks M4-M7, pins and wires at M7 or below
    PASS scan_chains: 15161 flops in 9 chains, flops/inversions 1862/1872 1862/1872 1862/1866 1863/1865 1862/1868 1862/1870 1862/1870 1863/1871 263/263
    8 passed, 0 failed

The eight core_clk chains differ by one flop. The cfg_clk chain holds every cfg_clk flop (263),
so it cannot be balanced with the others without mixing clocks.

The check was seen to fail on two bad inputs that tests/floorplan/bad_floorplan.tcl makes from
the placed DEF: one macro flipped to MX fails macro_orientation and macro_keepout, and
fill_data[0] moved to the north edge fails pin_sides. Both runs exit 1, as does a missing DEF.
