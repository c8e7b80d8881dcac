Tahiti-HGA tile interface
=========================

``hga_tile`` has three streams on ``core_clk`` and an AXI4-Lite slave on
``cfg_clk``. The host sends 64-bit descriptors on the task stream and the data
they need on the fill stream. The tile returns one 256-bit row on the result
stream for each VERTEX and one for each source row of a PROJECT, in descriptor
order. The descriptors, their fields and the rules that order them are in the
tile specification (sections *Descriptors* and *Ordering of loads and tasks*).
This document covers what is seen at the pins and registers.

Data inputs are registered on entry, and outputs come straight from flops. Both
clocks must run while a reset is asserted, because the resets inside the tile
act synchronously.


Ports
-----

================  ===  =====  ========  ===============================================================
Port              Dir  Width  Clock     Function
================  ===  =====  ========  ===============================================================
``core_clk``      in   1      clock     Core clock, 833 ps (943 ps for the 1.06 GHz part and the 32-lane derivative)
``core_rst_n``    in   1      async     Core domain reset, active low
``cfg_clk``       in   1      clock     Register clock, twice the core period (1,666 ps; 1,886 ps at 943 ps), rising edges on core_clk rising edges
``cfg_rst_n``     in   1      async     Register domain reset, active low
``fill_valid``    in   1      core_clk  Fill row valid
``fill_ready``    out  1      core_clk  Fill row taken
``fill_first``    in   1      core_clk  Row is the first row of a load
``fill_restart``  in   1      core_clk  Beat is the restart marker, not a row
``fill_data``     in   256    core_clk  Fill row
``task_valid``    in   1      core_clk  Descriptor valid
``task_ready``    out  1      core_clk  Descriptor taken
``task_data``     in   64     core_clk  Descriptor
``res_valid``     out  1      core_clk  Result row valid
``res_ready``     in   1      core_clk  Result row taken
``res_data``      out  256    core_clk  Result row, byte j is output feature j
``axil_awvalid``  in   1      cfg_clk   Write address valid
``axil_awready``  out  1      cfg_clk   Write address taken
``axil_awaddr``   in   12     cfg_clk   Write byte address
``axil_wvalid``   in   1      cfg_clk   Write data valid
``axil_wready``   out  1      cfg_clk   Write data taken
``axil_wdata``    in   32     cfg_clk   Write data
``axil_wstrb``    in   4      cfg_clk   Write byte strobes
``axil_bvalid``   out  1      cfg_clk   Write response valid
``axil_bready``   in   1      cfg_clk   Write response taken
``axil_bresp``    out  2      cfg_clk   Write response
``axil_arvalid``  in   1      cfg_clk   Read address valid
``axil_arready``  out  1      cfg_clk   Read address taken
``axil_araddr``   in   12     cfg_clk   Read byte address
``axil_rvalid``   out  1      cfg_clk   Read data valid
``axil_rready``   in   1      cfg_clk   Read data taken
``axil_rdata``    out  32     cfg_clk   Read data
``axil_rresp``    out  2      cfg_clk   Read response
``scan_en``       in   1      both      Scan shift enable, held low in functional mode
``scan_in``       in   9      both      Scan chain inputs
``scan_out``      out  9      both      Scan chain outputs
================  ===  =====  ========  ===============================================================

The AXI4-Lite port has no protection signals. Scan chains 0 to 7 are clocked
by ``core_clk`` and chain 8 by ``cfg_clk``. ``scan_out`` is tied low in the
RTL and driven once the chains are stitched after placement, so functional
tests must not look at it.


Streams
-------

All three streams use the usual valid/ready rules: a row or descriptor moves
at a rising edge of ``core_clk`` where valid and ready are both high, and the
source holds valid and its data stable until then. The tile's ready and valid
outputs are registers and do not depend on the same cycle's inputs.

Task stream
~~~~~~~~~~~

``task_ready`` is high while the two-entry task input buffer has room.
Descriptors are taken in order and issued in that order, one per cycle at
most. A descriptor that has to wait holds back the descriptors behind it, so
``task_ready`` stays low while the buffer is full of waiting descriptors.
Between the input buffer and the fetcher's eight-task queue a descriptor waits
in the issue register and the fetcher's task register, so with the result
stream held the tile takes 14 descriptors of one-row tasks.

Fill stream
~~~~~~~~~~~

A fill row carries no address. It belongs to the load that is open, that is,
the oldest LOAD_FEAT, LOAD_WEIGHT or LOAD_ADJ that has issued and has not yet
taken all its rows. Only one load is open at a time. ``fill_ready`` is high
while a load is open and the two-row fill input buffer has room, and during
the restart phase after a core reset. It follows the open load one cycle
late, and stays high for two cycles after the edge that takes the restart
phase's marker beat. Rows sent before their load has issued wait, at the
port, or in the buffer where ``fill_ready`` was still high after an earlier
load or after the marker.

``fill_first`` marks the first row of each load, and ``fill_restart`` marks a
beat that is not a row but the restart marker. ``fill_data`` and
``fill_first`` of a marker beat are ignored. The beats are handled as follows:

* After a core reset the fill stream is in the restart phase. Every beat is
  taken and dropped until one with ``fill_restart`` high, which ends the
  phase and is dropped too. ``fill_first`` has no effect in this phase.
* Outside the restart phase, a beat with ``fill_restart`` high is taken and
  dropped while a load is open, writes nothing, and sets ERROR.FILL_FIRST.
  Sent while no load is open, it waits for the next load.
* A row with ``fill_first`` that is not the first row of the open load sets
  ERROR.FILL_FIRST and is otherwise taken as the next row of that load.
* A first row without ``fill_first`` is taken without any error.

Restart phase
~~~~~~~~~~~~~

Every core reset, the power-on reset included, puts both streams into the
restart phase. On the task stream, descriptors are taken and dropped without
error until a RESTART descriptor (opcode 6), which ends the phase. On the fill
stream, beats are dropped until the marker beat. After releasing the core
reset the host sends one RESTART descriptor and one marker beat before any new
work, so that everything the router still holds from before the reset is
dropped. The host sends a RESTART descriptor and a marker beat only after a
core reset, and asserts the next core reset only after STATUS.RESTART has read
0, because a marker still in the router would end the new restart phase early.
STATUS.RESTART reads 1 until both markers have been taken. The tile
specification (section *Restart after a core reset*) shows why ``fill_first``
alone cannot find the start of the next load.

Fill row formats
~~~~~~~~~~~~~~~~

Byte j of a row is ``fill_data[8j+7:8j]``. Features and weights are signed
INT8.

===========  ===========================================================================
Load         Row i of the load
===========  ===========================================================================
LOAD_FEAT    Feature row {half, A+i}. Byte j is feature j.
LOAD_WEIGHT  Weight buffer row A+i. Byte j is element j of that row (layout below).
LOAD_ADJ     Up to 24 adjacency entries. Entry e of the row is ``fill_data[10e+9:10e]``.
===========  ===========================================================================

The weight buffer rows hold the following.

==========  ==============================================================
Weight row  Contents
==========  ==============================================================
0 to 31     Projection matrix, row k holds W[k][0..31] (byte j is W[k][j])
32 + 2r     Source attention vector a_src of relation r (r = 0 to 3)
33 + 2r     Target attention vector a_tgt of relation r
40 to 63    Writable, not used
==========  ==============================================================

An adjacency entry has the neighbor's row offset in bits [7:0] and its
relation (0 to 3) in bits [9:8]. A LOAD_ADJ of E entries takes ceil(E/24)
rows. Entries past E in its last row and bits [255:240] of each row are
ignored. For example, a LOAD_ADJ of 50 entries takes three rows, and only
entries 0 and 1 of the third row are kept.

Result stream
~~~~~~~~~~~~~

``res_data`` holds one result row, byte j being output feature j as signed
INT8. Rows come in descriptor order: one for each valid VERTEX (all zeros when
its entry count is 0) and one for each source row of a valid PROJECT, in row
order. Bad descriptors give no row. ``res_valid`` stays high until the row is
taken, and any amount of back-pressure on ``res_ready`` is allowed. It stops
the gather without losing or reordering rows.


AXI4-Lite port
--------------

The port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data on
``cfg_clk``. It performs one write and one read at a time. A write needs both
its address (AW) and its data (W), which may arrive in either order or
together. Once both are taken the register is written and the B response
follows. The next AW and W can be taken while that response waits, but the
next write is performed only after the response has been accepted. Reads work
the same way with AR and R. The number of cycles from request to response is
not fixed, so a testbench waits for the valid.

========  =====  =============================================================
Response  Code   When
========  =====  =============================================================
OKAY      2'b00  Aligned address listed in the register map
SLVERR    2'b10  ``addr[1:0]`` not zero, or an address not in the register map
========  =====  =============================================================

An access that gets SLVERR also sets ERROR.AXI_ERROR. A write that gets SLVERR
changes nothing, and a read that gets SLVERR returns 0. A write to a read-only
register is ignored and gets OKAY. ``axil_wstrb`` selects the bytes of a write
for all writable registers. A byte whose strobe is low is left as it was,
which for ERROR means its bits are not cleared and for CONTROL means bit 0 has
no effect unless ``axil_wstrb[0]`` is set.


Register map
------------

Unused bits read 0 and ignore writes.

The map has three versions, told apart by ID[15:8]. Version 0x01 is that of
releases 1.0 and 1.1. Version 0x02, releases 1.2 and 1.3, adds FILL_WAITS and
RESULT_WAITS and changes nothing else. Version 0x03, release 1.4, adds
STATUS.RESULT_VALID and changes nothing else. The column *From* gives the
first version that has a register or field.

=======  ============  ======  ==========  ====  ===========================================================================
Address  Name          Access  Reset       From  Fields
=======  ============  ======  ==========  ====  ===========================================================================
0x000    ID            RO      see fields  0x01  [31:16] 0x4847, [15:8] map version (0x01, 0x02 or 0x03), [7:0] LANES (0x10, 0x20 in hga_tile32)
0x004    CONTROL       WO      0           0x01  [0] write 1 to clear NEIGHBORS, CYCLES, CONFLICTS, MAX_LATENCY and, from version 0x02, FILL_WAITS and RESULT_WAITS. Reads 0.
0x008    STATUS        RO      see text    0x01  [0] BUSY, [1] LOAD_OPEN, [2] CORE_RESET, [3] RESTART, [4] RESULT_VALID (from 0x03)
0x00C    ERROR         W1C     0           0x01  [0] BAD_DESC, [1] RING_OVERFILL, [2] FILL_FIRST, [3] AXI_ERROR
0x010    SLOPE         RW      0x33        0x01  [7:0] LeakyReLU slope for negative scores, unsigned, in units of 1/256
0x014    SCORE         RW      0x08        0x01  [4:0] score shift
0x018    REQUANT       RW      0x0000      0x01  [4:0] vertex result shift, [12:8] projection result shift
0x020    BETA0         RW      0x3F800000  0x01  FP32 weight of relation 0
0x024    BETA1         RW      0x3F800000  0x01  FP32 weight of relation 1
0x028    BETA2         RW      0x3F800000  0x01  FP32 weight of relation 2
0x02C    BETA3         RW      0x3F800000  0x01  FP32 weight of relation 3
0x040    NEIGHBORS     RO      0           0x01  Neighbor rows gathered
0x044    CYCLES        RO      0           0x01  Core cycles with STATUS.BUSY set
0x048    CONFLICTS     RO      0           0x01  Core cycles in which a ready gather request was held back by a fill write
0x04C    MAX_LATENCY   RO      0           0x01  [3:0] largest request-to-operand latency of TARGET, NEIGHBOR and PROJ_ROW requests, in core cycles. EMPTY requests are not measured.
0x054    FILL_WAITS    RO      0           0x02  Core cycles in which the tile was ready for a fill beat and none was offered (below)
0x058    RESULT_WAITS  RO      0           0x02  Core cycles in which a result row was offered and not taken (below)
=======  ============  ======  ==========  ====  ===========================================================================

At 16 lanes ID reads 0x48470110 in version 0x01, 0x48470210 in version 0x02
and 0x48470310 in version 0x03, and at 32 lanes 0x48470120, 0x48470220 and
0x48470320. In versions 0x01 and 0x02 STATUS[4] reads 0. In version 0x01 the addresses
0x054 and 0x058 are unmapped: they get SLVERR like every other address not in
the map, 0x050 among them in both versions.

STATUS.BUSY is 1 while a descriptor waits in the task input buffer or for its
turn to issue, while a load is open, or while an issued task has not yet
passed its last result row to the result output stage. The result output
stage is the result assembly register and the output register, so BUSY can
read 0 with a row in each. STATUS.LOAD_OPEN is 1
while a load is open. STATUS.RESTART is 1 while the task stream waits for its
RESTART descriptor or the fill stream for its marker beat. STATUS.RESULT_VALID
is ``res_valid`` as the port shows it in the core cycle that ends at the edge
at which the read takes its data, and 0 while the core domain is in reset
(see *Resets*).

STATUS.BUSY falls once the last result row has reached the result output
stage, and that row can wait there behind ``res_ready`` for any time. The tile
is empty when a single read of STATUS returns BUSY = 0 and RESULT_VALID = 0.
Software that wants every result row out of the tile, before a core reset or
before it reads RESULT_WAITS as a final count, waits for that read. A read
with BUSY = 0 and RESULT_VALID = 1 means that a row still waits at the
output. Before version 0x03 STATUS cannot tell these two cases apart.

NEIGHBORS, CYCLES and CONFLICTS are 32-bit counters that wrap around. They and
MAX_LATENCY belong to the core domain and are cleared by a core reset and by
CONTROL[0]. The throughput figure of the workload run is NEIGHBORS divided by
CYCLES.

Wait counters (version 0x02)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FILL_WAITS and RESULT_WAITS tell which stream held the tile up. Each counts
core cycles from what the ports show at the rising edge of ``core_clk`` that
ends the cycle, so that a testbench on the ports can count it exactly:

* FILL_WAITS counts a cycle in which ``fill_ready`` is high and
  ``fill_valid`` is low, once the restart phase is over, that is, in every
  cycle after the edge at which the restart phase took its marker beat. The
  cycles of the restart phase are not counted: the tile is dropping what the
  router held from before the reset, and a wait there is no shortage of rows.
* RESULT_WAITS counts a cycle in which ``res_valid`` is high and
  ``res_ready`` is low.

Outside the restart phase, ``fill_ready`` follows STATUS.LOAD_OPEN one cycle
late, and is low while the fill input buffer is full. It is also high in the
two cycles after the edge that took the marker beat. A load stays open after
its last row has been taken until the fetcher has written that row, or, for a
LOAD_ADJ in drop mode, until the edge that takes its last row. The cycles in
which ``fill_ready`` is still high after the last row count too, the cycle
after the load closes among them, because from the ports the tile is ready:
a beat sent then is taken and waits in the buffer for the next load. The
cycle in which the next load opens is not counted, since ``fill_ready`` rises
only after it.

Both counters count whatever STATUS.BUSY shows. A result row held back by
``res_ready`` is counted also after the tile has gone idle behind it, so
RESULT_WAITS can exceed CYCLES, and FILL_WAITS counts the two cycles after a
marker beat on an idle tile.

Both are 32-bit counters that wrap around, belong to the core domain and are
cleared by a core reset and by CONTROL[0] exactly as NEIGHBORS, CYCLES and
CONFLICTS are. A clear acts at the first core edge after the edge at which the
write's B response is raised: an event in the cycle that this edge ends is
lost, and events in later cycles count. A clear whose B response has been
raised always acts, also when a cfg reset follows, because the cfg logic that
raised the response is still out of reset in the next core cycle. A core
reset clears them at edges k+3 to m+2 of *Resets*, and a read whose data is
taken at one of those edges returns 0. Since ``fill_ready`` and ``res_valid`` are low after edge k+2 until
edge m+3, the first cycle that can count after the reset ends at edge m+4,
and FILL_WAITS counts nothing until the marker beat has been taken. A cfg reset
leaves both as they were. A read returns the count of the cycles that ended
before the edge at which ``axil_rvalid`` rises.

For software, a layer limited by the tile's own gather shows few waits of
either kind, one limited by the router's fill rows shows FILL_WAITS growing
with CYCLES, and one limited by the write-back block shows RESULT_WAITS doing
so. A cycle can count in both.

ERROR reads the OR of the bits of both domains. BAD_DESC, RING_OVERFILL and
FILL_FIRST are set by the core domain and cleared by a core reset. AXI_ERROR
is set by the register domain and cleared by a cfg reset. Writing 1 to a bit
clears it. When an error event and a clear of the same bit happen in the same
cycle, the bit stays set.

The effect of a write, including CONTROL[0] and the clearing of core error
bits, is visible to any read whose address is taken after the write's B
response has been accepted.


Errors
------

====================================================  =============  ====================================================================================
Condition                                             Bit            Outcome
====================================================  =============  ====================================================================================
Unknown opcode, or a field outside its valid range    BAD_DESC       Descriptor dropped when it reaches issue. It takes no fill rows and gives no row.
VERTEX with more entries than the ring has unclaimed  BAD_DESC       Same as above. The ring is left as it was.
LOAD_ADJ that could never fit in the ring             RING_OVERFILL  Issues in drop mode once no load is open. Its ceil(E/24) rows are taken and dropped.
``fill_first`` inside an open load                    FILL_FIRST     Row taken as the next row of the load
``fill_restart`` outside the restart phase            FILL_FIRST     Beat taken and dropped while a load is open
Misaligned or unmapped AXI4-Lite address              AXI_ERROR      SLVERR, as under *AXI4-Lite port*
====================================================  =============  ====================================================================================

The range rules for each descriptor and the ring rule for VERTEX and LOAD_ADJ
are in the tile specification. The tile does not stop on an error. Later
descriptors and rows are handled normally, so the host can check ERROR after a
batch. The host must not send fill rows for a bad load descriptor, since they
would go to the next load.


Where requests meet
-------------------

This section lists the places where two requests can reach one address or
resource, and what is seen there.

Fill write and gather read on one feature bank
   Each bank has one port. A fill segment is written in a cycle when the
   gather does not read its bank, and after a long wait it takes the bank and
   holds the gather back for one cycle, which is counted in CONFLICTS. The
   segment buffer and its aging rule are in the tile specification (section
   *Feature banks and arbitration*). The results do not depend on who wins,
   because a LOAD_FEAT and the tasks that read its half never overlap, and
   the two halves use different words of each bank.

Adjacency write and fetch read on the ring
   The fetcher's read wins and the write goes one cycle later. The fetcher
   reads only entries that have been written, and a LOAD_ADJ writes only
   slots whose entries have been read. This holds also when the writer
   rewrites a partly filled word of a nearly full ring (tile specification,
   section *Adjacency ring and weight buffer*). An entry is therefore always
   read with the value its load gave it, and only timing is affected.

LOAD_WEIGHT and reads of the weight buffer
   A task uses the weights and attention vectors of every LOAD_WEIGHT before
   it in descriptor order and of none after it. A LOAD_WEIGHT waits for the
   earlier tasks to finish and the later tasks wait for it, so a PROJECT or
   VERTEX sent right after a LOAD_WEIGHT sees the new rows.

AXI4-Lite write and read of one register
   When the AR handshake happens at the same edge as the later of the AW and
   W handshakes, with no earlier response waiting, the read returns the value
   from before the write. A read whose AR handshake comes after the write's B
   handshake returns the new value. For a read between those two points the
   order is free.

Core registers while the core domain is in reset
   The AXI4-Lite port keeps working. Reads of STATUS, the counters and the
   core error bits return their reset values, with STATUS.CORE_RESET set.
   CONTROL[0] and clears of core error bits have no effect. Accesses
   get OKAY as usual. STATUS reads 0x004 (CORE_RESET alone), and RESTART
   reads 1 from edge m+3 until both markers have been taken.

Configuration writes while busy
   Software may write SLOPE, SCORE, REQUANT and BETA0 to BETA3 at any time,
   and the register changes at once. Every VERTEX or PROJECT runs with the
   register values present when it issued, so a task sent after a write's B
   response has been accepted uses the new value. A task whose values differ
   from those of the tasks in flight issues only after they are done
   (configuration rule in the tile specification, section *Ordering of loads
   and tasks*), which costs time but never changes a result.

Resets of one domain while the other runs
   A core reset leaves the register file as it was. A cfg reset leaves the
   core's work, its counters and its error bits as they were. Tasks that issue
   after a cfg reset has acted copy the reset values of the configuration
   registers, under the same rule as after a configuration write.


Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each passes
through three flops in its domain, and the first feeds only the second. The
second flop's output clears the domain's ready and valid outputs, and the
third resets its logic, so no port takes a transfer while the logic behind it
is in reset. A reset must be held low for at least two edges of its clock.

Edges below are counted on the domain's clock. Edge k is the first rising edge
that samples the reset input low, and edge m is the first that samples it high
again.

=======================================  =========  ====================
Event                                    Edge       Latency
=======================================  =========  ====================
Last transfer that can complete          k+2        2 cycles after entry
Ready and valid outputs low              after k+2  2 cycles after entry
Logic reset                              k+3        3 cycles after entry
Logic running, ready outputs may rise    after m+3  3 cycles after exit
First transfer that can complete         m+4        4 cycles after exit
=======================================  =========  ====================

For the core domain, the ports held low are ``fill_ready``, ``task_ready`` and
``res_valid``. For the register domain they are ``axil_awready``,
``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid``.

A fill row or descriptor taken at edge k+2 is accepted and then dropped with
the rest of the core's work. A result row taken at edge k+2 is delivered
normally. On the AXI4-Lite port, a request taken at edge k+2 gets no
response, and a response accepted at edge k+2 is complete.

A testbench that holds valid high through a reset sees its first transfer at
edge m+4. For example, if ``core_rst_n`` rises between core edges 99 and 100,
then m is 100, ``fill_ready`` and ``task_ready`` can be high after edge 103,
and a descriptor and a fill row held valid are taken at edge 104.

Core reset alone
~~~~~~~~~~~~~~~~

The core drops all its work: descriptors in the input buffer and waiting to
issue, the open load, tasks in flight, result rows not yet taken, the contents
and pointers of the adjacency ring, the counters and the core error bits.
Afterwards the feature rows, the weight rows and the attention vectors are
undefined, because a load may have been cut short and the attention unit's
copies of its vectors belong to the core domain. The host loads them again
before it sends tasks that use them. The register file is unchanged. After the
reset both streams are in the restart phase described under *Fill stream*,
so descriptors and rows that the router still sends from before the reset
are taken and dropped until the host's RESTART descriptor and marker beat.

A read takes its data at the edge at which ``axil_rvalid`` rises. If that is
a core edge from k+3 to m+2, STATUS.CORE_RESET reads 1 and the core registers
read their reset values. At any other edge CORE_RESET reads 0.

A result row that waits at the output when a core reset starts is dropped:
``res_valid`` falls after edge k+2 unless the row was taken at k+2, and the
row never leaves afterwards. STATUS.RESULT_VALID shows the row in reads that
take their data at edges up to k+2 and reads 0 from k+3 on, also after the
reset, until the first result row of a new task.

Cfg reset alone
~~~~~~~~~~~~~~~

The register file returns to its reset values and ERROR.AXI_ERROR is cleared.
Requests and responses in progress on the AXI4-Lite port are lost. The core
keeps running with the configuration copies it holds, and its counters and
error bits are unchanged.
