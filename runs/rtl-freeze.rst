RTL freeze
==========

The RTL is frozen at commit 1f15704. Since then every RTL change needs a reason from a report,
a review or a failing test.

At freeze the bench passes all eleven runs, coverage is 98.9% of lines and 98.4% of branches,
mutants are caught at 26 of 30 over all modules and 20 of 20 in control logic, and the routed
design meets setup and hold in both modes at every corner (see first-signoff.rst).

The outline that 46% starting utilization gives at the frozen RTL (63,431 synthesized cells,
10,522 um2 of cells, 7,525 um2 of macros and about 140 um2 of taps) is fixed in
flow/settings.tcl:

=====================  ==================================
die                    379.890 x 108.540 um (41,233 um2)
core                   372.330 x 106.380 um, 394 rows of 6,895 sites
aspect                 3.500
utilization            45.91% at the floorplan
=====================  ==================================

The floorplan stage still computes the outline from the netlist and prints it beside the frozen
one, so a change of the netlist shows as a change of utilization, which the floorplan check
holds to 46% +/- 0.5.

Changes after freeze
--------------------

==========  ==============================================================  =========================
Commit      Change                                                          Reason
==========  ==============================================================  =========================
c6b4ca3     Restart phase on both streams after a core reset, ended by a    Failing directed test of
            RESTART descriptor and a ``fill_restart`` marker beat, and      review case S2
            STATUS.RESTART                                                  (review-cases.rst)
bc2cf61,    Fusion drain of LANES/8 accumulators a cycle (release 1.1)      Fusion unit 20,840 cells
5e70207                                                                     against a plan of 11,000;
                                                                            review rows D1 to D5
43e0ee7     FILL_WAITS and RESULT_WAITS, map version 0x02 (release 1.2's    Release 1.2 requirement;
            patch, made an ECO there, applied to rtl/ for 1.3)              review rows E1 to E5
41d4ee2     Map version bits from a tie-high and a tie-low cell each in     Metal-only fixes after the
            ``hga_version_ties``; the function is that of 1.2               base masks; review R3
7646dc6     STATUS[4] RESULT_VALID and map version 0x03, as eco/rtl.patch   Release 1.4 requirement;
            on rtl/ and a metal-only fix on the 1.3 database (rtl/ stays    review rows F1 to F11
            that of 1.3)
a8fc2e7     The same change applied to rtl/ for the 1.2 GHz grade, the      Release 1.5 requirement
            locked 1.4 bench in tb/                                         (function of 1.4)
4f46713     LANES takes its default from ``HGA_LANES``, 16 where nothing    The 32-lane derivative's
            defines it; design32.json defines it as 32                      design file must select
                                                                            32 lanes for sign-off and
                                                                            flow alike
b2d4581     The ring controller appends a LOAD_ADJ, flags its drop and      Drop mode of the tile
            sets RING_OVERFILL from unclaimed + E > 768, not from used +    specification; the
            E > 768                                                         ring-overfill cases
==========  ==============================================================  =========================

The 1.2 GHz grade (release 1.5) changes no RTL after a8fc2e7. Its trial at 833 ps placed at
-18.8 ps with two fetcher endpoints below zero and none below -25 ps, both from logic depth,
and no path of the trial asked for a new pipeline stage (runs/grade-trial.rst). The review of
the grade, rows G1 to G7 of the design review, worked the cases of a pipeline change against
that decision and found no RTL fault.

The change adds one input port on the south edge and a few flops in the control unit. The
outline stays frozen. The netlist after it has 62,916 cells and fills 45.75% of the core at
the floorplan, inside the floorplan check's 46% +/- 0.5.

The 32-lane derivative (release 1.6) needs one change of the RTL's text and none of its logic.
The sign-off bench finds the tile as ``hga_tile_tb.dut`` and overrides no parameter, so the
lane count has to come from the design file, and a define that the RTL reads as LANES' default
is the only way that the simulator, the sign-off and synthesis all take from the same file.
Without the define the 16-lane products build exactly as before: their synthesized netlist
and every layout stage through final.def are byte for byte those of release 1.5 (md5 of each
file against the release 1.5 build), and the equivalence checker proves that netlist equal to
the changed RTL (``make equiv``). The locked bench passes at 16 lanes (``make bench``) and at
32 (``make tile32-bench``, with coverage and mutants), the drain-reset run at both
(``make drain-reset``), and the four-state reset and scan shift on both layouts. The change
adds no hazard or stall logic, so no new fault is planted. The derivative's trial asked for
no other RTL change (runs/tile32-trial.rst).

The drop-mode mend (release 1.7) changes three expressions in the ring controller, so that
the append, the open load's drop flag and ERROR.RING_OVERFILL follow the specification's drop
rule (runs/ring-overfill.rst). It was reviewed by working the five ring-overfill cases through
the specification, the controller and the fetcher's read-ahead, and the bench of those cases
fails on the RTL before it. The locked bench, the drain-reset run and the equivalence of the
placed netlist pass at 16 and 32 lanes, and both configurations were laid out again. The
netlist at 16 lanes has 55,673 cells and fills 43.82% of the core before placement growth,
the derivative's 46.38%, both inside the floorplan check's bound of 46.5%.
