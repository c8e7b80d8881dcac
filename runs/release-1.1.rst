Release 1.1 run
===============

Release 1.1 is commit 8a93329. A clean clone of it, with an empty HOME, a bare environment
and no build folder, ran ``make signoff``: synthesis, the layout to GDS, the hand-off views,
the project's own checks, the views' read-back, the whole sign-off run and the parasitics
comparison. The sign-off command then ran again on the same build with ``--release``.

``make signoff``
----------------

It took 39 minutes and ended in SIGNOFF PASS. Synthesis and the layout to GDS took 1.3
minutes, the views and hand-off SDCs 6 minutes, the own checks and clock reports 2 minutes, the
views' read-back 12 minutes, the sign-off run 13 minutes and the parasitics comparison 4.

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 38 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check compared every figure with runs/signoff.csv, which sign-off 7 wrote from the
same flow (runs/recovery-1.1.rst), and found all 22 equal, so the layout rebuilt exactly. The
lock check had nothing to compare in a clone outside the project's workspace; in the workspace
it passed on every run of this release.

The project's own checks passed on the same layout:

::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 3800 of 59505 cells are SLVT, 6.39% (limit 28.0%)
    pin skew check: met at 25 ps and violated at 35 ps in every view
    func_slow    PASS  setup    20.110    20.110  hold   28.651   28.651  endpoints  30177  30177
    func_typical PASS  setup   277.172   277.172  hold   18.010   18.010  endpoints  30177  30177
    func_fast    PASS  setup   336.740   336.740  hold    8.826    8.826  endpoints  30177  30177
    shift_slow   PASS  setup  2615.556  2615.556  hold   28.832   28.832  endpoints   8262   8262
    shift_typical PASS setup  2719.702  2719.702  hold   17.126   17.126  endpoints   8262   8262
    shift_fast   PASS  setup  2773.365  2773.365  hold   10.209   10.209  endpoints   8262   8262
    views check: 9 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed
    supply top: 3 passed, 0 failed
    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0

The clock report kept the 840 port registers within 26.9 ps of the mean at SS and 11.0 ps at
FF, against 47.2 ps. Each bad-input test failed as it should. The timing models against the
tile timed flat at SS, with the accelerator's 5% derate on the instance in the last column
(ps):

==================================  ======  ======  ======  ==========  ======
arc                                 flat    view    differ  view, OCV   differ
==================================  ======  ======  ======  ==========  ======
fill_data[0] setup                  -87.8   -89.9   -2.1    -89.0       -1.2
fill_data[0] hold                   179.8   180.7   0.9     181.6       1.7
task_data[0] setup                  -51.2   -52.9   -1.7    -51.8       -0.5
axil_wdata[0] setup                 -129.3  -129.5  -0.2    -129.3      -0.0
res_data[0] clock to output, max    399.9   382.6   -17.3   401.8       1.9
res_data[0] clock to output, min    339.2   358.4   19.2    340.5       1.3
axil_rdata[0] clock to output, max  420.8   401.0   -19.7   421.1       0.3
clock pin skew                      30.0    30.0    0.0     30.0        0.0
==================================  ======  ======  ======  ==========  ======

``--release``
-------------

``signoff run signoff/hga_tile.toml --release`` on the same build applied the release bars
and took 12 minutes. No item is open (signoff/pending has no row, and the locked pending list
is not used), and the verdict was the same:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``.ci/run`` on a clean clone of the same commit, with an empty HOME, passed in 6 minutes 40
seconds.

Release 1.0 against 1.1
-----------------------

Release 1.0 figures are those of runs/release-1.0.rst; power without the SRAMs is the
sign-off's power less its macro power, and power at the specification's figures replaces the
SRAMs' Liberty power by them.

======================================  ======================  ======================
figure                                  1.0 (9fdde38)           1.1 (8a93329)
======================================  ======================  ======================
synthesized cells, 16 lanes             62,916                  53,225
synthesized cells, 32 lanes             70,617                  69,832
by unit: fetcher                        2,173                   1,669
crossbar                                4,699                   3,388
MAC lanes                               21,006                  18,712
attention                               9,186                   9,207
fusion                                  21,485                  13,736
control                                 4,330                   3,898
between units                           37                      2,615
by kind: registers                      15,166                  14,450
inverters on QN                         8,644                   7,412
clock gates                             36                      74
feedback multiplexers                   2,449                   1,187
arithmetic                              4,759                   3,707
other logic                             31,862                  26,395
placed cells                            71,542                  59,505
placed: from synthesis                  61,962                  52,449
hold buffers                            4,719                   2,685
repair cells                            3,366                   2,856
clock tree cells                        830                     849
port buffers                            665                     666
cell area, utilization                  11,338 um2, 48.0%       10,013 um2, 44.6%
wire length                             609,710 um              529,108 um
setup at SS (shift)                     +28.2 ps (+2.61 ns)     +20.1 ps (+2.61 ns)
hold at FF / SS                         +13.1 ps / +23.8 ps     +8.8 ps / +28.7 ps
clock skew / port skew                  28.5 ps / 17.6 ps       120.7 ps / 23.1 ps
clock slew at TT                        35.9 ps                 33.8 ps
power, sign-off counting                121.0 mW                118.2 mW
power, SRAMs at the specification       90.6 mW                 87.8 mW
power without the SRAMs                 30.58 mW                27.82 mW
static drop VDD / VSS                   1.86% / 1.44%           1.87% / 1.44%
SLVT share                              7.17%                   6.39%
workload, 16 lanes (scaled)             0.4579 (0.916)          0.4541 (0.908)
workload, 32 lanes                      0.8522                  0.8522
skewed mix, 16 / 32 lanes               0.4394 / 0.6872         0.4171 / 0.6872
gather latency, 16 and 32 lanes         4 cycles                4 cycles
coverage, lines / branches              98.9% / 98.4%           98.9% / 98.4%
mutants, all / control                  27 of 30 / 20 of 20     27 of 30 / 20 of 20
DRC, LVS                                0, pass                 0, pass
======================================  ======================  ======================

The synthesized counts by unit and kind of 1.0 come from its netlist counted with the new
report. The 32-lane counts are from ``make synth32``; the 1.0 figure there is the release RTL
with the release's synthesis script. The 32-lane throughput comes from ``make bench32`` on the
same RTL (runs/fuse-drain.rst). The whole-tree clock skew grew because clock gates move up the
tree for their hold paths, on purpose; the port registers, which the port budgets count from
the mean arrival, stay within 26.9 ps of it.

Not run or not checked here: the tile inside the accelerator's timing and layout, DRC and LVS
inside the SRAMs (the kit ships no SRAM layout), any RC corner beyond the kit's one set of
rules, the 32-lane build beyond the RTL bench, and a core reset during a fusion drain, which no
locked bench run reaches (runs/fuse-drain.rst).
