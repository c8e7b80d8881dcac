Core resets in the fusion drain
===============================

The sign-off bench's reset case (``test=reset_core``) resets the core while a load is open and the
fusion unit is idle. A core reset can also come while the fusion unit drains a relation's
shadow accumulators into the vertex sums or into the result row, and nothing had shown what
the tile then does. We wrote a bench of its own for that, ``tests/drain_reset/drain_reset_tb.sv``,
and ran it with ``make drain-reset test-drain-reset`` on the RTL of commit 43e0ee7, at 16 lanes
and at 32 lanes (``tests/drain_reset/lanes32.sv``). Each run takes well under a second on the
simulator.


How the run is built
--------------------

The case ``tests/cases/drain_reset`` (written by ``model/gen_drain_reset.py``) is nine rounds of
the same shape. A round loads the attention vectors, 32 feature rows and the adjacency, and
then gathers vertex A (runs of relations 0 and 2), vertex B (relations 0, 1 and 3, degrees 10,
12 and 9) and vertex C (relations 1 and 2). Only the data differ between rounds, so a round
keeps the same time from the edge that takes its RESTART descriptor, and no two rounds share a
result row. The streams are sent back to back and ``res_ready`` stays high, so nothing in the
bench adds random timing.

Round 0 runs to its end, and the bench records the edges of its run ends from the fusion
unit's run end signal. Every later reset is placed from that record. Edge k is the first edge
that samples ``core_rst_n`` low, so the logic reset acts at edge k+3 (Tahiti-HGA tile
interface, section *Resets*). We say a reset falls in drain cycle c when edge k+3 ends that
cycle, and cycle 0 is the one in which the run end arrives. At edge k+3 a probe on the fusion
unit's drain counter must show the planned run end and drain cycle, or the run fails as a
testbench error. Run end 3 is the second run of B, which drains into the vertex sums, and run
end 4 is its last run, which drains into the result row.

Resets alternate between a long hold (124 edges, with register checks inside) and the shortest
hold that the interface allows, low at edges k and k+1. Before each release the bench holds a
RESTART descriptor and a marker beat valid, and both must be taken at edge m+4. The next round
starts there.


Where the resets fall
---------------------

The lane columns count the edges from the run end to edge k+3. A drain takes 16 cycles at 16 lanes
and 8 at 32.

=====  =====  =======================  ===============================  ========  ========  =====
Reset  Round  Drain                    Place                            16 lanes  32 lanes  Hold
=====  =====  =======================  ===============================  ========  ========  =====
1      -      none                     idle, after the register writes  -         -         long
2      0      none                     idle, after the last row         -         -         short
3      1      B run 2, into the sums   middle                           8         4         long
4      2      B run 2, into the sums   last cycle                       15        7         short
5      3      B run 3, into the row    middle                           8         4         long
6      4      B run 3, into the row    last cycle                       15        7         short
7      5      B run 3, into the row    first cycle                      0         0         long
8      6      B run 3, into the row    after the drain, row in flight   20        12        short
9      7      B run 3, into the row    row of B taken at edge k+2       27        19        long
=====  =====  =======================  ===============================  ========  ========  =====

In round 0 the run ends came 76, 92, 114, 140, 160, 204 and 220 edges after the RESTART at 16
lanes, and the rows of A, B and C left at 118, 186 and 246. At 32 lanes the run ends came at 72,
80, 91, 104, 114, 138 and 146 and the rows at 98, 132 and 164. The first run of C is long
enough (21 entries) that no drain of C starts before B's row has left, so resets 8 and 9 fall
outside every drain.


What is checked
---------------

The bench checks what the tile interface (sections *Resets* and *Core reset alone*) and its
section *Where requests meet* say a core reset does.

* Rows taken up to edge k+2 belong to the cut round and must equal the model's rows. In reset
  9 the row of B is taken exactly at edge k+2.
* From edge k+3, ``res_valid`` must stay low until the next round could give a row. A vertex
  reads its feature rows only after their load has ended and its entries only after they are
  written, so that is not before the round's first adjacency row has been taken. A row offered
  earlier fails as a stale row, named by the expected row it equals or is nearest to.
* The first row after each reset is the first vertex of the next round, and every row of that
  round up to the next reset must be bit-exact. Round 8 runs to its end.
* ``fill_ready``, ``task_ready`` and ``res_valid`` are low from edge k+3 to edge m+3, and the
  RESTART descriptor and marker beat are taken at edge m+4.
* A background reader reads SLOPE, SCORE, REQUANT and BETA0 to BETA3 over AXI4-Lite in every
  free bus slot, through every reset entry and exit, and each must return the value written
  after power-on. Inside every long hold the bench reads STATUS (CORE_RESET only), NEIGHBORS,
  ERROR and the seven registers, and writes SCORE to another value and back. Every register
  must have been read between any two resets and after the last.
* At the end STATUS reads 0, ERROR 0, and NEIGHBORS the entries of the last round alone.


Results
-------

The RTL passes every check at both lane counts.

::

    drain-reset 16 lanes: pass
      core reset 4 in round 2: run end 3 at edge 924, logic reset at edge k+3 = 939, 15 cycles into a drain of 16 (last), m at k+2, rows before it 1, register reads inside it 1, markers taken at m+4
      core reset 6 in round 4: run end 4 at edge 1395, logic reset at edge k+3 = 1410, 15 cycles into a drain of 16 (last), m at k+2, rows before it 1, register reads inside it 0, markers taken at m+4
      core reset 9 in round 7: run end 4 at edge 2041, logic reset at edge k+3 = 2068, 27 cycles into a drain of 16 (row of B at k+2), m at k+124, rows before it 2, register reads inside it 18, markers taken at m+4
    drain-reset 32 lanes: pass

Two planted faults, each a patch in ``tests/faults`` applied to a copy of the RTL under
``build/drain_reset/faults``, must fail the 16-lane run with their own message.

==================================  =====================================================  ==========================
Fault                               Effect                                                 Caught at
==================================  =====================================================  ==========================
drain_valid_kept_by_core_reset      The drain's stage valid bits have no core reset, so    reset 6, last drain cycle
                                    the groups already read still reach the result row
regfile_reset_by_core               The register file is reset by the core reset too       reset 1, first read inside
==================================  =====================================================  ==========================

::

    BENCH FAIL stale row: res_valid 1 at edge k+14 of core reset 6 (last of run end 4 of round 4), with 5 of the 40 fill beats of round 5 that come before its adjacency taken. The row matches no expected row, and has 16 of 32 bytes of row 1 of round 4. (core edge 1420, 1339.532 ns)
    BENCH FAIL in core reset 1, SLOPE: 0x010 read 0x00000033 (00), expected 0x00000040 (core edge 141, 132.963 ns)

The first fault passes resets 3 to 5, because a drain into the vertex sums gives no row and a
drain cut in its middle never reads its last group. Only the cut in the last drain cycle with a
short hold (reset 6) lets the row out, 14 edges after the reset. With a long hold the result
row's full flag would still be held in reset when the last group arrives, which is why the plan
mixes both holds.


What the run leaves out
-----------------------

The run is not part of the sign-off bench, so its coverage and mutants are not counted. It also
builds and passes in Verilator, but that was tried by hand only. The resets fall only in the
drains of vertex B, with ``res_ready`` always high, so a finished row that waits in the output
register through a reset is not covered here. No stale descriptors or fill rows follow these
resets, which ``test=reset_core`` covers. The planted faults are run at 16 lanes only. A
change of the RTL's pipeline depth moves the run ends, and the probe then fails the run as a
testbench error until the plan is checked again.
