Design review
=============

The architecture plan was reviewed before any design work, by working concrete
cases through it and recomputing its budgets. Findings are grouped as ordinary
operation (O), limits, errors and mode changes (L), and budgets (B). Each fix
below is part of the tile specification. Findings that turned out to be one
fault are listed once and referred to from the other id.

Bench runs are named by their plusarg (``test=NAME``). Flow runs are the
records in ``runs/``. Besides the runs named in the tables, the bench has
``test=reconfig``, which writes the configuration registers while tasks are in
flight and checks that every task uses the values present at its issue.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - With the drain at two lanes a cycle, four relations of degree 8 gave
       0.50 neighbors a cycle and degrees 32, 4, 32, 4 gave 0.71, both under
       0.75. The workload's degree distribution was not stated.
     - At 32 lanes the drain takes four accumulators a cycle, so a run takes
       at least 8 cycles. At 16 lanes two a cycle give a floor of 16 cycles,
       the time of eight requests there too (D4). Workload degrees are
       uniform from 4 to 32.
     - ``test=workload`` (neighbors per cycle), ``test=skewed``
   * - O2
     - serious
     - A VERTEX named no half, so a LOAD_FEAT could rewrite row 300 segment by
       segment while a vertex gathered it.
     - VERTEX and PROJECT carry a half bit, and the half rule keeps loads and
       reads of one half apart.
     - ``test=halfswap``, ``test=workload``
   * - O3
     - serious
     - Nothing made a task wait for an earlier LOAD_WEIGHT. A PROJECT right
       after one used the old matrix for its first rows, and both used the
       single-port buffer in one cycle.
     - A VERTEX or PROJECT waits until every earlier LOAD_WEIGHT has written
       its last row.
     - ``test=project``
   * - O4
     - serious
     - LOAD_ADJ counted rows. Degrees 5, 9, 12 and 7 loaded 48 entries for 33,
       and the next vertex read the 15 unused slots as neighbors.
     - LOAD_ADJ gives an entry count, and the unused part of its last row is
       dropped.
     - ``test=edges``
   * - O5
     - serious
     - A BF16 significand (128 to 255) read as an INT8 operand is negative, so
       a weight of 1.0 multiplied as -128.
     - The lane multiplier is signed 9 x 8. Projection weights are
       sign-extended.
     - ``test=edges`` (weights of 1.0 and of the largest significand), mutants
       on ``hga_mac``
   * - O6
     - serious
     - With 17 to 31 lanes some lanes hold two features, so every row takes two
       cycles. At 24 lanes the rate is 0.47 against a scaled target of 0.56.
     - LANES is 32 or 16, whichever synthesizes nearer 52,000 cells. That is
       16, where each lane holds two features and takes a row in two cycles.
     - ``runs/first-synthesis.rst`` (counts at 32 and 16 lanes),
       ``test=workload`` at 16 lanes (0.458, 0.916 scaled)
   * - O7
     - minor
     - A relation with no entries never ended, and its weight sum of 0 gave an
       infinite reciprocal and NaN in the vertex sum.
     - A run ends where the relation field changes, absent relations are
       skipped, and E = 0 gives a zero row.
     - ``test=edges``
   * - O8
     - as B2
     - Found as part of B2.
     - See B2.
     - See B2.
   * - L1
     - serious
     - LOAD_ADJ 512, LOAD_ADJ 512, LOAD_FEAT and VERTEX left every stream
       waiting on another.
     - Ring space rule, and drop mode with RING_OVERFILL for a LOAD_ADJ that
       could never fit.
     - ``test=overfill``
   * - L2
     - as O3
     - Found as part of O3.
     - See O3.
     - See O3.
   * - L3
     - serious
     - With a two-flop synchronizer, ``fill_ready`` stayed high for three edges
       after ``core_rst_n`` fell, and a row taken at the edge where the reset
       acted was lost.
     - The synchronizer has three flops. Ready and valid outputs clear from
       its second stage, one cycle before the third resets the logic. The
       interface gives entry and exit latencies.
     - ``test=reset_core``, ``test=reset_cfg`` (ready low after edge k+2,
       first transfer at m+4)
   * - L4
     - serious
     - A core reset during a 64-row load dropped the load while the router sent
       the 24 remaining rows, which then fed the next loads and shifted every
       later fill.
     - ``fill_first`` marks the first row of each load, and one inside an open
       load sets FILL_FIRST. Resynchronizing on it after a core reset proved
       not enough (S2), so the streams now restart on markers.
     - ``test=reset_core``
   * - L5
     - serious
     - With ``res_ready`` held low, the next relation end found the single
       shadow copy still full, and rows already past the banks were lost or
       added to the wrong relation.
     - A vertex's first request waits for a result credit, and run ends are
       kept a drain apart (16 cycles at 16 lanes, 8 at 32). Because the drain
       never stalls, the shadow credit is this spacing counter in the fetcher.
     - ``test=stalls``
   * - L6
     - minor
     - A cfg_clk of 1,887 ps puts its edges 1 ps off core_clk's and breaks
       every cross-clock path.
     - cfg_clk is created at twice core_clk's period with aligned edges.
     - ``runs/placed-timing.rst`` (func mode, both clocks)
   * - B1
     - serious
     - With the macro pins on a short side they could not face the pair
       channels, and the weight buffer did not fit the south half with its
       halo.
     - The LEF's pins are on the long west side. Macros stay R0 or MY in
       mirrored pairs, and the weight buffer stands at the centre.
     - ``runs/floorplan-check.rst`` (orientations, pin sides)
   * - B2
     - serious
     - Counted from the bank request rather than the grant, the gather took 5
       cycles. The 0-to-1 and 3-to-4 wires are as long as the crossbar's, so
       the spare stage did not exist.
     - Edge 0 is the request register and arbitration is combinational in that
       cycle. All three long wires must close in one cycle at placement. The
       tile measures request to operand.
     - ``runs/placed-timing.rst`` (the three long wires),
       ``test=workload`` (gather latency)
   * - B3
     - as O6
     - Found as part of O6.
     - See O6.
     - See O6.
   * - B4
     - serious
     - About 550 bank wires from the outer pairs cross each inner bank, 84% of
       M6's 656 tracks over 42 um, with M1 to M4 blocked.
     - A horizontal channel of about 10 um between the bank row and the lanes,
       and M6 over the banks planned at 60% at most.
     - ``runs/first-route.rst`` (congestion, overflow and M6 use)
   * - B5
     - minor
     - 52,000 cells at 0.15 um^2 need 7,800 um^2, not 7,600, so the 340 x 97 um
       outline started at 46.5% before taps.
     - Start at 343 x 98 um until the first synthesis. The synthesized
       netlist now sizes the outline (die 378.97 x 108.27 um).
     - ``runs/floorplan-check.rst`` (utilization)
   * - B6
     - minor
     - The control unit's flops (input buffers, registered AXI4-Lite,
       configuration copies, counters) come to about 2,400 cells, not 2,000.
     - Carried into the expected count.
     - ``runs/first-synthesis.rst`` (count by unit)

The review also checked the macro area (7,525 um^2), the pin counts against
the edge thirds, the feature bank port use (about 4.1 of 8 a cycle), the
adjacency port use and the SLVT share estimate (about 20%), and found them
consistent. It could not check the IR drop or the SRAM derate, since the plan
then gave no strap pitch or access time. Both are now derived in the
specification (*Power grid* and *Timing budgets*) and are judged by the
sign-off IR and timing checks.


Second review
-------------

A second review worked four more cases through the plan after RTL freeze.
Each held against the plan as first written. Two were already closed by the
specification, and two needed changes.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With a shadow credit returned after the drain, a relation waits about 13
       cycles for it, and degree 18 runs at 0.60. With two credits and no
       spacing, degree 32 followed by degree 4 moves the second relation to the
       shadow copy while the first is still draining.
     - Already closed. The shadow credit is a counter that keeps run ends at
       least a drain apart, and every stage from request to shadow copy has a
       fixed latency, so no credit returns and no drain is overwritten. The
       throughput figures include the spacing.
     - ``test=shadow``
   * - S2
     - serious
     - Two LOAD_FEATs of 8 rows were taken and three rows of the first written
       when a core reset came. The router still sent 5 + 8 rows, and the
       second load's first row, with ``fill_first``, became the first row of
       the next load after the reset. Every later load was one load behind,
       with no error.
     - After every core reset both streams are in a restart phase. Descriptors
       are dropped until a RESTART descriptor and fill beats until a
       ``fill_restart`` marker, both sent by the host after the reset.
       STATUS.RESTART shows the phase. Fixed in the RTL after freeze.
     - ``test=reset_core`` (second core reset, with two loads and a
       waiting descriptor dropped), ``runs/review-cases.rst``
   * - S3
     - serious
     - The two clocks enter on different edges, and the accelerator can deliver
       them 30 ps apart while the tile's crossings had 8 ps of hold
       uncertainty. The Liberty views do not show these paths, so the
       accelerator's timing would not see the failure.
     - The pins may differ by 30 ps. The constraints add it to the uncertainty
       between the clocks (58 ps setup, 38 ps hold), and the timing views
       carry a max_skew check between the clock pins for the accelerator's
       timing.
     - Sign-off timing, both modes (``runs/third-signoff.rst``),
       ``make test-pin-skew``
   * - S4
     - serious
     - LOAD_ADJ 480, LOAD_ADJ 480 (dropped), ten VERTEX tasks of E = 96 and a
       LOAD_FEAT of the same half. The sixth vertex has no entries, and a
       fetcher waiting for them would stop both streams.
     - Already closed. A VERTEX with more entries than are unclaimed at issue
       is dropped with BAD_DESC and gives no row, so the fetcher only waits
       for entries that an accepted load will write.
     - ``test=overfill`` (second part)


Review of the narrower drain
----------------------------

After release 1.0 the fusion drain was narrowed to LANES/8 accumulators a
cycle, which is two at 16 lanes. The change was reviewed in the same way, by
working concrete cases through it: the shortest relation, result
back-pressure, a core reset in the middle of a drain, the credits, projection
rows, empty vertices, the factor's hold and the throughput. Those cases held,
and the findings concern what the change first left out.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Draining two accumulators a cycle removes about 6,700 cells
       (980 um^2) from the fusion unit. The frozen core would then be about
       43% full, under the floorplan check's lower bound of 45.5%, so the
       check in CI would fail.
     - The floorplan check now requires the core to equal the frozen
       outline and bounds the utilization from above at 46.5%, with no lower
       bound. Area recovered after freeze passes and a grown core fails. The
       new netlist fills 42.86% at the floorplan.
     - ``make check-floorplan test-check-floorplan`` on the placed netlist,
       ``runs/fuse-drain.rst``
   * - D2
     - moderate
     - The vertex sum read became a 16-to-1 multiplexer on a 4-bit group in
       front of the FP32 adder's compare. In the release that path had
       30 ps of setup slack at SS, second only to the factor multiply, and
       the change came with no timing plan.
     - The vertex sum is read a stage early, at stage 4, into a register of
       its own. That needs the previous run's write at stage 8 to come 5
       cycles before, and run ends are a drain apart. It costs 64 flops at
       16 lanes, and the read has about 260 ps of slack at placement.
     - ``make synth``, placed timing in ``runs/fuse-drain.rst``; sign-off 7
       meets setup at +20.1 ps, with the drain's leading-zero count, adder
       alignment and multiply as the worst paths (``runs/recovery-1.1.rst``)
   * - D3
     - minor
     - After the change the four-lane drain is built only at 32 lanes, and
       the 32-lane bench ran only the workload, skewed and conflicts cases,
       none of which has a projection row or an empty vertex.
     - The 32-lane bench also runs the shadow, project, stalls, edges and
       reset_core cases, and its shadow case must fail when run ends are
       half a drain apart.
     - ``make bench32 test-bench32``
   * - D4
     - minor
     - Statements of the specification and of O1, L5 and S1 became false at
       16 lanes: the drain length and spacing, the worked example of runs of
       degree 32, 4 and 1, the gap after a PROJ_ROW, the throughput formula
       and tables, and the sizes.
     - Rewritten for a 16-cycle drain at 16 lanes. In the worked example the
       degree-4 run is held 6 cycles and the degree-1 run 12. O1 keeps its
       fix at 32 lanes, where its failing case was.
     - ``test=shadow``, ``test=workload``
   * - D5
     - minor
     - The throughput estimate returned a result credit 26 cycles after a
       task's last request, where the RTL takes 38 (46 after the change), and
       spaced projection rows 32 cycles apart at 16 lanes instead of 64. A
       vertex of one short relation is bound by that loop, so the estimate
       was short for it.
     - The estimate takes the credit loop from the RTL (46 cycles at 16
       lanes, 37 at 32) and spaces projection rows by the lanes' weight step.
       The specification says when the two result credits bind.
     - ``make model``, and the estimate of the shadow case against the
       bench's busy cycles (1,423 against 1,451 at 16 lanes)

Review of the wait counters
---------------------------

Before the 1.2 ECO, the patch that adds FILL_WAITS and RESULT_WAITS was
reviewed against the requirements, the specification and the interface, by
working cases through the patched RTL cycle by cycle with a port-level model
of both counters: an event in the cycle of a CONTROL[0] clear, a wrap from
0xFFFFFFFD, a core reset and a cfg reset in mid-traffic, a read in the first
cycles after each reset, the restart phase with a load opened before the
marker and a marker held back by the router, back-pressure across the end of
a vertex, scan shift, the crossing of the read to ``cfg_clk``, and the rest of
the register map. The model matched the RTL after every core edge in 12 bench
cases and in a directed case of its own, and none of those cases showed a
fault in the counters. The findings concern the text, the tests and the
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - minor
     - The interface said that ``fill_ready`` is high while a load is open
       and that nothing counts between loads. It follows the load one cycle
       late: after a LOAD_FEAT of two rows closes, ``fill_ready`` stays high
       for one more cycle with no load open, and FILL_WAITS counts it, while
       the first cycle of the next load is not counted. A LOAD_ADJ in drop
       mode closes on its last row, not when the fetcher writes it.
     - The interface says that ``fill_ready`` follows STATUS.LOAD_OPEN one
       cycle late and that the cycle after a load closes counts, and gives
       the drop-mode close. The RTL is 1.1's and stays.
     - Every read of FILL_WAITS in the patched bench against its port count
       (``test=edges``, ``test=overfill``)
   * - E2
     - minor
     - The interface said that the counters split the busy cycles. With
       ``res_ready`` held low behind one empty VERTEX, CYCLES read 47 and
       RESULT_WAITS 109 after 100 cycles, and in ``test=stalls`` 214 result
       waits fell while STATUS.BUSY was low.
     - The interface says that both count whatever STATUS.BUSY shows and
       that RESULT_WAITS can exceed CYCLES. Gating them by BUSY would keep
       a testbench from counting them at the ports.
     - ``test=stalls`` in the patched bench
   * - E3
     - serious
     - The first bench patch only expected version 0x02. A counter that
       counts in the restart phase, one that takes ``res_ready`` for its
       inverse and one that neither reset nor CONTROL[0] clears each passed
       ``test=stalls``, ``test=reset_core`` and ``test=workload``.
     - The bench patch counts both events at the ports and checks every
       read of 0x054 and 0x058 exactly, around the clear and both resets.
       Mutants of the new lines are planted by the ECO's sign-off.
     - ``eco/tb.patch``, the ``[[fault]]`` entries of
       ``signoff/hga_tile_eco.toml``
   * - E4
     - minor
     - The ECO's first sign-off configuration had no ``[frozen]`` table and
       no targets of its own, dropped the three planted faults of 1.1, and
       called the reset synchronizers two-flop where they have three.
     - The configuration has the ``[frozen]`` table with the 1.1 database
       as start, the ECO's goals, the 1.1 faults planted before the patch is
       applied, and the right stage count.
     - ``signoff run signoff/hga_tile_eco.toml``
   * - E5
     - minor
     - The integration notes and the specification say that every port is
       registered at the pin. After the patch ``fill_valid`` and
       ``res_ready`` each enable 32 counter bits through one gate, some
       160 um from their pins. No budget breaks: the review estimated
       180 ps of slack at SS.
     - Both documents state the exception. The RTL stays, since a register
       at each pin would move every edge of the counters' definition by one.
     - Sign-off timing of the ECO's layout in both modes and the port skew
       check


Since release 1.3 the patched bench of E3 is the locked bench, and the faults
of E3 and E4 stand in ``signoff/hga_tile.toml``.


Review of the 1.3 base layout
-----------------------------

Before the 1.3 layout was built, the proposed floorplan, spare cells and map
version cells were reviewed against the requirements and the specification,
on a trial layout of the proposed flow. The cases were the wire lengths and
M6 tracks of the bank buses, the weight row and the shadow drain in the new
row, hold at the fill and task inputs, a metal-only fix in the control unit
and one beside MAC lane 15 that each need an inverter, a two-input gate and
a register, a change of the map version from 0x02 to 0x03 by metal and vias
alone, scan shift with the spares present, and utilization. The pins and
outline equalled 1.2's, the bank buses, the weight row, the gather path and
the result row had 250 to 700 ps of slack, the metal change of the version
needed only M2 and V1, and the spares took 0.33% of the core.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - The lane clusters of spare cells were never made: the cells' names
       carry escaped brackets (``u_mac.g_lane\[15\]``), which the script's
       pattern missed, so lanes 3, 8 and 9 had no cluster within 21 to
       35 um.
     - The pattern takes the escaped form, and the stage stops when the MAC
       array has cells but no lane is found.
     - ``make spare-report``: 16 ``mac_lane`` clusters
   * - R2
     - medium
     - With R1 fixed, the report read the lane clusters' ties as spares and
       failed a correct layout 64 times.
     - Ties are recognised first, by name.
     - ``make spare-report`` and ``test-spare-report``
   * - R3
     - medium
     - After the metal change of the version from 0x02 to 0x03 the report
       stopped on the tie whose output was now open, and would have flagged
       the new driver.
     - Each bit has a tie-high and a tie-low cell in the RTL, and the
       report takes whichever drives the bit and checks that the other is
       open, beside it and of the other value. It prints the version.
     - ``make spare-report`` (Map version 0x02) and its bad input without
       a pair
   * - R4
     - medium
     - A fix that clocks a spare flop failed the scan check, which judged
       spare flops by name, and nothing said how to stitch one in.
     - The check judges a flop by its clock: an unclocked flop must have
       its scan input tied, and a clocked one is a chain flop. The
       specification gives the stitching steps.
     - ``make check-floorplan``
   * - R5
     - low
     - M6 over the weight buffer was 53.1% of all tracks but 60.4% of those
       that the M6 power straps leave free, and the global routing
       adjustment let the router use 70% of the plan's count.
     - M6 use is counted against the free tracks, the adjustment is 30%,
       and ``make check-m6`` fails above 60%.
     - ``make check-m6`` and ``test-check-m6``
   * - R6
     - low
     - The bank channels were sized for the bank read registers, but every
       read register sat with the crossbar in the centre and the channels
       were 0.3 to 2.5% filled.
     - The specification says where the read registers sit (82 ps of wire
       from the SRAM, over 500 ps of slack) and sizes the channels for the
       halos and hold buffers. No region is added.
     - Sign-off timing
   * - R7
     - low
     - The report named the nearest leaf of any clock for each spare flop,
       and gave cfg_clk leaves for the control clusters, where a core fix
       needs core_clk.
     - The report gives the nearest free-running leaf of each clock.
     - ``make spare-report``
   * - R8
     - low
     - With the 1.2 pins, 120 fill pins lie under the weight buffer and 93
       under bank 3, and global routing has its tightest spot (26 of 25
       tracks) where their wires leave the strip below the row at the
       weight buffer's east corner.
     - None: the pins cannot move, and detailed routing finishes there
       with no violation. The run record keeps the overflow figure.
     - Router DRC of the final layout, sign-off DRC


Review of the 1.3 clock structure
---------------------------------

The clock structure of release 1.3 (no gate moves, the SRAM clocks' climb,
the fill and task gates clocked early, the cfg_clk root delay) was reviewed
on the routed trial layout of the same flow. The cases were the insertion of
gated and ungated registers at SS and FF and the paths between gate groups,
hold and setup at the fill and task inputs and onward into the weight buffer,
the SRAMs clocked early, the crossings between the clocks, the port registers
at every corner, scan shift, clock slew and the pad buffer ahead of the fill
skid gate. Every timing case held: hold between gate groups 12.8 to 28.9 ps
at FF, fill inputs 12.9 ps at FF, SRAM read paths 393 to 675 ps of setup at
SS, crossings 15.7 ps of hold at FF, port registers 13.3 ps (SS) and 12.0 ps
(FF) from the mean against 47.2, clock slew 39.6 ps at the flip-flops at TT,
and the pad buffer on the tree's rules and placed legally.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The clock report's flip-flop skew counted 104 of 14,251 flip-flops:
       it looked instances up by their plain names, which the database only
       finds escaped when they hold brackets. It read 16.5 ps at SS where
       the flip-flops span 31.8 ps (FF 15.3 against 26.8 ps).
     - The report tells flip-flops from SRAMs by their library cell and
       fails when flip-flops and SRAMs do not add up to the sinks. The cell
       class report strips the escapes before it looks up cfg registers.
       The tree stage runs in the router, which finds both forms.
     - ``make clock-report`` (31.8 ps) and ``test-clock-report``
   * - C2
     - low
     - The specification budgeted 55 ps of setup at an SRAM and a 10%
       derate of its view, but the constraints derate only its delays, so
       its 50 ps setup and hold apply as they are at SS and FF. The ring's
       address hold at FF, 11.1 ps, rests on that typical figure.
     - The specification states what is derated and that the SRAM checks
       are estimates. The constraints stay.
     - Sign-off timing, noted as an estimate
   * - C3
     - low
     - The specification said that the SRAMs are clocked 40 to 75 ps early,
       but the adjacency ring is clocked at the mean.
     - The text gives 36 to 75 ps for the banks and the weight buffer and
       the mean for the ring.
     - The tree stage's log and ``make clock-report``
   * - C4
     - low
     - The specification said that a move of the fill gate keeps setup from
       getting worse and the port registers within the window, but the code
       accepts any worst setup at or above the smaller of its value and
       zero, and checks the port registers at SS on the placement estimate
       only.
     - The specification states the rules as coded; the sign-off holds the
       port registers at every corner.
     - ``reports/cts_input_gates.rpt``, sign-off clocks check
   * - C5
     - low
     - The specification called the tree LVT, but the repair after the
       tree gave 49 of the 74 clock gates their SLVT twins.
     - The specification says so. No skew fails from it.
     - SLVT share check


Review of the 1.4 metal fix
---------------------------

Before release 1.4 landed, its RTL patch (STATUS.RESULT_VALID and map version
0x03), the metal patch and the spare mapping were reviewed against the
requirements, the specification and the interface, on a trial run of the fix
stage. The reset and read cases were worked through the patched RTL cycle by
cycle and run on the simulator with the patched bench at 16 and 32 lanes. The
trial layout was timed in OpenROAD with the project's settings and the trial
sign-off's parasitics, against the 1.3 layout with its own, and the sign-off
ran its frozen, structure, LVS and DRC checks on it besides the slack,
electrical, clock and routing checks of the trial's run. The fix takes a
BUFx2 beside the res_valid flop, an OR2, a NOR2 and an AO22 beside the read
data multiplexer and the tie-high of ID[8], and adds 266 um of wire (M2 12,
M3 30, M4 187 and M5 34 um) on 14 nets. The design's worst setup (+33.6 ps
at SS) and hold (+10.6 ps at FF) are those of 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - The fix's sign-off fails its frozen check on the trial layout with
       "1 frozen.except names that match no change: _2781_". The exception
       list is written from all 14 changed nets, but the one new via of
       ``_2781_`` lands on the B pin of ``spare_ctrl0_or2_7``, where the tie
       net had a via of its own, so M1 does not change for that net.
     - ``flow/eco_frozen.py`` lists a net only when one of its VIA12 places
       is new or gone between the 1.3 DEF and the fixed DEF (13 nets on the
       trial), and the committed list is written again. F2 takes ``_2781_``
       out of the change as well.
     - Sign-off frozen check of the fixed layout, and its ``[[rebuilt]]``
       comparison of the list
   * - F2
     - low
     - The core_up term of bit 4 is redundant. The res_valid flop is cleared
       at each edge after a cycle in which the arm stage or the last stage of
       the core reset synchronizer was low, and core_up is the last stage,
       which is the arm stage one edge later. With ``scan_en`` low, res_valid
       high after any edge implies core_up high, so dropping the term is an
       equivalent mutant. On it, the reset_core and result_reset runs and the
       project and result_hold runs pass with the same STATUS reads. The
       planted fault ``result_valid_unmasked_in_reset`` is a copy of
       res_valid that only the logic reset clears, not this mutant, and the
       bench catches it at k+3. In the layout the term costs the OR2 and
       43.7 um of new wire on the synchronizer's last stage (``_2781_``,
       0.1 um in 1.3). Its load rises from 1.2 to 8.5 fF and its slew from
       27.8 to 114.4 ps at SS, which takes 62 ps from every core reset path
       (worst 240.1 to 177.9 ps) and 110 ps from the read data register of
       bit 4 (502.4 to 392.6 ps).
     - The RTL patch reads bit 4 as ``st_res_valid`` alone, with a comment
       that res_valid falls at the edge at which core_up falls and rises only
       after core_up has risen. The
       metal patch drops ``eco_status_masked_n``, so the NOR2 takes the
       STATUS decode and the buffered res_valid, and the OR2 forms the OR in
       place of the AO22. That takes three spares, leaves the synchronizer
       alone and changes 11 nets. The ``nets_rerouted`` goal follows.
     - ``test=result_reset``, ``test=result_hold``, ``make fix-equiv``,
       sign-off timing
   * - F3
     - low
     - No run resets the cfg domain alone while a row waits at the output.
       ``test=reset_cfg`` makes two STATUS reads, neither with RESULT_VALID
       set. The RTL holds: with a copy of the patched bench that resets cfg
       for four cfg cycles while the last row of result_hold's second batch
       waits, the first read after the reset returned 0x10 and the run
       passed.
     - ``eco/tb.patch`` adds that step to ``test=result_hold``, expecting
       STATUS 0x10 in the first read after the cfg reset.
     - ``test=result_hold``
   * - F4
     - low
     - At 32 lanes the patched RTL gives ID 0x48470320 and the same STATUS
       bit. Its 32-lane build with the patched bench passed reset_core then
       result_reset, project then result_hold, and conflicts, which read
       LANES 0x20 beside version 0x03. Nothing in the Makefile runs these,
       because ``make bench32`` runs the 1.3 RTL and bench and ``make
       eco-bench`` only 16 lanes. The metal fix exists only on the 16-lane
       database, so a 32-lane 1.4 is a new synthesis of the patched RTL.
     - A 32-lane run of the patched RTL and bench with those three cases
       beside ``make eco-bench``. The README's notes on 1.4 say that the
       32-lane build has the change in its RTL only.
     - The new 32-lane runs
   * - F5
     - low
     - No antenna check judges the new wires. ``check_antennas`` in the
       finish step gives an empty report and the sign-off marks antennas
       N/A, both because the kit has no antenna rules, and a metal fix can
       add no diode. As an estimate, the review traced for each gate input
       the metal that reaches it before the next layer joins it to a driver.
       The worst is 23.3 um of M4 at ``spare_ctrl0_or2_7/B`` (``_2781_``),
       then 13.9 um on ``u_ctrl._1113_``. The 105.8 um of M4 on
       ``eco_res_valid_n`` reaches the NOR2 only through M5, which also
       joins the buffer. In 1.3, 51 of 60,528 signal nets have more gate-only
       M4 than 23.3 um, up to 74.0 um.
     - None in the layout, and F2 removes the worst wire. The fix's run
       record says that antennas are unchecked for want of rules and gives
       these lengths instead of quoting the empty report.
     - This review's estimate, sign-off antenna check (N/A)
   * - F6
     - none
     - Reads at the edges where res_valid rises and falls. Bit 4 comes from
       the res_valid flop in the core cycle that ends at the read's data
       edge, so a read at the rising edge returns 0 and one at the falling
       edge 1, as the interface states. The bench checks every STATUS read
       against the port (11 at a change of res_valid in result_hold). On the
       trial the path over the buffer, NOR2, AO22 and AO32 has 567.8 ps of
       setup at SS and 62.7 ps of hold at FF, after the 58 and 38 ps of
       uncertainty between the clocks, with 138.8 um of wire (M4 105.8, M5
       32.0 um) and 125.8 ps of slew at the BUFx2 against 320 ps.
     - Holds.
     - ``test=result_hold``, sign-off timing
   * - F7
     - none
     - Reads at the core reset edges with a row held return 0x10 at k to
       k+2, 0x04 at k+3 and at m to m+2, and 0x08 (RESTART) at m+3 and m+4,
       and a row taken at k+2 reads 0x10 at k+2, as the interface (section
       *Core reset alone*) states, at 16 and 32 lanes.
     - Holds.
     - ``test=result_reset``
   * - F8
     - none
     - Paths that the fix loads more, 1.3 against the trial at SS and FF.
       The buffer stands 16.6 um from the flop, so the flop's net grows from
       4.0 to 20.7 um and the ``res_valid`` port goes from 372.0 to 352.1 ps
       of setup (hold 62.1 to 70.9 ps). ``u_ctrl._1113_`` goes from 1,350.9
       to 1,345.2 ps (hold 92.2 to 94.1 ps) and ``u_ctrl._2710_`` from 45.8
       to 57.7 ps of hold. The synchronizer's last stage is in F2.
     - Holds.
     - Sign-off timing and electrical checks of the fixed layout
   * - F9
     - none
     - After the swap of ID[8] the TIELO drives ``u_ctrl._1134_`` with its
       own pin alone and no wire, as every open tie and spare output of 1.3
       does. Its one load moved to the TIEHI's net, 0.3 um on M2 and M3. The
       sign-off LVS (metal and vias traced to the pins, since the kit has no
       deck) and structure checks pass, and the spare report reads 0x03
       from the ties.
     - Holds.
     - Sign-off LVS and structure checks, ``make fix-spare-report``
   * - F10
     - none
     - Scan shift. The used spares are combinational and none is on a
       chain. Of the changed nets only ``_2786_`` is a chain link (res_valid
       QN to the SI of res_credit), and its hold in shift mode at FF goes
       from 16.9 to 23.0 ps.
     - Holds.
     - Sign-off timing in shift mode, the scan shift simulation
   * - F11
     - none
     - Cut tie nets. The spare report passes with 4 of 848 spares used and
       every other input tied and output open. The used spares' inputs are
       all driven, no output drives two nets, and the four tie nets keep 7
       to 10 pins each and are routed again. The router's DRC report is
       empty and the routing check finds no violation. The sign-off DRC
       passed on 84 of 418 windows, which held the control cluster, the
       synchronizer and parts of both long wires but not the fusion
       cluster's buffer.
     - Holds.
     - ``make fix-spare-report``, sign-off structure, LVS, routing and DRC
       checks

The changed synthesized netlist was proved equal to the patched RTL. The
proof for the fixed layout's netlist was still running when this review was
written, and the sign-off's bench, mutants and gate simulation were not run on
the trial.

With F1 to F4 fixed, the released fix takes the BUFx2, the NOR2 and the OR2
and changes 11 nets with 220 um of wire. Its frozen check passes, and the
proof for the fixed layout's netlist ended without an answer after its 90
minute budget (runs/eco-1.4.rst).


Review of the 1.2 GHz grade
---------------------------

The grade takes the RTL of release 1.4 unchanged to core_clk 833 ps, because its trial at that
clock on the 1.3 floorplan placed within 25 ps of the period with no class of path that asked
for a new stage (runs/grade-trial.rst). With no pipeline change proposed, the review worked the
cases of a pipeline change as they still apply: cycle behaviour at the new clock, resets,
budgets, scan and clock gates, and hold at FF with the SLVT cells. It also covered the
layout's own changes, which are the spare count, the SLVT recovery after routing and the clock
tree stage's instance lookup. It read the constraints, scripts and specification at commit
96c885e and timed the grade's first layout and its first sign-off run (SIGNOFF FAIL) in
OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The SLVT recovery took cells that no timed path passes in the
       functional mode. With ``scan_en`` held at 0 the output slack of
       ``rebuffer427``, an inverter of the scan enable's tree, is INF, which
       Tcl reads as a number above 40 ps, so the cell went to LVT with two
       more of the tree. Its net drives the test enables of the fill skid
       and fill head gates and ten SE pins, whose slew at SS rose to
       368.7 ps against the 320 ps limit (318.8 ps with the SLVT twin). The
       sign-off failed ``electrical`` in both modes on 13 pins. The same pass
       moved 36 of the 44 SLVT clock gates to LVT after the tree was
       balanced, which clocked their registers 3.6 to 5.9 ps later.
     - A cell is a candidate only with a finite slack and outside the clock
       network. A swap that adds a slew or load violation is taken back, and
       the routing stage fails when the count at SS with the scan enable
       free grows. ``make test-vt-recover`` puts the scan enable's tree on
       LVT and must see that check fail.
     - Sign-off ``electrical``; ``make test-vt-recover``; vt_recover.rpt
       (3,436 swapped, 64 of 74 gates SLVT)
   * - G2
     - low
     - The specification did not say how the drop is given with the SRAM
       figures scaled by 1.2/1.06 (67.9 mW instead of 60 mW, 9.7 mA a bank).
       At the locked figures the sign-off read 10.7 and 11.5 mV, both at
       ``u_adj.u_ram``.
     - The static drop is linear in the currents and no current grows by
       more than 1.132, so the sign-off's drop times 1.132 bounds it. The
       Power grid section states it, and ``make drop-scaled`` computes it
       from the sign-off's report and fails on a report without the drop.
     - ``make drop-scaled`` and ``test-drop-scaled``
   * - G3
     - low
     - The Clocking section described the 1.3 tree. At 833 ps neither fill
       gate moved in the first layout, the fill inputs carried 891 hold
       buffers (513 in 1.3), the SRAMs were clocked 6 to 121 ps early at SS
       rather than 36 to 75 ps, which takes that much from the paths into
       them, and 8 of the 74 gates were SLVT rather than 49.
     - The section gives the grade's figures, reads the flop-to-SRAM budgets
       less the early clock, and says why the fill gate moves are refused at
       833 ps (the port window's 0.6 is 25.0 ps against 28.3 ps, and the
       skid registers' own paths are 110 ps shorter).
     - ``make clock-report``, the tree stage's log, ``make cell-classes``
   * - G4
     - low
     - Holding the total at 53 clusters did not hold each unit's share.
       Largest remainder on the grade's cells gave the crossbar 3 clusters
       (6 spare flops) where 1.3 has 4 (8), and the MAC array one more, so
       a fix planned on 1.3 that needs 7 or 8 spare flops in the crossbar
       had no match.
     - Each unit's count is 1.3's: 16 lane clusters and 3 more in the MAC
       array, 14 fusion, 10 attention, 4 control, 4 crossbar, 2 fetcher.
     - ``make spare-report``; the final DEF's clusters by unit
   * - G5
     - low
     - The goal on ``period_cfg_clk_ns`` allowed 1.667 ns, a period that
       the specification says puts the edges 1 ps apart.
     - The goal is at most 1.666 ns, exactly twice the core goal.
     - Sign-off goals
   * - G6
     - low
     - The interface, the integration notes and the README kept 943 ps
       figures where the grade's are meant, and the trial record's class
       table put the attention unit's +6.4 ps path below zero.
     - Brought to the grade, with 943 ps only where the 1.06 GHz part is
       meant.
     - Reading of the documents
   * - G7
     - low
     - Since 1.0 the constraints and the sign-off configuration called the
       reset synchronizers two-flop, where the RTL has three stages. The
       bound was right, since it applies to the first stage only.
     - The written reasons say three-flop.
     - Sign-off ``exceptions`` (reasons are read, not proven)

The cases that hold: no RTL or bench change since the 1.4 function landed, and neither the
RTL nor the bench counts time, so the 32-lane stalls and reset_core runs give the same cycles
at 0.833 and 0.943 ns and the workload gives 0.852 neighbors a cycle at 32 lanes. The only
paths whose bound follows the period are the two synchronizer inputs. The budget table
recomputes to 681, 661 and 525 ps. A crossing has 833 - 58 = 775 ps less clock to output and
setup, and the worst signed off at +44.4 ps. The stream inputs keep 833 - 380 - 28 = 425 ps
inside the tile. Scan chains and shift timing are unchanged. The 34.4 mW power goal is
27.61 x 943 / 833 x 1.1, and the first sign-off read 32.17 mW. The first run's record check
failed only because runs/signoff.csv held the 1.4 figures.

Review of the 32-lane derivative
--------------------------------

hga_tile32 is the RTL of release 1.4 at LANES = 32 in its own outline, at the 1.06 GHz part's
clocks. The review worked the cases of the derivative through the requirements, the
specification, the interface, the trial record (runs/tile32-trial.rst) and the floorplan of
the trial's second round, at commit e20cafb. It simulated the 32-lane bench on its cases and
on cases of its own made with the reference model's case generator, with a probe on the
request register, ran both syntheses of the 16-lane RTL, and ran the floorplan check and the
spare report on a copy of the trial's build.

.. list-table::
   :header-rows: 1
   :widths: 6 9 34 33 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - The Makefile exported the derivative's period, layout settings and
       synthesis aim from whatever the shell held. With
       ``HGA_CORE_PERIOD_PS=943 SYNTH_AIM=0.97 LAYOUT_CONFIG=flow/tile32.tcl``
       left in a shell, ``make synth`` built the 16-lane netlist at 943 ps
       aimed at 0.97 and the floorplan sized it to the derivative's 408 rows
       of 7,140 sites. Only the sign-off's period and area goals would have
       caught it, and nothing the aim.
     - The Makefile clears the three variables before it exports them, so
       only the command line (``make tile32-TARGET``) sets them.
     - ``make test-config-env`` in CI, which runs with the three values in
       the environment and fails unless the products' recipes see none of
       them and the derivative's see all three
   * - T2
     - low
     - The trial record put the fusion unit's growth from 13,526 to 21,032
       cells on vertex sums of one FP32 word a lane. The sums are 32 words
       at either lane count. The growth is the drain's LANES/8 paths, four
       at 32 lanes against two, each with a 24 x 24 multiplier and a
       nine-stage FP32 pipeline.
     - The record says so.
     - Reading of the trial record
   * - T3
     - low
     - The record said that lanes 16 to 31 fill the east end up to the edge.
       The lanes stand out of index order (lanes 2, 6, 10, 14 at median x
       355 to 366 um, lanes 17, 21, 25, 29 at 278 to 300 um), and the last
       17 um of the core stay below 2% filled.
     - The record says so.
     - placed_slices.txt of ``make tile32-placement-review``
   * - T4
     - low
     - The frozen outline leaves 29.7 um^2 (0.07%) under the floorplan
       check's 46.5%: it reads 46.43% on the trial's placement, since the
       outline is sized from the synthesized netlist without the 71 spare
       clusters (166.7 um^2) and with 165.3 um^2 of taps estimated against
       187.3 um^2 placed. An RTL change as large as the synthesis aim's
       (114.4 um^2) would fail the check in an outline that can no longer
       move.
     - None for the frozen RTL, whose netlist fits. The outline follows the
       derivative's rule, 46% from its own synthesized netlist, and a change
       that adds more than 29.7 um^2 needs a new outline.
     - ``make tile32-check-floorplan`` in CI, which fails on a netlist that
       outgrows the outline
   * - T5
     - low
     - The specification gave the projection's spacing at 16 lanes only
       (weight rows every other cycle, PROJ_ROW 64 cycles apart, 80 cycles
       to the next request). At 32 lanes the project case fires PROJ_ROW 32
       cycles apart (18 of 18 gaps) and reads a weight row a cycle.
     - The specification gives both counts (1024/LANES and 1280/LANES
       cycles, a weight row every 32/LANES cycles).
     - The 32-lane project run of the bench (bit exact)
   * - T6
     - low
     - The specification said that a workload vertex never waits for a
       result credit. At 32 lanes a vertex of four relations can take 32
       cycles against a credit loop of 37: 20 vertices of four relations of
       degree 4 had ends 32 and 33 cycles apart with 63 cycles of credit
       wait, and 40 of one relation of degree 4 had ends 8 and 33 apart.
     - The specification gives the 32-lane bound, (37 + d) / 2 cycles for a
       single relation, and the share of workload vertices that can wait
       (0.27%).
     - 32-lane bench simulations of both cases; the workload run's 0.8522
       neighbors a cycle
   * - T7
     - low
     - The trial record compared the netlist with the requirements' 52,000
       cells as the plan's figure. The plan gives 58,400 for 32 lanes, which
       the netlist exceeds by 22.5%.
     - The record gives both.
     - Reading of the trial record
   * - T8
     - low
     - The integration notes and the interface gave only the 16-lane
       figures: 53 spare clusters with 106 spare flops, core chains of 1,781
       flops, cfg_clk at 1,666 ps. The derivative has 71 clusters with 142
       spare flops, chains of 2,019 or 2,020 flops and cfg_clk at 1,886 ps.
     - The integration notes give the derivative's figures in a section of
       their own.
     - Reading of the integration notes

The cases that hold. With four banks busy the older fill slot's age is always one above the
younger's, so every segment is written within 17 cycles: gathers on banks 0 to 3 every cycle
against a fill row on banks 2 to 5 write banks 4 and 5 at once and banks 2 and 3 after one
held cycle at age 16, and the 32-lane conflicts run counts 162 held cycles, CONFLICTS 162,
447 forced writes and a longest wait of 17. The weight buffer's read step is 1 and a
projection reads row 0 three cycles after its request, so W[k] meets x[k] six cycles plus k
after it, the next projection's row 0 follows row 31 directly, and neighbor requests wait 40
cycles, so the last delay-line stage is never shared. The drain's end gap (8) equals its group
count at 32 lanes, so degree 4 vertices back to back wrap the group counter exactly at the next
run end, the stage-4 read against the stage-8 write has the five cycles it needs, and the two
result credits keep the output free for a row that moves out on the edge at which the next
vertex writes its group 0. The drain-reset run passes at 32 lanes with core resets 0, 4, 7,
12 and 19 cycles into a drain, and a cfg reset masks the clear pulses and holds the core's
configuration copies. The weight row feeds one lane a byte, so the broadcast that fans out to
all 32 lanes is the attention weight, at +78.3 ps placed with 17 of its 22 cells SLVT, and the
SLVT share is 16.9% after synthesis and 2.5% after the recovery on the trial layout. The nine
chains hold 2,019 or 2,020 flops on core_clk and 263 on cfg_clk, the functional path into
``scan_out[6]`` has +119.8 ps, and shift at 5 ns leaves room. At about 142 mW (51.8 mW of
cells, 30.3 mW of SRAM Liberty power, 60 mW of SRAM figures) the drop scales from 1.3's to
about 13.0 mV (1.86%) against 21 mV, and the straps stand at a pitch, so the outline adds
straps. The spare clusters are 32 lanes and 19, 11, 4, 3 and 2 by unit (1,136 cells, 284
ties), the floorplan check reads 46.43% against its 46.5% bound, and the map version ties
give ID 0x48470320. The 16-lane build passes ``LANES=16`` to synthesis explicitly and no
define to the sign-off, and the new SDC and synthesis lines do nothing with their variables
empty, apart from T1.
