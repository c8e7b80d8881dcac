Release 1.2 run
===============

Release 1.2 is commit 9144d48. A clean clone of it, with an empty HOME, a bare environment
and no build folder, ran ``make signoff``: the 1.1 layout to GDS with its views, the 1.2 ECO on
that database with its views and equivalence, the project's own checks and the views'
read-back on both layouts, both sign-off runs and both parasitics comparisons. The sign-off
command then ran the ECO's configuration again on the same build with ``--release``.

``make signoff``
----------------

It took 95.5 minutes and ended in SIGNOFF PASS for both configurations. Times from the outputs'
dates in the build folder:

=============================================================  =======
step                                                           minutes
=============================================================  =======
1.1 synthesis and layout to GDS                                1.2
1.1 views and hand-off SDCs                                    3.3
patched synthesis, cones and the ECO stage                     2.5
equivalence of the ECO's two netlists with the patched RTL     10.4
ECO views and hand-off SDCs                                    5.3
1.1 own checks, clock reports and views' read-back             14.6
1.1 sign-off run                                               12.7
1.1 parasitics comparison                                      7.5
ECO own checks, wrap test and LEF comparison                   15.4
ECO sign-off run and parasitics comparison                     22.6
=============================================================  =======

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 162 s
            note: placement: frozen.except allows 260 changes
            note: clock_tree: frozen.except allows 66 changes
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  rtl          7 of 7 items passed, 843 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       15 of 15 items passed, 119 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile_eco: 31 passed; not applicable: lock, antenna, levels

Both record checks compared every figure with runs/signoff.csv and found all equal: the 1.1
layout rebuilt exactly as sign-off 7 and the release 1.1 run had it, and the ECO rebuilt exactly
as its sign-off run in the workspace (runs/eco-1.2.rst). The rebuilt check found the frozen
table's exceptions equal to those that the ECO wrote. The lock check had nothing to compare in
a clone outside the project's workspace; in the workspace it passed.

The project's own checks passed on the ECO's layout:

::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 3849 of 60161 cells are SLVT, 6.40% (limit 28.0%)
    pin skew check: met at 25 ps and violated at 35 ps in every view
    func_slow    PASS  setup    20.110    20.110  hold   28.390   28.390  endpoints  30305  30305
    func_fast    PASS  setup   284.219   284.219  hold    8.811    8.811  endpoints  30305  30305
    shift_fast   PASS  setup  2719.950  2719.950  hold    8.811    8.811  endpoints   8390   8390
    views check: 9 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed
    supply top: 3 passed, 0 failed
    wrap test passes on the patched RTL and fails on counters that saturate
    the ECO's LEF equals the 1.1 LEF
    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0

Each bad-input test failed as it should, on both layouts. The hand-off SDCs of 1.2 match the
project's constraints at every endpoint at SS, TT and FF in both modes, the timing models agree
with the flat tile as those of 1.1 do, and the hand-off SPEF equals the sign-off's extraction
net for net.

``signoff run --release``
-------------------------

``signoff run signoff/hga_tile_eco.toml --release`` on the same build took 15.3 minutes and
gave the same verdict with no open item and no pending row:

::

    PASS  faults       15 of 15 items passed, 118 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile_eco: 31 passed; not applicable: lock, antenna, levels

1.1 against 1.2
---------------

The figures are those of runs/eco-1.2.rst, which this run reproduced. Against 1.1, the ECO
added 916 cells and removed 260, moved and resized none, and routed 1,962 nets again. Setup at
SS stays +20.1 ps on the 1.1 path; at TT and FF the worst setup is now ``res_ready`` into the
RESULT_WAITS enables (+209.6 and +284.2 ps). Hold at FF is +8.811 ps on a new read path
(+8.826 ps in 1.1), port skew 22.5 ps over 904 port registers (23.1 ps over 840), clock slew
at TT 38.7 ps (33.8 ps), power 118.2 mW in sign-off counting and 27.83 mW without the SRAMs
(27.82 mW), drop 1.86% (1.87%).

Not checked in this run: a counter wrap through the ports (only from a forced value, by
``make eco-wrap``), mutants of the new logic from the sign-off's own draw (none was drawn;
twelve planted faults stand in), and the equivalence of the ECO's netlist with the whole
patched synthesis (runs/eco-1.2.rst).
