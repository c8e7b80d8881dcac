Narrower fusion drain
=====================

The fusion unit of release 1.0 had 21,485 synthesized cells and 3,449 flops against a plan of
7,000 to 11,000. It drained the MAC shadow four accumulators a cycle at 16 lanes, in 8 cycles,
while a run of eight requests takes 16 cycles there, so its four FP32 paths sat idle at least
half of the time. We narrowed the drain to LANES/8 accumulators a cycle, two at 16 lanes and
four at 32, and spaced run ends by the drain's 256/LANES cycles in the fetcher (END_GAP). Every
accumulator goes through the same FP32 steps in the same order, so results stay bit exact and
the reference model is unchanged. A review of the change found five faults (design review D1 to
D5). The one that changed the RTL, D2, made us read each vertex sum a stage early, so that the
new 16-to-1 multiplexer stays out of the FP32 adder's compare.

All figures are from the RTL of commit 5e70207 with the flow of main at commit 8c27b32, which
synthesizes across the unit borders and infers clock gates. The "before" columns are the RTL of
commit b66965b (release 1.0 RTL) through the same synthesis and placement. Placement ran only
through detailed placement, with ideal clocks and wires estimated from placement. No clock
tree, routing or sign-off timing was run.


Cells and area
--------------

From ``make synth synth32`` (build/synth/unit_cells.tsv and build/synth/lanes32/unit_cells.tsv).

===========================  ================  ================  ================  ================
Figure                       16 lanes, before  16 lanes, after   32 lanes, before  32 lanes, after
===========================  ================  ================  ================  ================
u_fuse cells                 20,840            13,736            21,102            20,798
u_fuse flops                 3,449             2,732             3,449             3,576
u_fuse area (um^2)           2,945.3           2,013.0           2,968.7           2,968.4
u_fetch cells                1,632             1,669             1,670             1,647
u_mac cells                  18,731            18,712            26,316            26,035
u_attn cells                 9,053             9,207             11,496            11,468
u_xbar, u_ctrl, other cells  9,887             9,901             9,796             9,884
Total cells                  60,143            53,225            70,380            69,832
Synthesis worst slack (ps)   -165.3            -120.9            -132.6            -107.6
===========================  ================  ================  ================  ================

At 32 lanes the fusion unit keeps four drain lanes and gains only the registers of the early
vertex-sum read (127 flops). Its other differences, and those of the units whose RTL did not
change, are the synthesis's own variation. The synthesis slack is its own estimate with ideal
clocks and wires by fan-out. With the synthesis of release 1.0, before the merge of the new
flow, the same change took the fusion unit from 21,485 to 13,970 cells and the tile from 62,916
to 55,163.

The fusion unit is still above the plan's 11,000. Its two drain paths keep a 24 x 24 multiplier
and a nine-stage FP32 pipeline each, the factor has the third multiplier, and the 32 vertex sums
with the assembly and output rows take 1,536 flops at any drain width.


Floorplan and placement
-----------------------

``make place check-floorplan test-check-floorplan`` on the frozen outline:

::

    PASS outline: core 394 rows of 6895 sites (frozen 394 of 6895), die 379.890 x 108.540 um
    PASS utilization: 42.86% before placement growth, frozen at 46.0%, at most 46.5% (43.67% as placed)
    9 passed, 0 failed

The three bad floorplans of ``test-check-floorplan`` each fail as before. The release RTL
through the same flow fills 45.32% (46.20% placed). Placed standard-cell area fell from 10,635
to 9,632 um^2. Before the floorplan check lost its lower bound of 45.5% (D1), this netlist would
have failed it.

=============================================  ===========  ===========
Placed timing, SS, ideal clocks (ps)           Before       After
=============================================  ===========  ===========
Worst setup slack of the tile                  -51.4        +39.2
TNS                                            -816.7       0
Factor times a drain lane (product_full)       -50.9        +72.3
Alignment stage of the vertex-sum add          +68.2        +84.2
Vertex-sum read into its own register                       +264.0
=============================================  ===========  ===========

The first two rows come from the placement's report (place_timing.rpt). The others are our own
timing of the placed DEF with the flow's settings and parasitics. Before the change the worst
endpoints of the tile were the fusion unit's factor multiplies, whose inputs fan out to four
drain lanes. After it no fusion endpoint is among the ten worst of the report, which are all in
the attention unit. In the release the alignment stage started at the vertex-sum multiplexer's
select (``tag[5]``). It now starts at the register of the early read. Placement moves these
figures by some tens of ps from run to run. With the release's synthesis, before the early
read, the narrower drain placed at -10.2 ps on a MAC path that the change did not touch, against
+6.0 ps for the release RTL. Sign-off timing on a routed layout is the judge, and it has not
been run.


Throughput and latency
----------------------

From ``make bench`` (16 lanes) and ``make bench32`` (32 lanes).

==========================================  ========  ========  ========  ========
Figure                                      16 lanes  16 lanes  32 lanes  32 lanes
                                            before    after     before    after
==========================================  ========  ========  ========  ========
Neighbors a cycle, ``test=workload``        0.4579    0.4541    0.8522    0.8522
Scaled to 32 lanes                          0.916     0.908
Neighbors a cycle, ``test=skewed``          0.4394    0.4171    0.6872    0.6872
Gather latency (MAX_LATENCY), cycles        4         4         4         4
Bench cycles, ``test=workload``             8,229     8,295     4,577     4,577
Bench cycles, ``test=shadow``               1,579     1,803
Bench cycles, ``test=project``              2,279     2,343
==========================================  ========  ========  ========  ========

By the specification's formula a run of degree d now takes max(2(d + 1), 16) cycles at 16
lanes, and the workload loses 1.1%. The bench lost 0.8%. The skewed mix lost 5%, because a
quarter of its runs have degree 4 and each of them is held 6 cycles. Both stay above the
specification's 0.75 at the 32-lane scale. At 32 lanes every run and figure is the same to the
cycle. A probe beside the bench, not kept, showed on the workload, skewed, shadow, project,
stalls, edges and reset_core runs at 16 lanes that run ends came at least 16 cycles apart and
that no run end reached the fusion unit while a drain was under way.


Checks
------

=========================================================  ======================================
Run                                                        Result
=========================================================  ======================================
``make bench``: bench, coverage, mutants                   12 of 12 runs pass, lines 98.9%,
                                                           branches 98.4%, mutants 27 of 30 and
                                                           20 of 20
``make bench32 test-bench32``                              8 runs pass, all nine bad inputs fail
``make model``                                             20 tests, 13 cases ok
``make equiv``                                             equivalent, 13 s
Equivalence, 32-lane netlist against the RTL at 32 lanes   equivalent, 14 s
Sign-off faults check (``--only faults``)                  3 of 3, the drain-spacing fault caught
``make ci`` after the merge of main                        passes in 7 min 24 s, placed netlist
                                                           equivalent, early sign-off passes
=========================================================  ======================================

The three surviving mutants are the ones of runs/mutant-survivors.rst, none in the changed RTL.
Every fusion mutant of the draw (eight) was caught. We also drew a second set with ``--seed
2``, which also passes its bars, with two survivors over all modules and five in control logic,
none on a changed line. One of them, the core reset of the fusion unit's tag valid bits, shows
a gap that this change did not open. A probe found the drain idle at both core resets of
``test=reset_core``, so no locked run resets the core in the middle of a drain, and that case
rests on the review's reading alone.

The drain-spacing fault now sets END_GAP to half a drain. Set one cycle short of a drain
instead, it also failed the shadow, workload, skewed and stalls runs, each on its first
affected row.

The 32-lane netlist of commit bc2cf61, before the early vertex-sum read and with the release's
synthesis, was proved equal to the release RTL at 32 lanes, which shows that the 32-lane build
kept its function. With the early read the same comparison found no answer in 34 minutes and
was stopped. A planted difference in the release RTL (projection rows saturating at 126) got no
answer in 15 minutes either, so this comparison has not been seen to fail on a bad input. The
project's own equivalence runs compare each netlist with its own RTL, as before.

Not run: the clock tree, routing, the whole sign-off, power, the scan shift simulation and
gate-level simulation of the new netlist. The sign-off's lock comparison could not run in this
working copy and reported itself not applicable. The testbench, its cases and the limits are
unchanged by this work, and were compared with their locked copies by hand.
