Third whole sign-off run
========================

The routed database of RTL commit c6b4ca3 (restart markers after a core reset) and flow
commit ef811ae (30 ps of clock pin skew on the paths between the clocks), with the M6 and M7
straps of the second run's fix, went through the whole sign-off run with --record, with the
bench, cases and planted faults of commit d5a8a27. Every check passed:

::

    PASS  bench        16 of 16 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 476 s
    PASS  lvs          7 of 7 items passed, 492 s
    PASS  routing      6 of 6 items passed, 730 s
    PASS  power        4 of 4 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 873 s
    PASS  ir           2 of 2 items passed, 941 s
    PASS  clocks       16 of 16 items passed, 1137 s
    PASS  sdc          21 of 21 items passed, 1137 s
    PASS  rtl          7 of 7 items passed, 1349 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 65 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lines above are a selection; the other thirteen checks (lock, design, size, structure,
crossings, placement, macros, grid, electrical, parasitics, corners, constrained, exceptions)
passed as well. Not applicable: antenna (the kit has no antenna rules), frozen and rebuilt
(nothing listed), levels (no hardened block inside) and record (the figures were written, not
compared).

======================  ===========  ===========  ===========
figure                  first run    second run   third run
======================  ===========  ===========  ===========
setup slack (SS)        +35.9 ps     +23.8 ps     +24.6 ps
setup slack, shift      -            -            +2.62 ns
hold slack (FF)         -4.1 ps      +7.7 ps      +11.3 ps
clock slew at TT        128.5 ps     41.1 ps      33.3 ps
clock skew              85.2 ps      27.0 ps      31.9 ps
port skew               23.0 ps      16.7 ps      19.7 ps
DRC rules failed        2            0            0
static drop             1.38%        3.10%        1.87% (13.1 mV)
placed cells            77,073       81,213       83,534
utilization             49.2%        50.0%        50.6%
power                   121.4 mW     121.4 mW     122.2 mW
======================  ===========  ===========  ===========

The drop fell from 3.10% to 1.87% once the M6 and M7 straps stood every 10.8 um at 544 nm.
Hold improved although the crossings now carry 38 ps of hold uncertainty, because the flow
repairs against the same constraints. Power is 122.2 mW on the workload, of which 90.4 mW are
the SRAM macros at the specification's estimates, so power and drop are estimates. The
throughput goal reads 0.9158 at the 32-lane scale (0.4579 measured at 16 lanes) and the
gather latency 4 cycles.

The project's own checks on the same layout (``make own-checks test-own-checks clock-report
test-clock-report CHECK_DEF=build/layout/final.def``) passed: all nine chains shift, no
control output is unknown after each reset, SLVT is 8.44% of 83,534 cells, and the port
registers of core_clk lie within 18.4 ps of the mean arrival at the slow corner (12.3 ps at
the fast one), against a window of 47.2 ps. Each of those checks failed on its bad input in
the same make run.

Coverage is 98.89% of lines and 98.36% of branches. Mutants: 26 of 30 over all modules and
20 of 20 in control logic were caught; the four survivors are listed in the README.

Repeat from a clean checkout. ``make signoff`` in a fresh clone of commit 7f2d108, with an
empty HOME, rebuilt synthesis, layout, views and the own checks and ran the whole sign-off in
27 min 45 s of wall time. It ended in SIGNOFF PASS with every recorded figure equal to the
ones above (record, 22 of 22), so the build repeats exactly. The lock check was not
applicable there, since the clone stands alone.
