Tahiti-HGA tile specification
=============================

Tahiti-HGA is one heterogeneous graph aggregation tile, hardened flat on ASAP7
as the block ``hga_tile`` with an 833 ps core clock (1.2 GHz). Releases 1.0 to 1.4
ran the same RTL at 943 ps (1.06 GHz), and that part stays in production beside
this faster grade. The graph inference
accelerator places 64 copies of it in a 3.5:1 strip between the network router
on the south side and the activation and write-back block on the north side.

The tile works vertex by vertex, as in the semantics-complete scheme of
"Memory-Efficiency Optimization and Hardware Design of a Heterogeneous Graph
Neural Network Accelerator" (sections 2.1 and 2.2). For one target vertex it
reads the projected rows of all its neighbors of all relations, weights each
row by attention, and folds each relation into the vertex result as soon as
that relation ends. No per-relation intermediate leaves the tile. Only the
finished vertex row goes out on the result stream. The tile can also project
feature rows by a 32 x 32 INT8 matrix, which the host can use to prepare the
rows that later vertices gather.

What the host sees at the pins and registers is specified in the Tahiti-HGA
tile interface. This document explains how the tile works and why it is sized
as it is.


Units and data flow
-------------------

=====================  =============  =======================================================================================================================================================
Unit                   Module         Function
=====================  =============  =======================================================================================================================================================
Control and registers  ``hga_ctrl``   AXI4-Lite register file on cfg_clk, stream input buffers, descriptor decode and in-order issue, fill routing, configuration copies, counters
Neighbor fetcher       ``hga_fetch``  Reads adjacency entries ahead, issues the row requests, arbitrates the banks between gather reads and fill writes, keeps the credits
Gather crossbar        ``hga_xbar``   Bank read registers, the 8-to-4 read crossbar of 64-bit ports, port registers, fill segment steering
MAC array              ``hga_mac``    LANES lanes, each a signed 9 x 8 multiplier and two INT32 saturating accumulators with shadow copies, and the delay line that waits for the weight
Attention unit         ``hga_attn``   Neighbor score from 32 INT8 products, target term, LeakyReLU, BF16 rounding, exponential from a 64-segment table, weight sum
Fusion accumulator     ``hga_fuse``   Per relation, the table reciprocal of the weight sum times the relation weight, FP32 vertex sums, requantization, the result row
=====================  =============  =======================================================================================================================================================

The memories sit behind wrappers (``hga_sram_feat``, ``hga_sram_weight``,
``hga_sram_adj``), as do the clock gate cell (``hga_clock_gate``) and the
reset synchronizers (``hga_reset_sync``). LANES is 16 (see *Sizes and
outline*). Lane j holds features 2j and 2j+1 with an accumulator for each, so
the lanes take a row in two cycles. The specification states its throughput
target at 32 lanes, and rates are scaled by 32/LANES to compare with it.

The host first loads data. Projected feature rows go to the eight feature
banks, projection and attention vectors go to the weight buffer, and each
vertex's adjacency entries go to the adjacency ring. A VERTEX descriptor then
starts the gather. The fetcher reads the vertex's entries from the ring and
sends a row request every two cycles. Each row comes out of four banks as four 64-bit
segments, and the crossbar puts segment s on port s. The 256-bit row then
reaches the MAC lanes and the attention unit, which computes the row's score
and weight. The row waits in a delay line in the lanes until its weight
arrives, and each of the 32 accumulators then adds its feature times the
weight. When a relation ends, the accumulators move to their shadow copies,
and the fusion unit drains them two a cycle into 32 FP32 vertex sums while
the next relation accumulates. After the last relation the sums are
requantized to INT8 and sent as one result row.


Descriptors
-----------

A descriptor is 64 bits, with the opcode in ``task_data[63:60]``. Bits not
listed are ignored.

===========  ====  =============================================  =================================================
Descriptor   Code  Fields                                         Valid when
===========  ====  =============================================  =================================================
LOAD_FEAT    1     half [8], first row A [7:0], count N [24:16]   1 <= N and A + N <= 256
LOAD_WEIGHT  2     first row A [5:0], count N [22:16]             1 <= N and A + N <= 64
LOAD_ADJ     3     entry count E [25:16]                          Always. E = 0 takes no rows and does nothing.
VERTEX       4     half [8], target row T [7:0], count E [23:16]  E <= 128 and E <= unclaimed ring entries at issue
PROJECT      5     half [8], first row A [7:0], count N [24:16]   1 <= N and A + N <= 256
RESTART      6     none                                           Always
===========  ====  =============================================  =================================================

Any other opcode, or a descriptor that is not valid, is dropped when it
reaches issue and sets ERROR.BAD_DESC. The feature store holds 512 rows in two
halves. A row inside a half is an 8-bit offset, and the absolute row is
{half, offset}. A VERTEX reads its target row T and all its neighbor rows from
that half.

LOAD_FEAT writes its N fill rows to rows A to A+N-1 of the half. LOAD_WEIGHT
writes weight buffer rows A to A+N-1. LOAD_ADJ appends E entries, 24 to a fill
row, to the adjacency ring. VERTEX gathers the next E entries of the ring for
target row T and gives one result row. PROJECT multiplies each of the source
rows A to A+N-1 by the matrix in weight rows 0 to 31 and gives one result row
for each. RESTART gives no row and only ends the restart phase that follows a
core reset (see *Restart after a core reset*).


Ordering of loads and tasks
---------------------------

Descriptors issue in the order they arrive, one a cycle at most. A descriptor
that has to wait holds back the ones behind it. Only one load is open at a
time, from its issue until its last row has been written, because fill rows
carry no address and go to the open load.

The rules below decide when a descriptor may issue.

* **Half rule.** A LOAD_FEAT of half h waits until every earlier VERTEX or
  PROJECT of half h has made its last bank read request. A VERTEX or PROJECT
  of half h waits while a LOAD_FEAT of half h is open. A half is therefore
  either being loaded or being read, and the host loads one half while the
  tile gathers from the other.
* **Weight rule.** A LOAD_WEIGHT waits until every earlier VERTEX or PROJECT
  has handed its last result row to the result output stage. A VERTEX or
  PROJECT waits while a LOAD_WEIGHT is open. A task thus sees the weights of
  every earlier LOAD_WEIGHT and of no later one, and the single-port buffer is
  never read by a task while a load writes it.
* **Ring space rule.** A LOAD_ADJ of E entries waits until no load is open and
  used + E <= 768, where *used* counts entries appended and not yet read by
  the fetcher.
* **Drop mode.** If unclaimed + E > 768, where *unclaimed* counts entries of
  issued loads that no issued VERTEX has claimed, the LOAD_ADJ could never
  fit, because the VERTEX tasks that would free space come after it. It then
  issues as soon as no load is open, takes its ceil(E/24) rows without writing
  them, and sets ERROR.RING_OVERFILL. Both streams keep moving.
* **Claims.** A VERTEX claims its E entries at issue. The entries of a
  LOAD_ADJ count as loaded from the LOAD_ADJ's issue, so whether a VERTEX is
  valid does not depend on when the adjacency rows arrive. The fetcher waits
  for each entry to be written before it reads it.
* **Configuration rule.** A VERTEX or PROJECT copies SLOPE, SCORE, REQUANT and
  BETA0 to BETA3 into the core when it issues. If the registers differ from
  the core's copies while earlier tasks are in flight, the issue waits until
  those tasks are done and then copies. A task is in flight from its issue
  until it has handed its last result row to the result output stage. Every
  task therefore runs with the register values present when it issued, and
  software may write the configuration at any time.
* Besides these rules, a VERTEX or PROJECT waits until the fetcher's task
  queue has room, and a load waits until no other load is open.

Without drop mode, the following sequence would deadlock the streams. The host
sends LOAD_ADJ 512, LOAD_ADJ 512, LOAD_FEAT and VERTEX. The first LOAD_ADJ
issues (unclaimed becomes 512). For the second, unclaimed + E is 1,024, so it
runs in drop mode, its 22 rows are taken and dropped, and RING_OVERFILL is
set. The LOAD_FEAT and the VERTEX then run normally on the first 512 entries.

**Missing entries.** A VERTEX whose E is larger than the unclaimed entries at
its issue can never be served, so it is dropped with ERROR.BAD_DESC and gives
no row, and the ring is left as it was. This also covers a VERTEX that counted
on the entries of a dropped LOAD_ADJ. For example, the host sends LOAD_ADJ
480, LOAD_ADJ 480, ten VERTEX tasks of E = 96 and a LOAD_FEAT of the same
half. The second LOAD_ADJ runs in drop mode. The first five vertices claim the
480 entries and give their rows, the other five find no unclaimed entries and
are dropped, and the LOAD_FEAT issues once the fifth vertex has made its last
read. The fetcher never waits for an entry that no accepted load will write.

Restart after a core reset
--------------------------

Fill rows carry no address, so the tile and the host must agree where the
rows of each load start. A core reset breaks that agreement. It drops the
descriptors the tile had taken, but the router still holds their fill rows,
and it may also hold descriptors that the tile had not yet taken. Take loads A
and B of 8 rows each, both taken, with three rows of A written when the core
reset comes. The router still sends five rows of A and eight of B. If the tile
resynchronized on the next ``fill_first``, the first row of B would become the
first row of the next load C, and every later load would be one load behind.
Where the loads have equal sizes no error bit is set.

After every core reset, the power-on reset included, the tile is therefore in
the restart phase on both streams, and the host ends it with two markers that
it sends only after the reset:

* The task stream drops every descriptor until a RESTART descriptor, which is
  dropped too. Descriptors that were waiting in the router when the reset came
  are thus dropped without error.
* The fill stream takes and drops every beat until one with ``fill_restart``
  high. That beat is the marker and is not a row. The rows of A and B in the
  router arrive before it and are dropped.

The two streams leave the phase independently. A load that issues before the
fill marker arrives waits for its rows, because they come after the marker.
STATUS.RESTART is set while either stream is still in the phase.

Outside the restart phase, a RESTART descriptor does nothing, and a marker
beat is taken and dropped without writing a row and sets ERROR.FILL_FIRST.
Such a marker is taken only while a load is open, so one sent between loads
waits for the next load.
``fill_first`` marks the first row of each load and is checked only. A row
with ``fill_first`` that is not the first row of the open load sets
ERROR.FILL_FIRST and is taken as the next row of the load.


Feature banks and arbitration
-----------------------------

A row is 32 INT8 features in four 64-bit segments. Segment s of absolute row r
(0 to 511) is stored in bank (r + s) mod 8 at word 4(r div 8) + s. Port s of
the crossbar always carries segment s, so the select of port s for row r is
(r + s) mod 8. For example, row 300 puts segment 0 in bank 4, segment 1 in
bank 5, segment 2 in bank 6 and segment 3 in bank 7, at words 148 to 151. Half
0 uses words 0 to 127 of each bank and half 1 uses words 128 to 255.

A row read uses four banks and leaves the other four free. FEAT fill rows go
into a segment buffer in the crossbar that holds two rows (eight segments). A
row is taken in any cycle in which a row slot is free after that cycle's
writes. Each segment is written in the first cycle in which its bank is not
read by that cycle's row request. A bank takes at most one write a cycle, and
when both buffered rows want the same bank, the row taken earlier writes
first. The arbitration is combinational in the request's cycle and drives the
bank enables and addresses directly. The second row lets the buffer take a
new row while the previous one still waits for its banks, so loads keep pace
with a busy gather.

**Aging rule.** A segment's age counts the cycles since its row was taken.
When a segment has waited 16 cycles and the row request wants its bank, the
request is held for one cycle, the segment is written, and the held cycle is
counted in CONFLICTS. Every segment is therefore written at most 17 cycles
after its row is taken. With rows gathered at random, a waiting segment finds
its bank free in about half the cycles, so the aging rule rarely fires in the
workload. It is there for gathers that keep hitting the same four banks.

A LOAD_FEAT ends (``load_done`` pulses) one cycle after every segment of its
last row, and of any earlier row still buffered, has been written.


Adjacency ring and weight buffer
--------------------------------

An adjacency word holds three 10-bit entries in bits [9:0], [19:10] and
[29:20], with bits [31:30] zero. The ring holds 768 entries, entry e at word e
div 3 and slot e mod 3. The writer appends entries one at a time, and a partly
filled word is written again with its earlier entries kept in a register. The
fetcher's read has priority over a write in the same cycle. The fetcher reads
ahead of its requests: while it holds or awaits fewer than four entries, it
reads the rest of the word at its read pointer, whether or not a VERTEX has
claimed those entries, so it holds up to six. With three entries a word, reads
plus writes come to about 0.6 accesses a cycle at the sustained rate.

Rewriting a partly filled word is a hazard when the ring is nearly full,
because the slots past the write pointer may still hold unread entries of the
previous lap. When the ring is within two entries of full, the writer
therefore waits while the reader is in the same word at a later slot.

The entries of a VERTEX are expected sorted by relation. A relation run ends
where the relation field of the next entry differs, or at the last entry. A
relation with no entries is absent and adds nothing. Runs of one relation that
are not adjacent are separate runs, each normalized and fused separately. For
example, relations 0, 0, 1, 0 give three runs.

The weight buffer holds the projection matrix in rows 0 to 31 and, from row
32, the source and target attention vectors of the four relations. The host
folds the projection into the target vector. When rows 32 to 39 are written,
the attention unit also captures them, so a VERTEX reads its attention vectors
from registers and only PROJECT reads the buffer.


Requests, credits and the drain
-------------------------------

The fetcher holds up to eight issued tasks in its queue (``tk_ready`` is high
while it holds fewer than eight) and turns them, in order, into row requests.
A task leaves the queue when its last request enters the request register.
``read_done`` pulses once for each task, in task order, in the cycle after
that request fires.

==========  ===========================================================================
Task        Requests
==========  ===========================================================================
VERTEX      For each relation run, one TARGET request (row T) and then one NEIGHBOR
            request per entry
VERTEX E=0  One EMPTY request, with no bank read
PROJECT     One PROJ_ROW request per source row, and the weight rows 0 to 31 read from
            the buffer for each
==========  ===========================================================================

Request spacing is counted between the cycles in which requests fire, that is,
leave the request register. A request held by the aging rule fires later. At
16 lanes the lanes take a row in two cycles, so TARGET and NEIGHBOR requests
are at least 2 cycles apart. At 32 lanes they take a row a cycle and the
requests may fire back to back.

Weight row 0 is read three cycles after its PROJ_ROW fires, so that it leaves
the buffer in the cycle the source row sits in the lane operand register. At
16 lanes rows 1 to 31 follow every other cycle, because the lanes take each
weight row in two cycles, and at 32 lanes one a cycle. The last stage of the
MAC delay line also carries the weight rows, so a PROJ_ROW fires at least
ATTN_LATENCY + 4 = 13 cycles after any earlier request (ATTN_LATENCY is 9),
which lets the previous neighbor row leave the delay line first. PROJ_ROW
requests are at least 1024/LANES cycles apart (64 at 16 lanes, 32 at 32), and
no TARGET, NEIGHBOR or EMPTY request fires within 1280/LANES cycles after a
PROJ_ROW (80 or 40), the time of its 32 weight rows and a drain.

The fusion unit drains a relation's 32 shadow accumulators LANES/8 at a time,
which is two a cycle at 16 lanes, so a drain takes 256/LANES = 16 cycles. At
32 lanes four go a cycle and a drain takes 8. The drain only has to keep up
with the run ends. At 16 lanes a run of eight requests takes as long as a
drain, so a wider drain would mostly wait for the accumulation.

A relation's accumulators move to the shadow copy in one cycle at its end, so
the next relation can start at once, but its end must not come before the
drain has finished. We enforce this with the **shadow credit**. It is a
counter in the fetcher that keeps the last request of a run, an EMPTY and a
PROJ_ROW each at least one drain (16 cycles) after the previous one of these.

A counter is enough, with no credit returned by the fusion unit, because every
stage from a fired request to the shadow move has a fixed latency and the
drain never stalls. A run end therefore reaches the shadow copy exactly as
many cycles after the previous run end as its last request fired after the
previous one. Take a relation of degree 32 followed by one of degree 4 and one
of degree 1 at 16 lanes. The second run's five requests take 10 cycles, so the
counter holds its last request for 6 more cycles. Its end comes 16 cycles
after the first, in the cycle after the first drain has read its last two
accumulators. The third run has two requests, 4 cycles, and is held for 12
more. At either lane count the counter costs throughput only for runs of fewer
than eight requests, that is, relations of degree 6 or less, and the
throughput figures below include it.

The drain never stalls. It writes only into
the 32 FP32 vertex sums inside the fusion unit, except for the last run of a
vertex, which writes the requantized row into the result assembly register.
That register is guaranteed free by the **result credit**. There are two
result credits, one for the assembly register and one for the output register.
The first request of a vertex (and each EMPTY and PROJ_ROW) takes one, and the
fusion unit returns one each time a row leaves the output register. When the
result stream is held back, the fetcher stops at the next vertex, and no
shadow copy is ever overrun.


Number formats and arithmetic
-----------------------------

The tile is bit-exact against the project's reference model, which follows the
order of additions given here. Features and weights are INT8. All accumulation
is INT32 and saturates to [-2^31, 2^31 - 1]. Scores are BF16. FP32 operations
are IEEE binary32 with round to nearest even (RNE). Subnormal FP32 inputs read
as zero, subnormal results are flushed to zero with their sign kept, and
overflow gives infinity. The shift ``>>>`` is arithmetic and rounds toward
minus infinity, as does floor. The configuration values come from the
registers SLOPE, SCORE, REQUANT and BETA0 to BETA3, as copied at the task's
issue.

Attention
~~~~~~~~~

For each neighbor u in a run of relation r, with target row v:

1. dot = sum over j of a_src_r[j] * h_u[j], for j = 0 to 31. The products are
   INT8 x INT8 and the sum is exact (21 bits signed). The target term
   T_r = sum over j of a_tgt_r[j] * h_v[j] comes from the run's TARGET row.
2. s = dot + T_r, exact (22 bits signed).
3. LeakyReLU: l = s if s >= 0, else (s * slope) >>> 8, with slope = SLOPE[7:0]
   unsigned.
4. b = l rounded to BF16 (8 significant bits, RNE), then multiplied by
   2^-score_shift with score_shift = SCORE[4:0]. This scaling is exact, and
   l = 0 gives 0.
5. x = floor(b * 256), clamped to [-2048, 2047]. This clamps the score to [-8,
   8).
6. y = (x * 23637) >>> 14, where 23637 is log2(e) in Q14. Then n = y >>> 8
   (range -12 to 11) and f = y & 255.
7. Table lookup. SEG[k] = round(512 * 2^(k/64)) for k = 0 to 64, so SEG[0] is
   512 and SEG[64] is 1024 (no ties occur). With i = f >> 2 and t = f & 3,
   m = 4 * SEG[i] + (SEG[i+1] - SEG[i]) * t, which lies in 2048 to 4085.
8. sig = RNE(m / 16), an 8-bit significand from 128 to 255. The largest m is
   4085 (255.3 after the division), so the rounding never carries to 256. The
   weight is w = sig * 2^(n-7), a BF16 number, and the lanes get sig and the
   shift sh = n + 12 (0 to 23).
9. The run's weight sum S = sum of (sig << sh) is exact, 39 bits unsigned, in
   units of 2^-19.

MAC lanes
~~~~~~~~~

Accumulator j holds feature j and sits in lane j div 2. In aggregation,
accumulator j adds for each neighbor, in entry order,

   term = ((h_u[j] * sig) << sh) >>> 8,   acc = sat32(acc + term)

where h_u[j] is signed INT8 and sig is a 9-bit signed operand holding 0 to
255. A BF16 significand does not fit INT8, so the multiplier is 9 x 8. The
term fits in 31 bits, since the magnitude of h * sig is at most 32,640 and the
net shift is at most 15. At the run's last neighbor the sum moves to the
shadow register and acc restarts at 0.

In projection, accumulator j computes for k = 0 to 31, in k order,

   term = x[k] * W[k][j],   acc = sat32(acc + term)

where x is the source row and x[k] is sign-extended to 9 bits. The same
shifter is used with sh = 8. After k = 31 the sum moves to the shadow
register.

Fusion
~~~~~~

At each run end the shadow accumulators are drained, accumulators 2c and 2c+1
in drain cycle c (4c to 4c+3 at 32 lanes). Each accumulator goes through the
steps below in the same order whatever the drain width, so the width changes
only the timing.

1. S_f = S * 2^-19 rounded to FP32 (RNE). S is not 0 for a run with entries.
2. Reciprocal. Write S_f = 1.m * 2^E and let i be the top 6 bits of the
   fraction m (bits [22:17]). With the table R[i] = round(2^24 /
   (1 + (i + 0.5)/64)) for i = 0 to 63, whose values lie between 2^23 and
   2^24, recip = R[i] * 2^(-24-E), an exact FP32 value.
3. c = FP32(beta_r * recip), then c = c * 2^-11. The second step is exact,
   with flush if subnormal. The 2^-11 undoes the lanes' scale, since each term
   is h * w * 2^11.
4. For each accumulator, a = FP32(acc[j]) (RNE of the INT32), p = FP32(a * c) and
   V[j] = FP32(V[j] + p). V starts at +0 for each vertex, and the runs add in
   entry order.
5. At the vertex's last run, out[j] = requant(FP32(V[j] + p)) instead of
   storing V.

requant(V) scales V by 2^-vshift exactly (vshift = REQUANT[4:0]), rounds to an
integer with ties to even, and saturates to [-128, 127]. Infinity saturates
and NaN gives 0. A PROJECT row gives out[j] =
sat8(round-half-even(acc[j] / 2^pshift)) in integers, with
pshift = REQUANT[12:8]. An EMPTY vertex gives all zeros. Result byte j is
out[j].

Worked example
~~~~~~~~~~~~~~

We take one vertex with a single run of relation 0 and two neighbors, with the
registers at their reset values (slope 51/256, score shift 8, vshift 0, beta
1.0). Only the first two features are non-zero: a_src_0 = (3, -2),
a_tgt_0 = (2, 0), h_v = (25, 0), h_u1 = (40, 10) and h_u2 = (-20, 30). The
target term is T_0 = 50.

=================  ========================  =========================
Step               Neighbor u1               Neighbor u2
=================  ========================  =========================
dot                100                       -120
s                  150                       -70
l                  150                       (-70 * 51) >>> 8 = -14
x (b = l/256)      150                       -14
y                  216                       -21
n, f               0, 216                    -1, 235
i, t               54, 0                     58, 3
m                  4 * 919 = 3676            4 * 960 + 10 * 3 = 3870
sig (m/16)         230 (229.75)              242 (241.875)
w                  1.796875                  0.9453125
sh                 12                        11
term, feature 0    ((40 * 230) << 12) >>> 8  ((-20 * 242) << 11) >>> 8
term value         147,200                   -38,720
acc[0]             147,200                   108,480
=================  ========================  =========================

The weight sum is S = 230 * 2^12 + 242 * 2^11 = 1,437,696, so S_f = 2.7421875
= 1.37109375 * 2^1. The top six fraction bits give i = 23, R[23] = 12,271,335,
and recip = R[23] * 2^-25 = 0.36571428. With beta 1.0, c = 0.36571428 * 2^-11.
For feature 0, p = FP32(108480 * c) = 19.371428, and since this is the
vertex's only run, out[0] = 19. Feature 1 ends at acc[1] = 94,880 and
out[1] = 17. The exact attention-weighted average of feature 0 is 19.32, and
the difference comes from the 64-entry reciprocal table.


Gather latency
--------------

Edge 0 loads the fetcher's row request register. In the cycle that follows,
bank arbitration drives the SRAM pins directly, and edge 1 captures the
address in the SRAMs.

====  ==============================================  ======================
Edge  Register                                        Placed
====  ==============================================  ======================
0     Row request (row, half, relation, tag)          Fetcher, south centre
1     SRAM address captured, port selects registered  Banks, crossbar
2     Bank read register                              Beside each bank
3     Port register, after the 8:1 multiplexer        Crossbar, south centre
4     Lane operand register                           MAC array, north half
====  ==============================================  ======================

The gather latency is 4 cycles from request to operand, against the
specification's limit of 5. A request held by the aging rule starts counting
when it fires. The hardware measures this latency on each request
(MAX_LATENCY) and the workload run reports the largest. The attention weight
reaches the lanes ATTN_LATENCY = 9 cycles after the operand register, and the
row waits that long in the lanes' delay line.


Throughput
----------

A relation run of degree d makes d + 1 row requests (its TARGET and its
neighbors). With 16 lanes the requests are 2 cycles apart, and run ends are at
least a drain (16 cycles) apart, so a run takes max(2(d + 1), 16) cycles. At
32 lanes it takes max(d + 1, 8). A vertex takes the sum of that over its
runs. At both lane counts a run is held only when it has fewer than eight
requests.

The formula holds while the result credits keep up. A vertex takes a credit
with its first request, and the credit can be used again 46 cycles after the
vertex's last request at 16 lanes (37 at 32), once its row has left the
output register. With two credits, a vertex of a single relation of degree d
therefore takes at least 23 + d cycles at 16 lanes, which binds up to d = 20,
and at 32 lanes at least (37 + d) / 2 cycles on the mean of two. In a 32-lane
simulation, 40 vertices of one relation of degree 4 back to back had run ends
8 and 33 cycles apart in turn. A vertex of four relations takes at least 32
cycles at 32 lanes, so two short vertices in a row can make the next one wait
for a credit: 20 vertices of four relations of degree 4 had their ends 32 and
33 cycles apart, with 63 cycles of credit wait in all. A workload vertex, with
degrees drawn from 4 to 32, is that short only when its four runs have
at most four requests beyond eight in all, 0.27% of vertices, and at 16
lanes no workload vertex waits for a credit.

The workload draws each of the four relations' degrees uniformly from 4 to 32.
At 32 lanes the mean of max(d + 1, 8) is 557/29 = 19.2 cycles for a mean
degree of 18, so a vertex takes 76.8 cycles for 72 neighbors. At 16 lanes
degrees 4, 5 and 6 are held by 6, 4 and 2 cycles, so the mean run takes
(1,102 + 12)/29 = 38.4 cycles and a vertex 153.7 cycles, 1.1% more than the
152 cycles of its requests alone. The specification's target is 0.75
neighbors a cycle at 32 lanes, which is 0.375 at 16.

============================  ==============  ===============  ================
Mix                           32 lanes        16 lanes         16 lanes, scaled
============================  ==============  ===============  ================
Uniform 4 to 32, 4 relations  72/76.8 = 0.94  72/153.7 = 0.47  0.94
Four relations of degree 8    32/36 = 0.89    32/72 = 0.44     0.89
Degrees 32, 4, 32, 4          72/82 = 0.88    72/164 = 0.44    0.88
============================  ==============  ===============  ================

These figures count only the fetch rules. The bench runs also carry the fill
traffic, the half rule and one open load at a time, and they report the rate
as NEIGHBORS / CYCLES. The skewed run alternates phases of four relations of
degree 8 with phases of degrees 32, 4, 32, 4. The 16-lane figures below are
from ``make bench``, and the 32-lane ones from the same runs of the 32-lane
build (``make bench32``).

====================================  ========  ==================  ========  ===========
Measured                              16 lanes  Scaled to 32 lanes  32 lanes  Target
====================================  ========  ==================  ========  ===========
Neighbors a cycle, ``test=workload``  0.454     0.908               0.852     0.75 scaled
Neighbors a cycle, ``test=skewed``    0.417     0.834               0.687
Gather latency (MAX_LATENCY)          4 cycles                      4 cycles  5 cycles
====================================  ========  ==================  ========  ===========

The measured rates are 3 to 6% under the fetch-rule figures at 16 lanes,
because those leave out the loads. The skewed mix has no target of its own. At
32 lanes it is held back by its loads, because a phase of short relations is
gathered before the next phase's feature rows and ring entries have landed.
With the earlier drain of four accumulators a cycle at 16 lanes, the same runs
gave 0.458 on the workload and 0.439 on the skewed mix. Narrowing the drain
thus cost 0.8% on the workload and 5% on the skewed mix, a quarter of whose runs
have degree 4. The 32-lane build drains four a cycle as before and its figures
are unchanged.

The cycle estimate ``python3 model/throughput.py``, which follows the issue
rules, the eight-task queue, the two-row segment buffer and the spacing
counters, gives 0.457 for the workload case at 16 lanes (NEIGHBORS / CYCLES)
and 0.883 at 32.


Resets
------

Each domain has an asynchronous, active-low reset, synchronized by three flops
in that domain. The first flop feeds only the second, as a synchronizer must.
Inside, all resets are synchronous, because the ASAP7 scan flops have no reset
pin. The second stage clears the domain's ready and valid outputs one cycle
before the third stage resets the logic, so no port takes a transfer while the
logic behind it is in reset. The edge by edge latencies are in the Tahiti-HGA
tile interface (section *Resets*). In short, ready is low two cycles after the
reset is first sampled, the logic is reset after three, and the first transfer
after release comes four cycles after the release is sampled.

A core reset alone drops all work in the core domain, including the ring's
contents, the counters and the core error bits, and leaves the register file
as it was. After it both streams are in the restart phase until the host's
RESTART descriptor and fill marker arrive (see *Restart after a core reset*). A cfg reset alone returns the register file to its
reset values while the core keeps computing with its configuration copies.
Where the reset values differ from the copies, the next VERTEX or PROJECT
waits for the tasks in flight under the configuration rule and then copies
them.


Clocking
--------

============  ========  ==================  =================================
Clock         Period    Pin                 Drives
============  ========  ==================  =================================
``core_clk``  833 ps    South edge, centre  Everything but the register file
``cfg_clk``   1,666 ps  West edge           AXI4-Lite slave and register file
============  ========  ==================  =================================

``cfg_clk`` is made outside the tile from the same source at half rate, with
its rising edges on rising edges of ``core_clk``. The two clocks are related,
and the paths between them are timed as ordinary synchronous paths with no
synchronizer. The constraints create ``cfg_clk`` at twice the core period with
aligned edges. The grade's 1,667 ps is the same period rounded (1,887 ps at
the 943 ps clock), and using it as written would put the edges 1 ps apart and
break the cross-clock paths. Each crossing is timed as one core cycle, for example a core register
launched at the core edge in the middle of a cfg cycle and captured at the
next cfg edge.

The clocks come from outside the tile on different edges, so they reach the
two pins at different times. The tile allows the two pins to differ by up to
30 ps at every corner, and the accelerator's clock tree must keep to that. The
constraints add these 30 ps to the uncertainty of every path between the two
clocks, which is then 58 ps for setup and 38 ps for hold, so the crossings are
signed off with the skew included. The Liberty views have no path between
the clocks, so each carries a max_skew check between the two clock pins, which
the accelerator's timing reports (Tahiti-HGA tile integration notes, section
*Clocks*).

A one-cycle event in the register domain, such as CONTROL[0] or the clearing
of a core error bit, would be seen on two core edges. It is therefore sent as
a toggle, which the core turns into a single-cycle pulse. Core values that the
register domain reads, such as the counters, are sampled at one cfg edge and
are consistent across all 32 bits.

Each unit has its clock gates (``ICGx1_ASAP7_75t_L`` behind
``hga_clock_gate``), each used for a real enable, with the test enable tied to
``scan_en``. Synthesis adds a gate of the same cell wherever one enable loads
64 register bits or more. At 16 lanes that gives 30 more gates, on the lane
accumulators, the row registers of the MAC array and the result row. The scan
swap ties their test enables to ``scan_en`` as well.

The core_clk tree is the tree builder's, with LVT buffers and the sinks
clustered by 24 within 30 um. The clock gates stay where synthesis puts
them, and the repair after the tree may give a gate its SLVT twin (64 of the
74 at 833 ps). The SLVT recovery after routing leaves the clock network alone,
because the tree was balanced with those cells. Release 1.1 moved the gates of
registers that were short of hold up the tree, which saved 179 hold buffers and
cost 120 ps of skew over all core_clk registers. Since release 1.3 the
flip-flops stay within 50 ps of each other at SS, and three narrower means
serve hold:

* Each SRAM clock pin is taken off the tree before it is built and hung on
  the nearest free-running leaf behind a buffer, which then climbs the tree
  until the SRAM is clocked no later than the registers' mean and its inputs
  meet the hold margin at FF. At 833 ps the tree stage's estimate clocks the
  feature banks 5 to 60 ps early, the adjacency ring 10 ps early and the
  weight buffer 93 ps early, so their read paths have the time. The paths into
  them lose it, and the budget table's flop-to-SRAM column must be read less
  the early clock (the row request to the farthest bank keeps about 600 ps of
  its 656, the weight buffer's inputs about 570 of 661).
* The fill and task inputs have a minimum input delay of zero at the mean
  clock arrival, so a register that takes one is short of hold by as much as
  it is clocked late. The gate ahead of such registers, or their leaf buffer
  where no gate is, moves up the tree one level at a time while the hold
  shortfall falls, the worst setup at SS stays at or above the smaller of its
  value before and zero, the port registers' late arrivals at SS stay within
  0.6 of the port window of the mean and the flip-flops within 40 ps of each
  other, all on the placement estimate. The sign-off then holds the port
  registers at every corner and the clock report the flip-flops at 50 ps.
  Where a whole level is too far, a clock buffer between the parent net and
  the gate gives part of it back. In 1.3 the fill skid gate took one level
  behind a BUFx6f. At 833 ps the port window's 0.6 is 25.0 ps (28.3 ps in 1.3)
  and the paths out of the skid registers have 110 ps less, so only the fill
  head gate moves one level, and the fill inputs carry about 900 hold buffers
  against 513 in 1.3.
* ``cfg_clk`` gets delay buffers at its root until its mean arrival matches
  that of ``core_clk``.

The project's clock report (``make clock-report``) gives, for each clock and
corner, the arrival range of all sinks, the skew of the flip-flops alone,
which it holds to 50 ps, and the port registers' distance from the mean,
which it holds to 30 ps at 833 ps, tighter than the specification's 5% of the
period. runs/clock-1.3.rst and runs/grade-layout.rst have the figures.


Modes and scan
--------------

The tile has two modes. In ``func`` both clocks run at their periods and
``scan_en`` is held low. In ``shift`` both clocks run at 5 ns and ``scan_en``
is held high.

All flops are scan flops. Synthesis maps to DFFHQN flops, and after the
floorplan they are swapped for SDFH flops of the same drive and Vt. SDFH has
only a QN output, so each stage of a chain inverts, and a bit shifted through
a chain of n flops comes out inverted when n is odd. The chains are stitched
by location after global placement, one clock-gate group at a time, and once
the clock tree stands each gate's run is ordered again leaf by leaf, so that
most links join flops on one leaf buffer and need no hold repair. There are nine of them: chains 0 to 7 on
``core_clk``, balanced to within one flop, and chain 8 on ``cfg_clk``, which
holds all register-domain flops. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The scan ports have 40% of the period outside the block in
both modes.


Wait counters
-------------

Release 1.2 adds FILL_WAITS and RESULT_WAITS to the register map (Tahiti-HGA
tile interface, section *Wait counters (version 0x02)*), so that software can
tell a tile held up by the router's fill rows from one held up by the
write-back block. The counters sit in ``hga_ctrl`` beside NEIGHBORS, CYCLES
and CONFLICTS, in the same core-domain block, and share its reset and clear.
The fill event comes from the ``fill_ready`` register, the ``fill_valid`` pin,
the drop phase flag and the head of the fill input buffer, which together tell
when the restart phase has taken its marker beat. The result event comes from
the ``res_valid`` register of ``hga_fuse`` and the ``res_ready`` pin. ID[15:8]
becomes 0x02.

The register domain reads the new counters as it reads the 1.1 ones. The read
multiplexer takes the core value at the cfg edge that raises ``axil_rvalid``,
which is an ordinary synchronous path of one core cycle with the 30 ps of pin
skew in its uncertainty, so all 32 bits come from one core edge. CONTROL[0]
clears them through the same toggle and pulse as the 1.1 counters.

Unlike the other stream inputs, ``fill_valid`` and ``res_ready`` now also pass
a gate into the enables of 32 counter bits at the west end of the core before
they reach a register. The path stays inside the 563 ps that the 380 ps budget
leaves in the tile and needs no exception, and because the pins' minimum input
delay is zero it takes a few hold buffers.

Release 1.2 made this change as an ECO on the routed 1.1 database, so that
the layout that chip integration had changed only where the counters went
(its commit keeps the ECO's stage and its own sign-off configuration). From
release 1.3 on, the change is part of the RTL and the whole flow builds it.
The change against the RTL freeze, with its reason and review, is recorded in
runs/rtl-freeze.rst and rows E1 to E5 of doc/design_review.rst.


Sizes and outline
-----------------

LANES between 17 and 31 would leave some lanes with two features, so each row
would take two cycles and throughput would fall below the scaled target. The
first synthesis therefore counted both 32 and 16 lanes, to choose the one
nearer the planned 52,000 cells.

=====================  ========  ========
Cells                  32 lanes  16 lanes
=====================  ========  ========
First synthesis        71,272    62,106
RTL freeze             71,792    63,431
Release 1.0 RTL        70,380    60,143
Release 1.1 RTL        69,832    53,225
Current RTL            69,592    53,146
=====================  ========  ========

The last three rows are from the synthesis of their releases. LANES is 16.
The current count is 2% over the requirement's 52,000 and under the plan's
58,400. The current RTL has the wait counters of release 1.2 and the map
version's tie cells. Synthesized whole, it gives 79 cells fewer than 1.1's
RTL and 770 fewer than the netlist of the 1.2 ECO, which was the 1.1 netlist
with the counters' cones added. The release RTL was 16%
over, mostly in the fusion unit, which then drained four accumulators a cycle
at 16 lanes through four FP32 paths. Two paths are enough at 16 lanes (see
*Requests, credits and the drain*), and the unit went from 20,840 to 13,736
cells. It is still over its plan, because each drain path keeps a 24 x 24
multiplier and a deep FP32 pipeline, the factor has a third multiplier, and
the 32 FP32 vertex sums and the result rows take 1,536 flops whatever the
drain width. The registers add more, because every ASAP7 scan-ready flop has
only a QN output. A register whose value goes to a port, an SRAM, another
register or a multiplexer with a true-valued input therefore needs an
inverter, and 7,412 of the 14,450 registers have one.

=====================  ===========  ===============  ===============  ===================
Unit                   Requirement  This plan        Release 1.0 RTL  Synthesis, 16 lanes
=====================  ===========  ===============  ===============  ===================
Neighbor fetcher       5,000        5,000            1,632            1,650
Gather crossbar        6,000        6,000            3,389            3,385
MAC array              20,000       22,000           18,731           18,556
Attention unit         12,000       12,000           9,053            9,156
Fusion accumulator     7,000        11,000           20,840           13,526
Control and registers  2,000        2,400            3,999            4,263
Other                                                2,499            2,610
Total                  52,000       58,400           60,143           53,146
=====================  ===========  ===============  ===============  ===================

The requirement and plan figures of the MAC array are for 32 lanes. Synthesis
optimizes across the unit borders and then groups each cell into a unit, so
logic between two units, such as the bank write multiplexers, counts as other.
The plan grew the MAC array by the delay line and the shadow copy, the fusion
unit by its drain paths, and control by its input buffers, registered AXI4-Lite
port, configuration copies and counters.

The outline is sized from 46% utilization, counted as cell, tap and macro area
over the core area:

   core area = (cell area + tap area + macro area) / 0.46

The cell area is that of the synthesized netlist, with each flop counted as
the scan flop that replaces it, and the core is 3.5 times as wide as it is
tall.

===================  =====  ===============  ============  ===========
Memory               Count  Macro            Size (um)     Area (um^2)
===================  =====  ===============  ============  ===========
Feature banks F0-F7  8      fakeram_256x64   16.72 x 42    5,617.9
Weight buffer        1      fakeram7_64x256  33.25 x 46.8  1,556.1
Adjacency ring       1      fakeram7_256x32  8.36 x 42     351.1
===================  =====  ===============  ============  ===========

The ten macros cover 7,525 um^2. Before synthesis we estimated 52,000 cells at
about 0.15 um^2 each (scan flops included), or 7,800 um^2. The core then
needed (7,800 + 7,525) / 0.46 = 33,315 um^2, which at 3.5:1 is 97.6 x
341.5 um, and the estimate was an outline of 343 x 98 um.

The outline was frozen at RTL freeze, from the netlist of 63,431 cells. The
core is 372.33 x 106.38 um (394 rows of 6,895 sites) and the die 379.89 x
108.54 um, with a margin of four rows (1.08 um) at the north and south edges
and 3.78 um at the east and west edges, so the aspect is 3.50. The release
RTL's netlist of 60,143 cells (10,295 um^2) fills 45.3% at the floorplan. The
current netlist of 53,146 cells fills 42.94% at the floorplan and 44.2% after
placement, with the spare cells. The outline stays frozen, so the cells recovered after freeze only
lower the utilization, and the floorplan check bounds it from above at 46.5%.

The standard cells fill only about a third of the area outside the macros.
That room goes to the crossbar's wiring, the hold buffers at the SRAM inputs
and the repair buffers on the long wires.


Floorplan
---------

::

    north: res_* (centre third)
   +------+-----------------------------------------------------------------+
   | AXI  |  fusion            attention             MAC lanes 0-15          |
   | regs |------------ channel, bank buses, 10 um --------------------------|
   |      |     F0> F1> F2> F3> WB> fetch, xbar <F4 <F5 <F6 <F7 <ADJ          |
   +------+-----------------------------------------------------------------+
    west: axil_*, cfg_clk, resets, scan_*    south: fill_*, task_*, core_clk

The ten macros stand upright along the south edge, and every one of them
turns its pins toward the fetcher and crossbar in the centre (``>`` marks the
pin side above). All macro pins are on the west side in R0, which is the long
side, so the macros west of the centre are placed MY and those east of it R0.
Macros stay R0 or MY, so their horizontal M4 supply stripes cross the vertical
M5 straps. The weight buffer, whose 256-bit read and write buses are the
widest, stands next to the centre on the west, and the adjacency ring, with
its 32-bit buses, at the east end. Each macro has a channel of 6.05 um on its
pin side, two row halos and room for the SRAM input hold buffers. The centre
is 40 um wide. The row is 263.75 um long and centred in the core, from x =
58.05 to 321.80 um.

Release 1.2 placed the banks in mirrored pairs facing a shared channel, so the
inner banks 3 and 4 faced away from the crossbar and their buses crossed
their own bank. The row was also 24.9 um off centre, and the ring stood
between the centre and bank 4, where every east bank bus crossed it. That
layout had M6 over bank 3, the ring and bank 4 at 79, 73 and 67% of the free
tracks (runs/floorplan-1.3.rst).

M1 to M4 are blocked over the macros, so every wire that crosses one
horizontally takes M6. A 42 um bank has 656 M6 tracks, of which the four M6
power straps over it take 80, and the weight buffer 731, of which 90. We keep
M6 over each macro to at most 60% of the free tracks. The four west bank
buses (4 x 138 wires) pass the weight buffer and cannot all fit there, so
global routing is given 30% fewer M6 tracks over each macro and the rest of
the buses take the 10 um channel above the row, which a soft placement
blockage keeps free for them on M2, M4 and M6. ``make check-m6`` holds the
routed layout to the 60%.

The signal pins stay exactly where release 1.2 has them (``flow/pins.tcl``,
generated from that layout), so the abstract that chip integration holds does
not change. The fill pins now enter under the weight buffer and bank 3, and
their wires leave the strip below the macros at the weight buffer's east
corner, the tightest spot of global routing.

The units of the north part are not fenced, and the placer puts them where
their wires pull. Each lane slice holds MAC lane j and attention multiplier j,
both working on features 2j and 2j+1, so port s feeds lanes 4s to 4s+3. In the
layout the attention unit takes the north centre, next to the crossbar, the
sixteen MAC lanes the east half, and the fusion unit the north-west, with the
register file at the west end by the AXI4-Lite pins. We tried a region that
keeps the fusion unit between the MAC lanes and the result pins, but it pushed
the attention unit, which the crossbar row and the lanes both pull, to the
west end, and the wire grew by half with overflow in global routing, so the
fusion unit stays where its wires put it (runs/floorplan-1.3.rst). The bank
read registers likewise sit with the crossbar in the centre and not in the
channels, at 82 ps of wire from the SRAM pins with over 500 ps of slack. The
east end, 338.9 to 376.1 um, holds only the last MAC cells (10% density)
because no pin draws cells there. A lower placement density fills it and
gains setup, but raises M6 over the weight buffer past the 60%.

===============================  ===================  ====
Ports                            Edge                 Pins
===============================  ===================  ====
fill_*, task_*, core_clk         South, centre third  327
res_*                            North, centre third  258
axil_*, cfg_clk, resets, scan_*  West                 128
===============================  ===================  ====


Spare cells and metal fixes
---------------------------

The tile is instantiated 64 times on the accelerator's base masks, so a fix
after tape-out must use metal and vias only. Placement therefore adds
clusters of spare cells, chosen for the fixes this block would need: an
inverted or gated enable, a changed select, a compare bit, a buffer for hold
or a long wire, and a missed pipeline stage.

=====================  =====  ===========================================
Cell                   Count  Use
=====================  =====  ===========================================
INVx1                  2      inversion, and the multiplexer's select
BUFx2                  2      hold or drive
NAND2x1, NOR2x1        1, 1   gating
AND2x2, OR2x2          1, 1   gating
AOI21x1, OAI21x1       1, 1   two-level logic
AOI22x1                1      two-level logic
AO22x1                 1      2:1 multiplexer with one inverter, since the
                              kit has no multiplexer cell
XOR2x1, XNOR2x1        1, 1   compare and parity
SDFHx1                 2      pipeline stage, on a scan chain
=====================  =====  ===========================================

A cluster has these 16 cells, and there are 53 clusters and 848 cells, the
count that 1.5% of the function cells at placement gave in 1.3 (56,611 cells).
The count is held at 53 so that a fix planned on one base fits the other. Each
MAC lane gets a cluster at the mean place of its cells, and the other clusters
go to the units in proportion to their cells, rounded by largest remainder,
each at the mean place of an equal share of the unit's cells along x. At the
833 ps grade that gives 16 in the lane slices, 4 more for the MAC array, 14 for
the fusion unit, 10 for attention, 4 for control, 3 for the crossbar and 2 for
the fetcher (1.3 had 3 for the MAC array and 4 for the crossbar). Every input, the flops' D, SI, SE and CLK included, is tied low
through the cluster's own TIELOx1 cells (at most 10 pins each, 4 a cluster),
outputs are open, and spares, ties and tie nets are dont_touch, so repair,
routing and fill keep them. The spare flops are added after the scan chains
are stitched and stay off them, and with their clocks tied they join no
clock tree.

A fix that uses a spare flop takes its clock from the nearest free-running
leaf net of its clock, which ``make spare-report`` lists for each spare flop
with its distance, and its scan connection by breaking one link of the
nearest core chain of 1,781 flops: the previous flop's QN to the spare's SI,
``scan_en`` to its SE, and the spare's QN to the next flop's SI. A spare flop
adds one inversion to its chain, and a new link may need one of the cluster's
buffers for hold. ``flow/eco_cones.tcl`` and ``flow/eco_patch.tcl`` take the
changed cones from a new synthesis and apply them to a database; a metal fix
maps those cones onto the nearest spares instead of new cells.

The register map version in ID[15:8] is the one function that a metal fix
must always change. ``hga_version_ties`` gives each of its bits a TIEHIx1 and
a TIELOx1 cell side by side, of which one drives the bit and the other's
output is open. Synthesis keeps all sixteen, and placement puts each pair
together. To go from 0x02 to 0x03, for example, the M2 stub and V1 via that
join bit 8's net to its TIELO output are removed, and a stub and via join the
net to the TIEHI beside it. ``make spare-report`` reads the version from the
ties of the final layout and fails on a spare output that drives logic, a
spare input off its tie, or a version bit without its pair.

The 1.4 metal fix
~~~~~~~~~~~~~~~~~

Release 1.4 adds STATUS[4] RESULT_VALID and map version 0x03 to the routed
1.3 database with metal and vias only. In the 1.3 netlist, bit 4 of the read
data register takes ``u_ctrl._2710_``, bit 4 of the read mux, through the
AO32 ``u_ctrl._5712_``, which adds the read error and enable terms. The new
term is ORed in ahead of it:

    bit 4 = read mux bit 4 | (STATUS selected & res_valid)

The RTL reads res_valid without the core_up mask that the other core bits of
STATUS have, because res_valid falls at the same edge as core_up and rises
only after it, so the mask would cost the core reset synchronizer a long
wire and change nothing. The res_valid flop gives only QN, and the STATUS
decode in the read mux is active low, so three spares do it. Each is the
nearest free spare of its function to the cell it serves.

=======  ========================  ====================================  ========================
Gate     Spare                     Inputs                                Drives
=======  ========================  ====================================  ========================
BUFx2    ``spare_fuse10_buf_3``    QN of the res_valid flop              long wire to control
NOR2x1   ``spare_ctrl0_nor2_5``    STATUS decode (low), buffered         OR2 input A
                                   res_valid (low)
OR2x2    ``spare_ctrl0_or2_7``     NOR2, read mux bit 4                  AO32 input A1 of bit 4
=======  ========================  ====================================  ========================

The buffer sits 16.6 um from the res_valid flop and drives the 139 um of
wire to the control unit, so the flop's QN, which also makes the
``res_valid`` port, sees only 21 um of wire and one load more. ID[8] moves
from its tie-low to the tie-high beside it, which gives 0x03.

``eco/metal_patch.tcl`` holds this patch by the 1.3 netlist's own pins and
nets. ``flow/eco_metal.tcl`` maps it onto the spares of the routed 1.3
database: the spares' inputs leave their tie nets, their outputs get new
nets, and no cell is added, moved or resized. The 11 changed nets lose their
wires. In a scratch session every other net becomes special, with its wires
as fixed special wiring, so the router can neither move nor rip up any of
them, and the changed nets are routed again on M2 to M5. ``flow/eco_splice.py``
then puts their new wires into the DEF of the patched database, and
everything else in it stays as 1.3 wrote it. The same patch adds three new
cells to the 1.3 synthesized netlist, which the fix's sign-off takes as its
synthesized netlist, and both netlists are compared with the patched RTL.

Only layers M2 to M5 and the vias V1 to V4 change. Every layer below M1, M1
itself and every layer from V5 up are those of 1.3. A changed net gains or
loses VIA12 vias on cell pins, but each via's M1 pad lies inside the pin, so
the merged M1 is unchanged (``make check-masks``).


Timing budgets
--------------

Setup is checked at the SS corner (0.63 V, 100 C) with 5% OCV and 28 ps of
uncertainty, hold at SS and FF with 8 ps. The SRAMs have only a typical
Liberty view, which gives 218 ps clock to output and 50 ps setup and hold.
Its delays are derated by 10%, and its setup and hold times are taken as the
view gives them at every corner, so figures that rest on them, the SRAMs'
hold at FF among them, are estimates. The
register-to-register figures use the SDFHx1 scan flop at SS (about 80 ps clock
to QN and 30 ps setup at a 40 ps clock slew and a few fF of load).

=======================================  ==========  ==========  ==========
Cost (ps)                                Flop, flop  Flop, SRAM  SRAM, flop
=======================================  ==========  ==========  ==========
Period                                   833         833         833
Uncertainty                              28          28          28
Clock to output, derated                 84          84          240
Setup at the capture                     30          50          30
Clock OCV, 5% of about 100 ps each side  10          10          10
Left for logic and wire, derated         681         661         525
=======================================  ==========  ==========  ==========

With the extraction's layer values (M4 and M5 about 20 ohm and 0.18 fF per
um), 200 um of wire driven by a BUFx12f costs about 100 ps at SS and 150 um
about 65 ps. The long paths therefore fit with room for logic, and their real
risk is wiring congestion and the SLVT they take from each other.

=====================================================  ======  ======  =============================================================
Path                                                   Length  Budget  Plan
=====================================================  ======  ======  =============================================================
Row request, arbitration, farthest SRAM pins (0 to 1)  150 um  656     Shallow arbitration, since it shares the cycle with the wire
SRAM output to bank read register (1 to 2)             local   525     Register beside each bank
Bank read register, 8:1 mux, port register (2 to 3)    150 um  681     Selects from registers, one copy for each byte of each port
Port register to the farthest lane operand (3 to 4)    200 um  681     256 bits fed from the middle of the array outward
Weight buffer row to the lanes                         200 um  525     Register beside the buffer, and a repeater stage if needed
INT32 accumulate loop                                  local   681     Add and saturate only, multiply and shift in the stage before
=====================================================  ======  ======  =============================================================

Projection has no latency bound, so the weight row can take an extra register
stage. The gather paths cannot, because a fifth stage would use up the last
cycle of the latency limit. LVT is the base library and carries the flops and
the clock tree. SLVT is used only where timing needs it, within the
specification's 28% of cells. Synthesis and repair take it where a path is
short, and after routing every SLVT cell whose worst setup slack at SS is 40 ps
or more goes back to its LVT twin, unless that lowers the worst setup or hold
slack of the design. The twins share footprint and pins, so no wire moves. Before RTL freeze the placed slack at the slow
corner, with scan flops, clock gates, derates and uncertainty, must be within
5% of the period.

Port budgets are 380 ps outside the block for the fill, task and result
streams, and 1,030 ps of the cfg period for AXI4-Lite, so each data input is
registered at the pin.


Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power.

=====  ==========  ====================================================================
Layer  Direction   Use
=====  ==========  ====================================================================
M1/M2  Horizontal  Followpin rails on each row
M5     Vertical    Straps every 5.4 um joining the rails, and crossing the macros' M4
                   supply stripes
M6     Horizontal  Straps of 544 nm every 10.8 um, carrying the current from M5 up
M7     Vertical    Straps of 544 nm every 10.8 um, carrying the current to M8
M8     Horizontal  Mesh
M9     Vertical    Mesh, and the block's VDD and VSS pins
=====  ==========  ====================================================================

The static drop must stay within 3% of the supply on each rail, that is 21 mV
at the typical 0.7 V that the power analysis uses. This is the tile's share,
measured from its M9 pins, and the accelerator's drop above them adds to it.
The memories are counted at 6 mW a feature bank, 9 mW for the weight buffer
and 3 mW for the ring, 60 mW in all. Until the workload run gives the logic's
power, we plan with another 60 mW for the logic (an estimate), so about 170 mA
flows in each rail.

We split the 21 mV into about 7 mV for the M9 and M8 mesh, 10 mV for the via
stacks and the M5 straps, and 4 mV for the rails. The logic draws about 2.7
uA/um^2 over the 31,900 um^2 outside the macros, or 1.5 uA per um of rail at
0.54 um spacing. With M1 and M2 in parallel at about 28 ohm/um, a rail fed
from both ends by straps P apart drops j r P^2 / 8, which stays under 4 mV up
to P = 28 um. The M5 pitch is therefore set by the macros, not the rails. Each
feature bank draws about 8.6 mA through its M4 stripes, so at least two M5
straps of each net must cross each bank, and the weight buffer needs at least
four. The sign-off IR analysis on the routed design gives the real figure.

The memories' figures are estimates at 943 ps. At 833 ps they would grow by
1.2/1.06 to 6.79, 10.19 and 3.40 mW (67.9 mW), and a bank would draw about
9.7 mA. The static drop is linear in the currents, and no current grows by more
than that factor, so the sign-off's drop times 1.2/1.06 bounds the drop with
the scaled figures. ``make drop-scaled`` gives that bound from the sign-off's
report (runs/grade-layout.rst has the figures).


Targets
-------

========================================  ===============================  ====================================
Target                                    Value                            Measured by
========================================  ===============================  ====================================
Core clock                                833 ps, setup at SS with 5% OCV  Sign-off timing, func and shift
Sustained throughput, scaled to 32 lanes  at least 0.75 neighbors a cycle  ``test=workload``
Gather latency, request to operand        at most 5 cycles                 ``test=workload`` (MAX_LATENCY)
Outline                                   3.5:1 at 46% utilization         Floorplan check
Static IR drop                            3% per rail                      Sign-off IR analysis
SLVT share                                at most 28% of cells             Project script on the routed netlist
Signal layers                             M1 to M7                         Floorplan check and sign-off
Clock pin skew allowed at the tile        30 ps, core_clk to cfg_clk       Sign-off timing of the crossings,
                                                                           ``make test-pin-skew`` for the views
========================================  ===============================  ====================================
