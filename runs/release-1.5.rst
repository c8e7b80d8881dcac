Release 1.5 run
===============

Release 1.5 is commit 2603761 (tag v1.5), the 1.2 GHz grade of the tile. A clean clone of it,
with an empty HOME, a bare environment (``env -i`` with only PATH and HOME) and no build folder,
ran ``make signoff``: synthesis and the grade's layout to GDS with its views, the project's
checks on it, the 1.3 LEF built from commit 0bcc035 in a clone of its own and compared, the
sign-off, the parasitics comparison, the scaled drop and the final path report. The sign-off
command then ran again on the same build with ``--release``.

``make signoff``
----------------

It took 61.8 minutes (3,706 s) and ended with exit 0. The sign-off ended in SIGNOFF PASS with
every recorded figure equal to runs/signoff.csv, which the run left unchanged::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 300 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock is not applicable in a clone outside the project's own checkout. The project's checks
passed, and each bad-input test failed as it should::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 1883 of 62433 cells are SLVT, 3.02% (limit 28.0%)
    core_clk   14261    187.5    277.1    298.4   110.9    906      21.3    30.0      36.8    50.0
    views check: 9 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed
    supply top: 3 passed, 0 failed
    PASS spares: 848 cells and 212 ties, 0 used by a fix, the rest with inputs tied and outputs open
    PASS size, pins, pin order and pin shapes equal those of the release   (1.3 LEF, 0bcc035)
    Error: bad_swap.tcl, 46 SLVT recovery added violations: slew 2 -> 13, capacitance 0 -> 0
    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0
    PASS VSS: 1.64% (11.5 mV) at the locked figures, at most 1.86% (13.0 mV) with them scaled (limit 3%)

The clock report's columns are sinks, the arrival range and spread with the SRAM clock pins,
the port registers and their worst distance from the mean against the 30 ps bar, and the
flip-flop skew against its 50 ps limit. Hold buffers were 1,973 against the trial's bound of
2,569, and M6 over the macros at most 55.7% (bank 4).

``signoff run --release``
-------------------------

``signoff run signoff/hga_tile.toml --release`` on the same build took 23.3 minutes (1,399 s)
and gave the same verdict with no open item and no pending row::

    PASS  slack        36 of 36 items passed, 244 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 324 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The CI script, ``.ci/run`` with an empty HOME on a clean clone of the same commit, passed in
8 min 21 s.

1.4 against 1.5
---------------

The 1.4 figures are those of runs/release-1.4.rst and of the 1.4 build's own reports, the 1.5
figures those of this run. Slack is the sign-off's. The worst path of each unit is the
project's report with each layout's sign-off parasitics at SS (``make final-paths``), which
times with the router's delay calculation and reads up to 5 ps below the sign-off.

========================================  ============================  ==============================
Figure                                    1.4 (1.06 GHz)                1.5 (1.2 GHz)
========================================  ============================  ==============================
core_clk, cfg_clk                         943, 1,886 ps                 833, 1,666 ps
setup, func, SS / TT / FF                 +33.6 / +259.8 / +321.1 ps    +29.7 / +155.2 / +214.0 ps
hold, func, SS / TT / FF                  +23.7 / +16.9 / +10.6 ps      +21.7 / +10.6 / +4.2 ps
setup, shift, SS                          +2.58 ns                      +2.60 ns
worst path, u_fetch                       +90.4 ps                      +24.7 ps
worst path, u_ctrl                        +33.0 ps                      +29.2 ps
worst path, u_mac                         +53.7 ps                      +29.5 ps
worst path, u_fuse                        +40.8 ps                      +30.2 ps
worst path, u_attn                        +46.5 ps                      +30.6 ps
worst path, u_feat (SRAM pins)            +156.0 ps                     +89.9 ps
worst path, u_adj (SRAM pins)             +128.4 ps                     +103.8 ps
worst path, u_xbar                        +186.4 ps                     +124.2 ps
worst path, u_weight (SRAM pins)          +262.5 ps                     +134.8 ps
synthesized cells                         53,146                        55,282
placed cells                              60,633                        62,433
  serving the function                    59,573                        61,373
  hold buffers                            2,472                         1,973 (552 at the fill inputs)
  repair buffers                          3,184                         3,358
  clock tree                              844                           1,033
  spares and their ties                   848 and 212                   848 and 212, 1.3's clusters
SLVT share                                9.55% (5,788)                 3.02% (1,883)
cell area                                 10,168 um2                    10,365 um2
utilization after routing                 45.1%                         45.6%
power on the workload, TT                 117.9 mW                      126.0 mW
power without the SRAMs                   27.61 mW                      31.91 mW (goal 34.4 mW)
energy a cycle without the SRAMs          26.0 pJ                       26.6 pJ
leakage, TT                               1.43 mW                       1.40 mW
throughput a cycle, 32 lanes / 16 lanes   0.8522 / 0.4541               0.8522 / 0.4541
throughput a ns, 32 lanes / 16 lanes      0.904 / 0.482                 1.023 / 0.545
gather latency                            4 cycles                      4 cycles
static drop, VSS / VDD                    1.55 / 1.44%                  1.64 / 1.53%
  with the SRAM figures scaled            -                             at most 1.86 / 1.73%
flip-flop skew at SS, port registers      31.8 ps, 13.3 ps              36.8 ps, 20.8 ps
wire, sign-off                            521,488 um                    524,414 um
DRC, LVS                                  pass, pass                    pass, pass
========================================  ============================  ==============================

Not checked
-----------

- DRC outside the 84 of 418 windows that the sign-off's deck ran on, and inside the SRAMs,
  which have no layout.
- Antennas, for which the kit has no rules.
- The drop with the SRAM figures scaled is a bound from the sign-off's analysis at the locked
  figures, not an analysis of its own.
- The clock tree stage in OpenROAD is not part of ``make signoff``. Its run stopped at
  detailed placement with 9 hold buffers unplaced (runs/grade-layout.rst).
- The 32-lane build was simulated as RTL only (``make bench32``), and no 32-lane layout exists.
