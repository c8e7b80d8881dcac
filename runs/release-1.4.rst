Release 1.4 run
===============

Release 1.4 is commit 90a2243. A clean clone of it, with an empty HOME, a bare environment
(``env -i`` with only PATH and HOME) and no build folder, ran ``make signoff``: synthesis and
the 1.3 layout to GDS with its views, the project's checks on it, its sign-off and parasitics
comparison, then the metal fix on that database, the changed synthesized netlist and its proof
against the patched RTL, the fixed layout's views and the project's checks on it, the fix's
sign-off, its parasitics comparison and the new path's slack. The sign-off command then ran
again on the same build with ``--release`` for the fix's configuration.

``make signoff``
----------------

It took 111.4 minutes (6,684 s) and ended with exit 0. Both sign-off runs ended in SIGNOFF
PASS with every recorded figure equal to runs/signoff.csv, which the run left unchanged::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    PASS  frozen       17 of 17 items passed, 205 s
            note: layer/M1: frozen.except allows 9 changes
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       19 of 19 items passed, 260 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile_eco: 31 passed; not applicable: lock, antenna, levels

The lock is not applicable in a clone outside the project's own checkout. The project's checks
on the fixed layout passed, and each bad-input test failed as it should::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 5788 of 60633 cells are SLVT, 9.55% (limit 28.0%)
    core_clk   14261    155.8    230.8    247.3    91.5    907      14.9    47.2      31.8    50.0
    views check: 9 passed, 0 failed        (LEF)
    GDS check: 4 passed, 0 failed
    supply top: 3 passed, 0 failed
    changed layers: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0
    PASS every base layer and every kept layer is unchanged
    PASS spares: 848 cells and 212 ties, 3 used by a fix, the rest with inputs tied and outputs open
    the fixed layout's LEF equals the 1.3 LEF
    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0
    fix path slow max slack 576.5 ps
    fix path fast min slack 62.2 ps

The same checks on the 1.3 layout gave the figures of runs/release-1.3.rst, and its LEF again
equalled the one that commit 9144d48 builds.

``signoff run --release``
-------------------------

``signoff run signoff/hga_tile_eco.toml --release`` on the same build took 20.8 minutes
(1,246 s) and gave the same verdict with no open item and no pending row::

    PASS  frozen       17 of 17 items passed, 202 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       19 of 19 items passed, 319 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS hga_tile_eco: 31 passed; not applicable: lock, antenna, levels

1.3 against 1.4
---------------

The 1.3 figures are those of runs/release-1.3.rst, and both columns come from the same build.

========================================  ============================  ==============================
Figure                                    1.3                           1.4
========================================  ============================  ==============================
spares used, by type                      none                          BUFx2 1, NOR2x1 1, OR2x2 1
spares left                               848                           845: BUFx2 105, NOR2x1 52,
                                                                        OR2x2 52, the rest as 1.3
map version ties                          0x02                          0x03 (ID[8] on its tie-high)
cells added, removed, moved, resized      -                             0, 0, 0, 0
nets routed again                         -                             11, 220 um of wire
masks changed                             -                             M2, M3, M4, M5, V1, V2, V3, V4
setup, func, SS / TT / FF                 +33.6 / +259.8 / +321.1 ps    the same
hold, func, SS / TT / FF                  +23.7 / +16.9 / +10.6 ps      the same
new path, res_valid to bit 4              -                             +576.5 ps at SS, +62.2 ps at FF
res_valid port, setup at SS               -                             +354.2 ps (flow extraction)
power on the workload, TT                 117.9 mW                      117.9 mW
power without the SRAMs                   27.61 mW                      27.61 mW
static drop, VSS / VDD                    1.55 / 1.44%                  1.55 / 1.44%
DRC, LVS                                  pass, pass                    pass, pass
wire, sign-off                            521,329 um                    521,488 um
throughput at 16 lanes, latency           0.4541 (0.908 scaled), 4      the same
========================================  ============================  ==============================

Not checked
-----------

- The equivalence checker's proof of the fixed layout's own netlist against the patched RTL,
  which ended without an answer after its budget on the main build (runs/eco-1.4.rst) and is
  not part of ``make signoff``.
- Antennas, for which the kit has no rules.
- DRC outside the 84 of 418 windows that the sign-off's deck ran on, and inside the SRAMs,
  which have no layout.
- The metal fix at 32 lanes, which exists only as RTL run by ``make eco-bench32``.
