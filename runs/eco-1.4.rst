Metal fix of release 1.4
========================

Release 1.4 adds STATUS[4] RESULT_VALID and map version 0x03 to the routed 1.3 database with
metal and vias only (doc/plan.rst, *The 1.4 metal fix*). These are the runs on the main build
folder, where build/layout held the 1.3 layout of commit 0bcc035 and build/eco the fix of
commit 9bfda77.

First trial and review
----------------------

The first patch kept the core_up mask of the other STATUS bits. It took four spares (a BUFx2,
an OR2, a NOR2 and an AO22 as the final OR) and 14 changed nets, among them a 43.7 um branch on
the core reset synchronizer's last stage. Its sign-off passed every check but frozen, whose
exceptions named a net that had no change on M1::

    FAIL  frozen       16 of 17 items passed, 222 s
            fail listed: 1 frozen.except names that match no change: _2781_
    SIGNOFF FAIL hga_tile_eco (not signed off): 30 passed; failed: frozen

The review (doc/design_review.rst, rows F1 to F11) found the mask redundant, since res_valid
falls at the edge at which core_up falls and rises only after it, and measured what it cost:
the synchronizer's net went from 1.2 to 8.5 fF and every core reset path lost 62 ps. The RTL
patch now reads res_valid unmasked, and the fix takes three spares and changes 11 nets. The
exceptions are written from the VIA12 places that are new or gone, as the sign-off reads them:
a second run failed on two listed nets whose vias stayed in place under another net, and the
list now has 9 nets. The review's F3 (a cfg reset while a row waits) and F4 (the patched RTL at
32 lanes) went into the bench and CI.

The fix
-------

=====================  =====================  ==========================  ===========  =======
Spare or tie           Cell                   Drives                      Beside       um away
=====================  =====================  ==========================  ===========  =======
spare_fuse10_buf_3     BUFx2_ASAP7_75t_L      eco_res_valid_n             res_valid    16.6
                                                                          flop
spare_ctrl0_nor2_5     NOR2x1_ASAP7_75t_L     eco_result_valid_read       u_ctrl.      2.4
                                                                          _5712_
spare_ctrl0_or2_7      OR2x2_ASAP7_75t_L      eco_read_bit4               u_ctrl.      3.1
                                                                          _5712_
g_bit[0].u_high        TIEHIx1_ASAP7_75t_L    ID[8], from its tie-low     its pair     0.2
=====================  =====================  ==========================  ===========  =======

The stage (flow/eco_metal.tcl) ran in 5 s. Global routing found the 10 nets with pins to join,
and detailed routing ended with no violation after four passes. The wire of the changed nets
(reports/eco_wires.rpt, um):

======================  =====  =====  =====  ======  =====  ====
Net                     Total  M2     M3     M4      M5     Vias
======================  =====  =====  =====  ======  =====  ====
eco_res_valid_n         138.8  0.2    0.8    105.8   32.0   38
u_ctrl._1113_           32.2   3.4    6.6    20.3    1.9    21
_2786_                  20.7   1.1    9.9    9.6     0      11
u_ctrl._2710_           17.9   2.6    0.9    14.1    0.3    18
eco_read_bit4           3.1    0.3    0.5    2.3     0      6
spare_ctrl0_low_1       2.5    1.7    0.8    0       0      15
spare_ctrl0_low_0       2.3    1.2    1.1    0       0      14
spare_fuse10_low_0      2.1    1.6    0.5    0       0      18
eco_result_valid_read   0.4    0.0    0.4    0       0      4
u_ctrl.u_version._05_   0.3    0.1    0.2    0       0      4
u_ctrl._1134_           0      0      0      0       0      0
======================  =====  =====  =====  ======  =====  ====

``u_ctrl._1134_`` is the old tie-low's net, left with its driver alone. ``make check-masks``
compared the two GDS of the same build layer by layer after merging (6.5 minutes)::

    M1 19/0                   770523    770523 polygons  xor 0.000000 um2  same  (kept)
    M2 20/0                   306610    306621 polygons  xor 0.086778 um2  CHANGED
    M4 40/0                    82762     82781 polygons  xor 3.703392 um2  CHANGED
    V5 55/0                    41105     41105 polygons  xor 0.000000 um2  same  (kept)
    changed layers: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0
    PASS every base layer and every kept layer is unchanged

So the fix changes eight masks, M2 to M5 and V1 to V4. Every layer below M1, M1 itself and
V5 to M9 are those of 1.3.

Sign-off
--------

``signoff run signoff/hga_tile_eco.toml --record``, 22.9 minutes, 14.4 GB at most, before the
exception list was written from the via places::

    FAIL  frozen       16 of 17 items passed, 249 s
            fail listed: 2 frozen.except names that match no change: spare_ctrl0_low_1, u_ctrl._2710_
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       19 of 19 items passed, 325 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hga_tile_eco (not signed off): 30 passed; failed: frozen

With the list of commit 9bfda77, ``--only frozen,rebuilt`` on the same build::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 95 s
            note: layer/M1: frozen.except allows 9 changes

The whole run, with the frozen check passing, is the release run (runs/release-1.4.rst).

========================================  =====================================================
Figure                                    1.4 fix (1.3 layout)
========================================  =====================================================
cells added, removed, moved, resized      0, 0, 0, 0 (goals: 0)
nets routed again                         11 (goal: at most the plan's 11)
setup, func, SS / TT / FF                 +33.6 / +259.8 / +321.1 ps (the same)
hold, func, SS / TT / FF                  +23.7 / +16.9 / +10.6 ps (the same)
new path, res_valid flop to bit 4         576.5 ps of setup at SS, 62.2 ps of hold at FF, with
                                          the sign-off's parasitics (make fix-path)
port registers from the mean, SS          13.3 ps (the same), clock slew at TT 39.6 ps
static drop                               VSS 1.55%, VDD 1.44% (the same)
power on the workload, TT                 117.9 mW, without the SRAMs 27.61 mW (the same)
wire, sign-off                            521,488 um (521,329)
DRC, LVS                                  pass, pass
coverage, mutants, faults                 98.9% lines, 98.4% branches; 27 of 30, 20 of 20;
                                          19 of 19 planted faults caught
========================================  =====================================================

Project's own checks on the fixed layout
----------------------------------------

==========================  ============================================================
Check                       Result
==========================  ============================================================
scan shift                  9 of 9 chains shift (chains of 1.3), and it fails on a cut and
                            on a swapped link
four-state reset            patched RTL, no unknown output after either reset
SLVT share                  9.55% of 60,633 cells
clock report, SS            flip-flops 31.8 ps, all sinks 91.5 ps, port registers 14.9 ps
spares                      3 of 848 used, by name and function; the other 845 tied with
                            outputs open; map version 0x03 from its ties; fails on the
                            1.3 layout and without the fix's record
masks                       as above; fails on a GDS with a shape added on M6 and fin
LEF                         equal to 1.3's byte for byte; fails on a moved pin
views' read-back            SDCs, timing models, LEF, GDS and supply top as for 1.3
equivalence                 the changed synthesized netlist equals the patched RTL (156 s)
==========================  ============================================================

The equivalence checker gave no answer for the fixed layout's own netlist against the
patched RTL: it used up its 90 minute budget (exit 2) without pairing the registers, whose
names the netlist written from the DEF carries with escaped brackets. That proof is not run by
the build (``make fix-equiv-layout`` runs it). The sign-off's equiv check proves the fixed
netlist equal to the changed synthesized one, and its rtl check compares it with the patched
RTL (668 of 45,002 points on random cycles).

Not checked
-----------

- Antennas: the kit has no antenna rules, so both the router's check and the sign-off's say
  nothing, and a metal fix can add no diode. The review's trace of the trial gave at most
  23.3 um of metal at a gate before a higher layer joins its driver, on a net that the fix no
  longer touches; in 1.3, 51 nets have more than that.
- The sign-off's DRC deck ran on 84 of the die's 418 windows.
