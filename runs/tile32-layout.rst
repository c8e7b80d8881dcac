Layout and sign-off of hga_tile32
=================================

The derivative's layout is the trial's second round (runs/tile32-trial.rst) taken through the
1.5 flow's stages with no stage of its own: the clock tree with the SRAM clock climbs, the
cfg_clk root delay, the fill gate moves and the scan order by leaf, global and detailed
routing with the routed hold repair and the SLVT recovery, fill, GDS and the views. The
settings that differ from the 16-lane tile's are in flow/tile32.tcl (outline, pins, spare
clusters) and in the Makefile's TILE32 (core_clk 943 ps, the synthesis aim of 0.97). All
figures are from ``make tile32-all`` on commit e20cafb and its sign-off runs; the layout is
byte for byte that of the trial layout.

Stages
------

::

    stage            setup SS    hold SS    hold FF    notes
    placed           +2.2 ps     -          -          ideal clocks, 77,221 cells
    clock tree       +23.2 ps    +20.8 ps   +12.0 ps   922 clock cells, SRAM clocks 3 or 4 levels up
    global route     +2.6 ps     +14.4 ps   +1.3 ps    192 tracks of overflow on 105 edges, none short
    detailed route   +17.6 ps    +12.2 ps   +0.3 ps    0 violations after the first route
    routed repair    +17.6 ps    +21.8 ps   +11.1 ps   1,126 nets routed again
    SLVT recovered   +17.6 ps    +21.8 ps   +11.1 ps   4,981 of 6,998 SLVT cells back to LVT

The clock tree stage left both fill gates on their leaves: moving the fill skid gate a level
up would cost the paths out of the skid registers 90.9 ps of setup, so the fill inputs take
876 of the 2,931 hold buffers (552 in 1.5). The SRAM clocks climb three or four levels and
arrive 17 to 86 ps before the register mean at SS. Global routing keeps back 30% of M6 over
each macro, against which it counts 192 tracks of overflow with no gcell edge short of real
tracks, and detailed routing ends clean.

Own checks
----------

Each check ran on the final layout and failed on its bad input (``make tile32-signoff``
runs them in this order):

::

    9 passed, 0 failed                                   scan shift through every chain
    reset both: 104 core and 50 cfg samples, 2 with a response, 0 unknown   (32 lanes)
    PASS slvt_share: 2017 of 81225 cells are SLVT, 2.48% (limit 28.0%)
    core_clk   16169  178.8  262.8  284.9  106.1  905  22.1  30.0  39.5  50.0   clock report, SS
    PASS spares: 1136 cells and 284 ties, 0 used by a fix, the rest with inputs tied and outputs open
    u_weight.u_ram fakeram7_64x256 ... 52.4%             M6, the highest of the ten macros
    hold 2931                                            against the trial's bound of 2,931
    PASS pins, directions, edges, layers, shapes and the order along each edge equal those of the release

The clock report's columns are sinks, the arrival range and spread with the SRAM clock pins,
the port registers and their worst distance from the mean against the 30 ps bar, and the
flip-flop skew against its 50 ps limit. The LEF comparison is against the 1.3 LEF built from
commit 0bcc035 (``make tile32-check-lef-spread``), and it fails with ``res_data[0]`` moved to
the south edge. The hand-off SDCs time the hand-off netlist as the project's constraints do
at SS, TT and FF in both modes (every endpoint within 0.001 ps), the timing models' arcs
agree with the flat tile at each corner, and the LEF, GDS and supply top pass.

Sign-off
--------

The first sign-off run on this layout passed every check but ``record``, since
runs/signoff.csv had no hga_tile32 rows. The run with ``--record`` on the same build wrote
them and ended in ``SIGNOFF PASS hga_tile32: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed        VDD 1.41% (9.87 mV), VSS 1.28% (8.96 mV)
    PASS  goals        10 of 10 items passed
    PASS  faults       22 of 22 items passed

Setup is +24.9 / +246.2 / +312.7 ps at SS / TT / FF, hold +26.7 / +14.3 / +10.3 ps, shift
setup +2.56 ns at SS. The goals: die area 44,155.2 um^2 (44,155 to 44,156), 79,805 placed
function cells (at most 80,133), 38.74 mW without the SRAMs (at most 51.8 mW), which is
42.9 pJ a neighbor against 1.4's 57.3 pJ.

Worst path of each unit on the final layout with the sign-off's parasitics at SS
(``make tile32-final-paths``, which reads up to 5 ps below the sign-off):

::

    u_attn     +24.9 ps  23 levels   u_fuse     +27.7 ps  22 levels   u_mac   +28.9 ps  21 levels
    u_fetch    +33.1 ps  23 levels   u_ctrl     +37.7 ps  14 levels   u_xbar  +67.3 ps  14 levels
    u_adj      +98.7 ps  11 levels   u_feat    +117.0 ps  10 levels   u_weight +321.5 ps

Not checked
-----------

- The fill monitor of ``make bench32`` (aging rule, held cycles) is not part of the sign-off's
  extra bench, because mutants builds the bench against a netlist of the mutated RTL in which
  its references into the tile do not resolve. It runs with ``make bench32`` in CI, on the
  32-lane RTL.
- DRC outside the 96 of the die's 480 windows that the sign-off's deck ran on, and inside the
  SRAMs, which have no layout. Antennas, for which the kit has no rules.
- Power, drop and every path through an SRAM rest on the SRAMs' typical views and the
  specification's power figures, and are estimates.
- The sign-off's rtl check rests 1,194 of its 50,726 compare points on 20,000 random cycles
  rather than a proof (the exponent registers of the attention unit among them).
