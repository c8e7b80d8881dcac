Release 1.6 run
===============

Release 1.6 adds hga_tile32, the tile at 32 lanes in its own outline at 943 and 1,886 ps,
beside the 16-lane products. A clean clone of commit 63d5643, with an empty HOME, a bare
environment (``env -i`` with only PATH and HOME) and no build folder, ran ``make signoff``
(release 1.5's layout and sign-off) and then ``make tile32-signoff``. The second stopped at a
bad-input test, which was fixed in commit 82fbb0b (a test script and the Makefile only), and
the release is commit 82fbb0b (tag v1.6).

``make signoff``
----------------

It took 49.9 minutes (2,992 s) and ended with exit 0. Synthesis and every layout stage gave
release 1.5's files byte for byte (final.def md5 45686c31 in both builds), and the sign-off
ended in SIGNOFF PASS with every recorded figure equal::

    PASS  slack        36 of 36 items passed, 159 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 261 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project's checks and their bad inputs gave 1.5's figures (scan shift 9 of 9, no unknown
after reset, SLVT 3.02%, flip-flop skew 36.8 ps and port registers 21.3 ps at SS, spares, LEF
equal to 1.3's, the SLVT recovery's bad input slew 2 -> 13, the scaled drop at most 1.86%).

``make tile32-signoff``
-----------------------

The derivative's synthesis, layout to GDS, views and own checks took 29.7 minutes (1,784 s) up
to ``test-vt-recover``, where the SLVT recovery's electrical check passed its bad input: the
derivative's scan enable tree has 6 SLVT cells of 369, and putting them on LVT broke no limit.
Commit 82fbb0b makes that bad input also take the tree to the smallest drives for the
derivative, and the check then fails on it (slew 0 -> 12,412). The clone was moved to
82fbb0b, which changes no input of synthesis, layout or views (the final DEF is byte for byte
that of the record run, md5 af58957b), and the steps of ``make tile32-signoff`` from
``test-vt-recover`` on ran on its build: the bad input of the SLVT recovery, the placed path
report and its bad input, the sign-off, the parasitics check and the final path report.

The sign-off took 24.9 minutes (1,491 s) and ended in SIGNOFF PASS with every recorded
figure equal to the derivative's rows of runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 246 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 327 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hga_tile32: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The parasitics check and the final path report followed (8.5 minutes)::

    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0
    func_slow    PASS  setup    24.878    24.878  hold   26.714   26.714  ...  largest 0.000
    bad_func_slow FAIL ...  largest 52.613      (the hand-off SPEF with its resistance at 0.53)
    u_attn     slack    24.9 ps  levels 23       (the worst unit at SS)

Every own check before the stop passed and failed on its bad input as in
runs/tile32-layout.rst::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 2017 of 81225 cells are SLVT, 2.48% (limit 28.0%)
    core_clk   16169  178.8  262.8  284.9  106.1  905  22.1  30.0  39.5  50.0
    views check: 9 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed
    supply top: 3 passed, 0 failed
    PASS spares: 1136 cells and 284 ties, 0 used by a fix, the rest with inputs tied and outputs open
    PASS pins, directions, edges, layers, shapes and the order along each edge equal those of the release
    hold buffer bound: 2,931 against 2,931; M6 at most 52.4% (weight buffer)

``signoff run --release``
-------------------------

``signoff run signoff/hga_tile32.toml --release`` on the same build took 24.3 minutes
(1,457 s) and gave SIGNOFF PASS with no open item and no pending row::

    SIGNOFF PASS hga_tile32: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

A first ``--release`` run, after the stopped ``make tile32-signoff``, failed ``faults``: the
disk filled while the faults' copies of the project were written (No space left on device),
so no fault ran. Old build folders were removed and the run repeated.

The CI script, ``.ci/run`` with an empty HOME on a clean clone, passed in 14 min 42 s on
63d5643 and in 14 min 30 s on 82fbb0b.

1.4 against 1.6
---------------

Both at core_clk 943 ps and cfg_clk 1,886 ps. The 1.4 figures are those of
runs/release-1.4.rst and runs/release-1.5.rst and of the 1.4 build's own reports, the 1.6
figures those of the derivative's sign-off with ``--record`` and this run, which are equal.
Slack is the sign-off's. The worst path of each unit is ``make final-paths`` with each layout's
sign-off parasitics at SS, which reads up to 5 ps below the sign-off.

==========================================  =============================  ==============================
Figure                                      1.4 (16 lanes)                 1.6 (hga_tile32, 32 lanes)
==========================================  =============================  ==============================
die, core                                   379.89 x 108.54 um,            393.12 x 112.32 um,
                                            372.33 x 106.38 um             385.56 x 110.16 um
utilization, floorplan and routed           43.1%, 45.1%                   46.1%, 48.5%
setup, func, SS / TT / FF                   +33.6 / +259.8 / +321.1 ps     +24.9 / +246.2 / +312.7 ps
hold, func, SS / TT / FF                    +23.7 / +16.9 / +10.6 ps       +26.7 / +14.3 / +10.3 ps
setup, shift, SS                            +2.58 ns                       +2.56 ns
worst path, u_attn                          +46.5 ps                       +24.9 ps
worst path, u_fuse                          +40.8 ps                       +27.7 ps
worst path, u_mac                           +53.7 ps                       +28.9 ps
worst path, u_fetch                         +90.4 ps                       +33.1 ps
worst path, u_ctrl                          +33.0 ps                       +37.7 ps
worst path, u_xbar                          +186.4 ps                      +67.3 ps
worst path, u_adj (SRAM pins)               +128.4 ps                      +98.7 ps
worst path, u_feat (SRAM pins)              +156.0 ps                      +117.0 ps
worst path, u_weight (SRAM pins)            +262.5 ps                      +321.5 ps
synthesized cells                           53,146                         71,548 (aim 0.97)
  u_fetch, u_xbar, u_mac                    1,650, 3,385, 18,556           1,653, 3,388, 26,784
  u_attn, u_fuse, u_ctrl, other             9,156, 13,526, 4,263, 2,610    11,768, 21,032, 4,286, 2,637
placed cells                                60,633                         81,225
  serving the function                      59,573                         79,805 (goal 80,133)
  hold buffers                              2,472                          2,931 (876 at the fill inputs)
  repair buffers                            3,184                          4,739
  clock tree                                844                            922
  spares and their ties                     848 and 212                    1,136 and 284
SLVT share                                  9.55% (5,788)                  2.48% (2,017)
cell area                                   10,168 um2                     12,888 um2
power on the workload, TT                   117.9 mW                       129.2 mW
power without the SRAMs                     27.61 mW                       38.74 mW (goal 51.8 mW)
energy a cycle without the SRAMs            26.0 pJ                        36.5 pJ
energy a neighbor without the SRAMs         57.3 pJ                        42.9 pJ
leakage, TT                                 1.43 mW                        1.41 mW
throughput a cycle, workload / skewed       0.4541 / 0.4171                0.8522 / 0.6876
throughput a ns, workload / skewed          0.482 / 0.442                  0.904 / 0.729
gather latency                              4 cycles                       4 cycles
static drop, VDD / VSS                      1.44 / 1.55%                   1.41 / 1.28%
M6 over the macros, highest three           weight buffer 58%, bank 4      weight buffer 52%, bank 4
                                            56%, bank 3 48%                52%, bank 3 49%
flip-flop skew at SS, port registers        31.8 ps, 13.3 ps               39.5 ps, 20.7 ps
wire, sign-off                              521,488 um                     631,841 um
DRC, LVS                                    pass, pass                     pass, pass
==========================================  =============================  ==============================

The derivative uses no useful skew beyond the tree stage's own rules, which moved no gate, and
SLVT only where the recovery after routing could not take a cell back to LVT (reported by unit
by ``make tile32-slvt``: u_fuse 4.49%, u_attn 4.63%, u_mac 0.48%).

Not checked
-----------

- ``make tile32-signoff`` was not run again from a clean clone of 82fbb0b end to end. Its
  steps up to the bad input that stopped it ran on 63d5643 and the rest on 82fbb0b, on the
  same build, and 82fbb0b changes only that bad input.
- DRC outside the 96 of the derivative's 480 windows and the 84 of 1.5's 418 that the deck ran
  on, and inside the SRAMs, which have no layout. Antennas, for which the kit has no rules.
- The fill monitor of ``make bench32`` is not part of the derivative's sign-off (mutants
  builds the bench against a netlist in which its references into the tile do not resolve).
- The sign-off's rtl check rests 1,194 of the derivative's 50,726 compare points on random
  cycles.
- Power, drop and the paths through the SRAMs rest on their typical views and the
  specification's power figures, and are estimates.
