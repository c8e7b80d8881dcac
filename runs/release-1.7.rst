Release 1.7 run
===============

Release 1.7 is the drop-mode mend laid out for both configurations (runs/ring-overfill.rst).
Two clean clones of commit 9534721, each with an empty HOME, a bare environment (``env -i``
with only PATH and HOME) and no build folder, ran ``make signoff`` and ``make tile32-signoff``
side by side, the second started 23 minutes after the first so that the two sign-off runs
would not overlap. The second stopped where it builds the 1.3 LEF. Commit 37a71c3 mended
that (the Makefile alone), and the release is commit 37a71c3 (tag v1.7).

``make signoff``
----------------

It took 107.4 minutes (6,445 s), with the derivative's build and the CI run beside it, and
ended with exit 0. Synthesis and the layout gave the files of the recorded build byte for byte
(final.def md5 55bb65e9, the synthesized netlist 1267d492; the GDS differs only in the
timestamps of its records), and the sign-off ended in SIGNOFF PASS with every recorded figure
equal::

    PASS  slack        36 of 36 items passed, 338 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 456 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project's checks, each with its bad input::

    9 passed, 0 failed                     (scan shift, every chain)
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown
    PASS slvt_share: 2776 of 63637 cells are SLVT, 4.36% (limit 28.0%)
    core_clk   14261  228.9  300.1  312.0  83.1  906  24.3  30.0  36.3  50.0   (clock report, SS)
    views check: 9 passed, 0 failed; GDS check: 4 passed, 0 failed; supply top: 3 passed, 0 failed
    PASS spares: 848 cells and 212 ties, 0 used by a fix, the rest with inputs tied and outputs open
    u_feat.u_bank4 ... 55.9%              (M6, the highest of the ten macros)
    hold 2823                              (against the bound of 2,823)
    PASS size, pins, pin order and pin shapes equal those of the release   (LEF against 1.3's)
    Error: ... SLVT recovery added violations: slew 0 -> 12213, capacitance 0 -> 18   (bad input)
    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0
    PASS VSS: 1.64% (11.5 mV) at the locked figures, at most 1.86% (13.0 mV) with them scaled

``make tile32-signoff``
-----------------------

The derivative's synthesis, layout, views and own checks ran as recorded (final.def md5
b5184cf6 and the netlist 788f9639, equal to the recorded build's; scan shift 9 of 9, no
unknown after reset, SLVT 3.66%, flip-flop skew 36.4 ps and port registers 22.2 ps at SS,
views, GDS and supply top, 1,136 spares and 284 ties, M6 at most 51.0%, 2,113 hold buffers
against 2,931). It then built the 1.3 LEF for its comparison, and that build stopped::

    make[3]: *** No rule to make target 'build/layout/views/hga_tile_typical.lib'.  Stop.

make exports its command-line variables, so the derivative's LAYOUT_DIR, SYNTH_DIR and the
rest reached the 1.3 build in its clone, which then looked for its files in the derivative's
folders. In the release 1.6 run the clone of ``make signoff`` already held the 1.3 LEF, so the
rule never ran for the derivative. Commit 37a71c3 runs the 1.3 build under ``env -i`` with
PATH, HOME and TMPDIR alone. The clone was moved to 37a71c3, which changes no input of
synthesis, layout or views, and the remaining steps of ``make tile32-signoff`` ran on its
build: the 1.3 LEF and the comparison, the SLVT recovery's bad input and the placed path
report, with the sign-off beside them, then the parasitics check and the final path report.

The 1.3 LEF build, its comparison and the checks before the sign-off took 4.0 minutes::

    PASS pins, directions, edges, layers, shapes and the order along each edge equal those of the release
    FAIL pin res_data[0] on the south edge, release north             (bad input)
    scan enable tree: 359 cells, 0 put on LVT, 357 at the smallest drive
    Error: ... SLVT recovery added violations: slew 0 -> 13597, capacitance 0 -> 26   (bad input)
    all            34101         0         0         0         0        (placed paths below 0)

The sign-off took 52.3 minutes (3,139 s) and ended in SIGNOFF PASS with every recorded figure
equal to the derivative's rows of runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 475 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 720 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hga_tile32: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The parasitics check followed::

    nets whose capacitance differs by over 0.1%: 0; whose resistance differs by over 0.01 ohm: 0
    func_slow    PASS  setup    28.363    28.363  hold   27.512   27.512  ...  largest 0.000
    bad_func_slow FAIL  ...  largest 48.795   (the hand-off SPEF with its resistance at 0.53)
    u_fuse     slack    27.6 ps  levels 21       (the worst unit at SS, make final-paths)

The steps after the move took 73.0 minutes (4,378 s) in all, the parasitics check and the final
path report running beside the derivative's ``--release`` run below.

``signoff run --release``
-------------------------

``signoff run signoff/hga_tile.toml --release`` on the recorded build of the grade (the same
final.def) took 35.6 minutes and gave SIGNOFF PASS with no open item::

    SIGNOFF PASS hga_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/hga_tile32.toml --release`` on the recorded build of the derivative (the
same final.def) took 50.8 minutes and gave SIGNOFF PASS with no open item::

    SIGNOFF PASS hga_tile32: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI
--

``.ci/run`` on a clean clone of commit 9534721 with an empty HOME passed in 29.7 minutes
(1,779 s), with the release builds running beside it; it now also runs the ring-overfill run
and its planted faults. Commit 37a71c3 changes only the 1.3 LEF rule, which CI does not run.

Not checked
-----------

- ``make tile32-signoff`` was not run again end to end from a clean clone of 37a71c3. Its
  steps up to the 1.3 LEF ran on 9534721 and the rest on 37a71c3 on the same build, and the
  sign-off ran beside the LEF build rather than after it.
- ``make signoff`` ran on 9534721, which differs from the release in the 1.3 LEF rule only;
  with the 16-lane variables that rule built the same LEF.
- DRC outside the 84 of the grade's 418 windows and the 96 of the derivative's 480 that the
  deck ran; antennas (the kit has no rules); the SRAM-touching figures are estimates.
