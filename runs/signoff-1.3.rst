Sign-off of the 1.3 layout
==========================

``make signoff`` on the flow of commit 41d4ee2 rebuilt synthesis and the layout from a clean
build folder, passed the project's own checks and the views' read-back, and ran the whole
sign-off. Every check passed but the record, which failed on the two figures of the
release's new goals that runs/signoff.csv did not hold yet::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 166 s
    FAIL  record       21 of 22 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): placed_function_cells, power_without_srams_mw
    SIGNOFF FAIL hga_tile (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The ``hga_tile_eco`` rows of release 1.2 left runs/signoff.csv with its configuration, and
``signoff run signoff/hga_tile.toml --record`` on the same build wrote the 1.3 figures and
ended in SIGNOFF PASS (see the last section). The project's own checks that the first
``make signoff`` had not yet run (spare report, M6, hold buffer bound, parasitics, the LEF
against 1.2's) were run by hand on the same build and passed, each failing on its bad input.

Figures
-------

========================================  ======================================================
Figure                                    1.3 layout
========================================  ======================================================
setup, func, SS / TT / FF                 +33.6 / +259.8 / +321.1 ps
hold, func, SS / TT / FF                  +23.7 / +16.9 / +10.6 ps
setup and hold, shift, SS                 +2.58 ns, +23.7 ps
worst setup path, SS                      u_ctrl.count_result_waits[3] to [31], the counter's
                                          carry (1.2: the fusion drain, +20.1 ps)
worst hold path, FF                       u_mac.weight_row[167] to row_last[167]
port registers from the mean, SS / FF     13.3 / 12.0 ps (window 47.2), 907 registers
clock slew at TT                          39.6 ps (limit 60)
static drop                               VDD 1.44% (10.1 mV), VSS 1.55% (10.8 mV), estimates
power on the workload, TT                 117.9 mW, of which the SRAMs 90.3 mW (estimate)
placed cells                              60,633: 59,573 function cells, 848 spares, 212 ties
cell area, utilization                    10,168 um2, 45.1%
wire length                               521,329 um
goals                                     placed function cells 59,573 (at most 60,161), power
                                          without the SRAMs 27.61 mW (at most 27.83)
coverage, mutants                         98.9% lines, 98.4% branches; 27 of 30, 20 of 20
========================================  ======================================================

Project's own checks on the same build
--------------------------------------

========================  ==============================================================
Check                     Result
========================  ==============================================================
clock report, SS          flip-flops 31.8 ps apart (limit 50), all sinks 91.5 ps, port
                          registers 14.9 ps from the mean
clock report, FF          flip-flops 26.8 ps, all sinks 60.4 ps, port registers 13.2 ps
cell classes              2,472 hold (bound 2,651), 3,184 repair, 844 clock tree cells
spare report              848 spares and 212 ties, inputs tied, outputs open, map version
                          0x02 from its ties, farthest spare flop 28.6 um from a
                          free-running core_clk leaf
M6 over the macros        weight buffer 57.6%, bank 4 55.6%, bank 3 47.6% of free tracks
LEF against 1.2's         size 379.89 x 108.54 um, 715 pins, order and shapes equal
parasitics                hand-off SPEF equal to the sign-off's within 0.001 ps
SLVT share                9.55% of 60,633 cells
========================  ==============================================================

The recorded run
----------------

``signoff run signoff/hga_tile.toml --record`` on the same build, 16.6 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hga_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Not judged by the sign-off: DRC inside the SRAMs, which have no layout (as in every release),
and the 69,188 markers of the 14 rules that stock blocks break too; the deck ran on 84 of the
die's 418 windows.
