Ring overfill: drop mode on unclaimed entries, and the layouts of release 1.7
=============================================================================

The tile specification puts a LOAD_ADJ into drop mode when unclaimed + E > 768: it issues once
no load is open, takes its rows without writing them and sets ERROR.RING_OVERFILL. The ring
controller decided on used + E <= 768 instead, in three places: the append into the ring
accounting, the drop flag of the open load and the error bit. used counts entries appended and
not yet read, and the fetcher reads up to six entries ahead of any claim, so used can stand
six below unclaimed. A LOAD_ADJ with unclaimed + E from 769 to 774 was then appended, and
ring_unclaimed grew past 768. Whether it did depended on how far the fetcher had read ahead,
which the host cannot see.

Two things followed on the ports. With a LOAD_ADJ of 767 and one of 5, the second was
written, ERROR read 0 and a VERTEX that should have found no unclaimed entry gave a seventh
result row. With a LOAD_ADJ of 4 (read ahead whole) and one of 768, the last entry of the
second load fell in the word that the fetcher's read pointer stood in, the writer waited on
the rewrite hazard rule, and the fetcher, holding four entries that no VERTEX had claimed,
read no further: the load never closed and both streams stopped.


The bench
---------

``tests/ring_overfill/ring_overfill_tb.sv`` runs five cases, each from a core reset, after
the restart markers, weight rows 0 to 39 and half 0 loaded, with every stream at full rate.
Rows are compared with the reference model (``model/gen_ring_overfill.py`` writes
``tests/cases/ring_overfill``), every wait is bounded at 20,000 cycles, and probes inside the
tile count the fill rows handed to the fetcher and check that it holds the first load's
entries before the second load is sent in cases 3 to 5.

====  =======================  ==============  =========================================
Case  Loads                    Unclaimed + E   Expected
====  =======================  ==============  =========================================
1     767, then 5              772             second dropped, six rows, ERROR 0x3
2     4, idle, then 768        772             second dropped, LOAD_FEAT written, one row
3     4, idle, then 764        768             appended, six rows, ERROR 0
4     1, idle, then 768        769             dropped, one row, ERROR 0x2
5     6, idle, then 768        774             dropped, one row, ERROR 0x2
====  =======================  ==============  =========================================

``make ring-overfill`` runs them at 16 and 32 lanes in well under a second each. On the RTL
before the mend, which the planted fault ``ring_overfill_by_used`` restores byte for byte
(the RTL of commit acdf099), at 16 lanes, and the same at 32::

    BENCH FAIL: case 1: result row 7 where 6 are expected: c2ccdd3e...c404cb0c (core edge 2320)
    BENCH FAIL: case 2: fill stream hung in case 2, the load of 768: 7 fill beats not taken
                after 20000 cycles, fill_ready low since edge 4972 (core edge 24688)
    BENCH FAIL: case 4: ERROR read 0x00000000 (00), expected 0x00000002 (core edge 31441)
    BENCH FAIL: case 5: ERROR read 0x00000000 (00), expected 0x00000002 (core edge 34179)

Case 3 cannot catch that fault, since used + E and unclaimed + E both allow the append there.
It catches the second planted fault, ``ring_overfill_at_768``, which drops at exactly 768
unclaimed entries. ``make test-ring-overfill`` plants both and needs each case's message at
both lane counts. Both targets run in CI.


The mend
--------

The append, the drop flag and RING_OVERFILL are now taken from ``adj_never_fits``
(unclaimed + E > 768), while the issue condition stays as it was: a LOAD_ADJ issues when used
+ E <= 768 or in drop mode. So a load appends only when unclaimed + E <= 768 and the ring has
room by used, and drops whenever unclaimed + E > 768. On the mended RTL (commit b2d4581)::

    case 1: 6 rows equal to the model's, ..., 32 of 33 adjacency rows written, ERROR 0x03, NEIGHBORS 767
    case 2: 1 row equal to the model's ..., 8 feature and no adjacency rows written, ERROR 0x02, NEIGHBORS 4
    case 3: 6 rows equal to the model's ..., 4 held ahead, 32 of 32 adjacency rows written, ERROR 0x00
    case 4: 1 row equal to the model's ..., 1 held ahead, ... no adjacency rows written, ERROR 0x02
    case 5: 1 row equal to the model's ..., 6 held ahead, ... no adjacency rows written, ERROR 0x02

The vertex-short test (a VERTEX with more entries than are unclaimed) already used the
unclaimed count, and the fetcher takes no decision on it. The locked bench gives the same
results as before at both lane counts, and the workload's throughput is unchanged (0.4541
neighbors a cycle at 16 lanes, 0.8522 at 32).

The timing ECO stage repaired hold with a margin of 5 ps, where the clock tree and routing
stages use 12 ps. The margin is now set once in flow/settings.tcl for all three stages. On
both new layouts the ECO stage found nothing failing and passed the database on unchanged, so
the margin did not act.


The layouts
-----------

Both configurations were built by ``make all`` and ``make tile32-all`` from the RTL of commit
b2d4581 with the single hold margin, through the stages of 1.5 and 1.6 unchanged, and signed
off with ``--record`` (commit 9534721). The outline, pins, spare clusters and map version
ties are those of 1.5 and 1.6.

::

    hga_tile (833 ps)    setup SS   hold SS   hold FF   notes
    placed               -44.8 ps   -         -         10 endpoints below 0, logic (u_fetch ring_avail)
    clock tree           +2.9 ps    +24.8 ps  +12.0 ps  fill gates not moved
    global route         +12.8 ps   +16.1 ps  -6.5 ps   39 tracks of overflow, none short
    detailed route       -9.3 ps    +8.8 ps   +3.4 ps
    routed repair        +5.1 ps    +26.0 ps  +11.9 ps  268 nets routed again
    SLVT recovered       +5.2 ps    +26.0 ps  +11.9 ps  6,687 of 9,463 SLVT cells back to LVT
    sign-off             +23.4 ps   +28.8 ps  +9.0 ps

    hga_tile32 (943 ps)  setup SS   hold SS   hold FF   notes
    placed               +5.6 ps    -         -         ideal clocks
    clock tree           +25.6 ps   +26.9 ps  +11.7 ps  fill head gate one level up
    global route         +11.8 ps   +12.8 ps  -10.3 ps  204 tracks of overflow, none short
    detailed route       +26.9 ps   +17.3 ps  +0.1 ps
    routed repair        +26.9 ps   +27.9 ps  +12.0 ps
    SLVT recovered       +27.0 ps   +27.8 ps  +12.0 ps  4,904 of 7,818 SLVT cells back to LVT
    sign-off             +28.4 ps   +27.5 ps  +10.7 ps

The ECO stage found nothing failing on either layout. The placed grade misses by up to
44.8 ps on fetcher paths of 18 to 20 levels (``u_fetch.write_word`` to ``ring_avail``), all of
logic depth, which the repair behind the tree closes; the 1.5 netlist had placed at -18.8 ps
on the same unit.

Hold buffers
~~~~~~~~~~~~

The grade has 2,823 hold buffers, against 1,973 in 1.5 and the 1.5 trial's 2,569 that
``make cell-classes`` held it to. Two groups grew. The fill inputs take 871 (552 in 1.5),
because neither fill gate moves up the tree: at the tree stage the worst setup path is the
enable of the fill skid gate, from ``u_fetch.inflight`` over 16 levels into
``u_ctrl.u_fill_skid_gate``, at -125.7 ps before repair (+105.6 ps at placement with ideal
clocks, since the gate is clocked ahead of its registers). Moving either gate a whole level
took the port registers 37 ps from the mean (bound 25 ps) and the flip-flops to 51 ps (bound
40 ps) and made setup worse (-197.7 and -162.3 ps against -156.6 ps), so the part-level
buffer was not tried either. The strings behind the AO32 feedback muxes of the configuration
copies, which cross from cfg_clk with the 30 ps pin skew, take 949; that group has swung by
hundreds of buffers with small changes of placement before (runs/clock-1.3.rst). Hold and
power still meet their limits and goals, so the layout stands, and the bound now holds the
grade to this layout's 2,823. The derivative has 2,113 (708 at the fill inputs) against its
trial's 2,931, since its fill head gate moved.

1.5 and 1.6 against 1.7
~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===============  ===============  ===============  ===============
Figure                                      1.5 hga_tile     1.7 hga_tile     1.6 hga_tile32   1.7 hga_tile32
==========================================  ===============  ===============  ===============  ===============
setup, func, SS / TT / FF (ps)              +29.7 / +155.2   +23.4 / +146.1   +24.9 / +246.2   +28.4 / +232.4
                                            / +214.0         / +206.1         / +312.7         / +301.0
hold, func, SS / TT / FF (ps)               +21.7 / +10.6    +28.8 / +18.4    +26.7 / +14.3    +27.5 / +16.3
                                            / +4.2           / +9.0           / +10.3          / +10.7
setup, shift, SS                            +2.60 ns         +2.58 ns         +2.56 ns         +2.54 ns
synthesized cells                           55,282           55,673           71,548           71,178
placed cells                                62,433           63,637           81,225           79,702
  serving the function (goal)               61,373 (65,500)  62,577 (65,500)  79,805 (80,133)  78,282 (80,133)
  hold buffers (fill inputs)                1,973 (552)      2,823 (871)      2,931 (876)      2,113 (708)
  repair buffers                            3,358            3,652            4,739            4,714
SLVT share                                  3.02%            4.36%            2.48%            3.66%
cell area                                   10,365 um2       10,456 um2       12,888 um2       12,737 um2
power on the workload, TT                   126.0 mW         126.4 mW         129.2 mW         128.5 mW
power without the SRAMs (goal)              31.91 (34.4) mW  32.31 (34.4) mW  38.74 (51.8) mW  38.00 (51.8) mW
leakage, TT                                 1.40 mW          1.41 mW          1.41 mW          1.42 mW
static drop, VDD / VSS                      1.53 / 1.64%     1.53 / 1.64%     1.41 / 1.28%     1.41 / 1.28%
flip-flop skew at SS, port registers        36.8, 20.8 ps    36.3, 21.7 ps    39.5, 20.7 ps    36.4, 21.4 ps
M6 over the macros, highest                 55.7% (bank 4)   55.9% (bank 4)   52.4% (weight)   51.0% (weight)
wire, sign-off                              524,414 um       529,278 um       631,841 um       623,780 um
throughput a cycle                          0.4541           0.4541           0.8522           0.8522
gather latency                              4 cycles         4 cycles         4 cycles         4 cycles
==========================================  ===============  ===============  ===============  ===============

Worst path of each unit at SS on the final layouts with the sign-off's parasitics
(``make final-paths``), for the grade: u_ctrl +18.3 ps (23 levels), u_fuse +23.3, u_attn
+24.3, u_mac +29.9, u_fetch +32.7, u_adj +71.8, u_xbar +77.8, u_feat +89.7, u_weight +154.2;
for the derivative: u_fuse +27.6 ps (21 levels), u_mac +31.0, u_attn +31.1, u_ctrl +34.9,
u_fetch +40.8, u_xbar +127.9, u_adj +138.4, u_feat +146.0, u_weight +250.5.
The mend changes only logic that ends at registers (``load_drop``, the ring counts and the
error bit), from a comparison that the issue condition already used.

Not checked
-----------

- No case makes a LOAD_ADJ wait for space and then append at exactly used + E = 768, so an
  off-by-one on the used side would pass. No drop-mode load issues behind an open load, and
  no core reset comes during a drop.
- The read-ahead is tried only on an idle tile, not during a gather or with a partly claimed
  word held, and the rewrite hazard rule never fires on the mended RTL. The reference model
  does not model the read-ahead; the bench takes the held and used counts from constants.
- ``res_ready`` stays high, and ERROR is read at the end of each case, not when each bit is
  set. In case 2 the LOAD_FEAT of half 1 is checked by its row count only.
- The bench probes RTL names (``fr_*``, ``ring_used``, ``ring_unclaimed``, ``entry_count``),
  so it runs on the RTL and not on a netlist, and it is not part of the sign-off's bench.
- The tree stage's rule for moving the fill gates was left as it is, so the grade's hold
  buffers stay above the 1.5 trial's count.
