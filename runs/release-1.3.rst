Release 1.3 run
===============

Release 1.3 is commit 0bcc035. A clean clone of it, with an empty HOME, a bare environment
(``env -i`` with only PATH and HOME) and no build folder, ran ``make signoff``: synthesis and
the layout to GDS with the spare cells, the hand-off views, the project's own checks and the
views' read-back, the spare report, the M6 check, the hold buffer bound, the 1.2 LEF built from
commit 9144d48 and compared with the 1.3 LEF, the whole sign-off run and the parasitics
comparison. The sign-off command then ran again on the same build with ``--release``.

``make signoff``
----------------

It took 45.6 minutes and ended in SIGNOFF PASS, with every recorded figure equal to
runs/signoff.csv. Times from the outputs' dates in the build folder:

==============================================================  =======
step                                                            minutes
==============================================================  =======
synthesis and layout to GDS                                     1.3
views and hand-off SDCs                                         1.0
own checks, clock reports and views' read-back                  17.6
spare report, M6 check, cell classes and hold buffer bound      1.0
1.2 LEF built from commit 9144d48 and the LEF comparison        2.8
sign-off run                                                    14.5
parasitics comparison                                           7.5
==============================================================  =======

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 131 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project's own checks passed, and each bad-input test failed as it should:

::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 5788 of 60633 cells are SLVT, 9.55% (limit 28.0%)
    pin skew check: met at 25 ps and violated at 35 ps in every view
    views check: 9 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed
    supply top: 3 passed, 0 failed
    PASS spares: 848 cells and 212 ties, inputs tied and outputs open
    size 379.89 x 108.54 um, 715 pins
    PASS size, pins, pin order and pin shapes equal those of the release
    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0

    corner slow, final.def
    clock      sinks   min ps  mean ps   max ps skew ps  ports  worst ps  bar ps flop skew   limit
    core_clk   14261    155.8    230.8    247.3    91.5    907      14.9    47.2      31.8    50.0
    cfg_clk      263    235.5    236.9    238.0     2.5    106       1.4    94.3       2.5    50.0

The comparison of the abstracts is the one that chip integration needs: the 1.3 LEF has the
size, the 715 pins, their order and their shapes of the LEF that commit 9144d48 builds, which
the 1.2 release showed equal to its ECO's LEF.

``signoff run --release``
-------------------------

``signoff run signoff/hga_tile.toml --release`` on the same build took 16.6 minutes and gave
the same verdict with no open item and no pending row:

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 154 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

1.2 against 1.3
---------------

The 1.2 figures are those of runs/release-1.2.rst and runs/eco-1.2.rst. M6 over the macros and
the flip-flop skew of 1.2 were measured here with the current scripts: M6 on the 1.2 ECO's
final DEF, and the flip-flop skew on the 1.1 layout that commit 9144d48 builds, which is the
ECO's start and carries its clock tree.

==============================================  ===========================  ===========================
Figure                                          1.2                          1.3
==============================================  ===========================  ===========================
placed cells                                    60,161                       60,633
of them serving the function                    60,161                       59,573
spare cells and their ties                      none                         848 and 212
hold, repair, clock tree cells                  2,651, 2,853, 851            2,472, 3,184, 844
synthesized cells                               53,916 (1.1 netlist + ECO)   53,146
cell area, utilization after routing            10,077 um2, 44.8%            10,168 um2, 45.1%
setup, func, SS / TT / FF                       +20.1 / +209.6 / +284.2 ps   +33.6 / +259.8 / +321.1 ps
hold, func, SS / TT / FF                        +28.4 / +18.0 / +8.8 ps      +23.7 / +16.9 / +10.6 ps
setup, shift, SS                                +2.50 ns                     +2.58 ns
worst setup path, SS                            fusion drain                 wait counter carry
flip-flop skew, core_clk, SS (clock report)     131.2 ps (1.1 layout)        31.8 ps
all sinks with the SRAM clock pins, SS          120.7 ps                     91.5 ps
port registers from the mean, SS (sign-off)     22.5 ps (904 registers)      13.3 ps (907 registers)
clock slew at TT                                38.7 ps                      39.6 ps
M6 over bank 3, weight buffer, ring, bank 4     79.3, 65.4, 72.6, 67.2%      47.6, 57.6, 0.0, 55.6%
(of the free tracks)
M6 over banks 0, 1, 2, 5, 6, 7                  0.3, 32.8, 33.7, 38.0,       0.2, 17.2, 36.3, 40.8,
                                                37.2, 0.2%                   20.8, 5.7%
wire length (sign-off)                          534,791 um                   521,329 um
power on the workload, sign-off counting        118.2 mW                     117.9 mW
power without the SRAMs                         27.83 mW                     27.61 mW, spares included
static drop, worst rail                         1.86% (13.1 mV, VDD)         1.55% (10.8 mV, VSS)
SLVT share                                      6.40% of 60,161              9.55% of 60,633
throughput at 16 lanes, scaled to 32            0.4541, 0.908                0.4541, 0.908
throughput at 32 lanes (make bench32)           0.8522 (1.1 RTL)             0.8522
gather latency                                  4 cycles                     4 cycles
scan chains                                     1,837 and 7 x 1,773/1,774    8 x 1,781/1,782, 263 on
                                                flops, 263 on cfg_clk        cfg_clk, 106 spare flops off
                                                                             the chains
bench, coverage, mutants                        12 of 12; 98.9%, 98.4%;      12 of 12; 98.9%, 98.4%;
                                                27/30, 20/20                 27/30, 20/20
planted faults caught                           15                           17
==============================================  ===========================  ===========================

Not checked in this run
-----------------------

DRC and LVS inside the SRAMs, which have no layout; the 69,188 markers of the 14 rules that
stock blocks also break, which the sign-off does not judge, on the 84 of 418 windows that its
deck ran. A metal-only fix was worked through on paper and on a trial layout by the review
(rows R3 and R4), not built and signed off. The 32-lane figures come from ``make bench32``,
which CI runs, not from this run. The lock check had nothing to compare in a clone outside the
project's workspace; in the workspace it passed.
