Release 1.0 run
===============

Release 1.0 is commit 9fdde38. A clean clone of it, with an empty HOME and no build folder,
ran ``make signoff``: synthesis, the layout to GDS, the hand-off views, the project's own
checks, the views' read-back, and the whole sign-off run. The sign-off command then ran again
on the same build with ``--release``.

``make signoff``
----------------

It took 52 minutes and ended in SIGNOFF PASS. Synthesis took 10 s and the layout to GDS
2 minutes, the views 2 minutes, the own checks and clock reports 7 minutes, the views'
read-back 19 minutes and the sign-off run 22 minutes.

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 76 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check compared every figure with runs/signoff.csv, which the fifth whole sign-off
run wrote from the routed database of the same flow, and found all 22 equal. The lock check
had nothing to compare in a clone outside the project's workspace; the locked limits are the
committed signoff/hga_tile.limits.toml.

==============================  ========================
figure                          release run
==============================  ========================
setup, SS                       +28.2 ps (shift +2.61 ns)
hold, FF / SS                   +13.1 ps / +23.8 ps
clock skew / port skew          28.5 ps / 17.6 ps
clock slew, TT                  35.9 ps
static drop                     1.86% (13.0 mV)
power on the workload           121.0 mW (sign-off counting)
placed cells                    71,542
cell area, utilization          11,338 um2, 48.0%
wire length                     609,710 um
DRC, LVS                        0, pass
coverage                        98.9% lines, 98.4% branches
mutants                         27 of 30, 20 of 20
throughput, latency             0.4579 at 16 lanes (0.9158 scaled), 4 cycles
==============================  ========================

The project's own checks passed on the same layout:

::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 5128 of 71542 cells are SLVT, 7.17% (limit 28.0%)
    pin skew check: met at 25 ps and violated at 35 ps in every view
    func_slow    PASS  setup 32.794 32.794  hold 22.509 22.509  endpoints 31571 31571 / 31569 31569
    func_fast    PASS  setup 343.083 343.083  hold 13.282 13.282  endpoints 31571 31571 / 31569 31569
    shift_slow   PASS  setup 2626.058 2626.058  hold 31.066 31.066  endpoints 13669 13669 / 13667 13667
    shift_fast   PASS  setup 2781.028 2781.028  hold 13.609 13.609  endpoints 13669 13669 / 13667 13667
    views check: 8 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed

Each bad-input test failed as it should. The timing models against the tile timed flat, at
SS, with the accelerator's 5% derate on the instance in the last column (ps):

=================================  ======  ======  ======  ==========  ======
arc                                flat    view    differ  view, OCV   differ
=================================  ======  ======  ======  ==========  ======
fill_data[0] setup                 -33.7   -36.1   -2.4    -35.2       -1.5
fill_data[0] hold                  121.1   122.1   1.1     123.1       2.0
task_data[0] setup                 -27.0   -29.3   -2.3    -28.1       -1.1
axil_wdata[0] setup                -79.4   -79.6   -0.2    -79.5       -0.0
res_data[0] clock to output, max   362.9   347.7   -15.2   365.1       2.1
res_data[0] clock to output, min   303.1   320.7   17.6    304.7       1.6
axil_rdata[0] clock to output, max 360.5   343.8   -16.7   361.0       0.5
clock pin skew                     30.0    30.0    0.0     30.0        0.0
=================================  ======  ======  ======  ==========  ======

``--release``
-------------

``signoff run signoff/hga_tile.toml --release`` on the same build applied the release bars
and took 22 minutes 35 seconds. No item is open (signoff/pending has no row), and the verdict
was the same:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Not run or not checked here: the tile inside the accelerator's timing and layout, DRC and LVS
inside the SRAMs (the kit ships no SRAM layout), any RC corner beyond the kit's one set of
rules, and the 32-lane build beyond the RTL bench (``make bench32``, runs/bench-32-lanes.rst).
