Synthesized cells: QN inverters and inferred clock gates
========================================================

The release netlist had 62,916 cells for a plan of 58,400, and two groups in it looked like
waste: an inverter behind the QN pin of 8,644 of the 15,166 registers, and about 3,000 AO32
cells on register D pins. We counted the netlist by unit and kind, found why the inverters
stayed, and tried clock gating in place of the hold multiplexers. The RTL is that of the
release (c6b4ca3) throughout. Each change was judged in its own layout through global
routing, with the figures of that stage's reports and of ``flow/cell_classes.tcl`` on its
DEF. The trials of clock gating ran first on the release flow (b66965b) and were repeated on
the current one (c0099e9), which orders the scan chains by clock leaf, moves clock gates up
the tree and repairs routed hold only where it misses. The before and after figures are all
from the current flow.

Counting the netlist
--------------------

``make cell-classes`` now also runs ``flow/synth_cells.tcl`` on the synthesized netlist. A
cell is a register, a QN inverter (an inverter whose input is a register's QN), a clock gate, a
feedback multiplexer (a logic cell that drives a register's D pin and reads that register's
QN, or the inverter on it), an arithmetic cell (FA, MAJ, XOR, XNOR) or other logic. A master
that fits none of these, such as a falling-edge flop, stops the report, and so does a netlist
that the reader cannot parse (``make test-cell-classes``). Release netlist, then the netlist
after both changes:

::

    kind              u_fetch   u_xbar    u_mac   u_attn   u_fuse   u_ctrl    other    total
    registers             429     1429     5937     2720     3449     1196        6    15166
    QN inverters          339      923     4324      365     1530     1156        7     8644
    clock gates             1       10        4        8        9        4        0       36
    feedback muxes        292        0      935       60      591      571        0     2449
    arithmetic             29        0     1470     1043     2154       63        0     4759
    other logic          1083     2337     8336     4990    13752     1340       24    31862
    total                2173     4699    21006     9186    21485     4330       37    62916

    kind              u_fetch   u_xbar    u_mac   u_attn   u_fuse   u_ctrl    other    total
    registers             429     1429     5937     2720     3449     1196        6    15166
    QN inverters          218      138     3390      299     1317      796     1480     7638
    clock gates             1       10       28        8       15        4        0       66
    feedback muxes        279        0       14       60      295      561        0     1209
    arithmetic             24        0     1499     1084     2137       88        2     4834
    other logic           681     1812     7863     4882    13627     1354     1011    31230
    total                1632     3389    18731     9053    20840     3999     2499    60143

The unit of a cell is the module that synthesis groups it into. After the first change, logic
between two units is grouped into the top, which is why other grows to 2,499 cells (1,480 of
them QN inverters of registers read by another unit, 885 the write data and address
multiplexers that feed only the feature banks and are grouped into their wrapper).

QN inverters
------------

DFFHQN and its scan twin SDFH store D and give only QN, and synthesis keeps every register's
polarity, so a register whose value is read needs an inversion somewhere. Synthesis folds it
into the reading logic where a cell allows it: a small test design got NOR2 and NAND2 cells on
the QN pins and inverters only at its outputs. In the tile it did not, and the report showed
where the inverters stood:

===================  ========  ==============  ============
QN inverter drives   release   unit borders    both changes
                               crossed
===================  ========  ==============  ============
tile output          300       300             300
unit border          2,086     0               0
gate enable          9         11              13
SRAM pin             0         256             256
register D alone     2,060     2,351           2,362
logic                4,189     4,387           4,707
total                8,644     7,305           7,638
===================  ========  ==============  ============

The units were kept as walls (the synthesis kept the six modules whole), so that their cells
carry the unit's name. A kept module keeps the nets at its ports, so every register that
drives a unit output had to put its true value on the port, and the reading unit could not
take the complement instead. The other candidates changed nothing: without the polarity rule
the netlist was the same byte for byte, with DFFHQx4 (the one flop with a Q output) allowed
24 cells went, and without ``set_keep_registers`` 456 cells went but only 8 inverters. The
RTL and the constraints keep no net.

Synthesis now keeps every module but optimizes across the borders and only then groups the
cells into their modules. The registers, their names and their polarity are unchanged, so
pairing and equivalence are too. The netlist has the same cells as a flat build.

What remains, and why:

* Tile outputs (300). ``res_data``, ``axil_rdata`` and the handshake outputs come straight
  from registers and must carry their true value.
* SRAM pins (256). ``u_ctrl.fill_head`` writes the weight buffer, whose data pins take the
  true value. Before, these inverters stood at the border of the control unit.
* Gate enables (13). The gate's enable pin has no inverted form.
* Register D pins alone (2,362). One register copies another with no logic between them,
  as in the row delay line, the skid buffers and the shadow registers. Between two flops that
  both give QN only, one inversion is needed for the second to store the first one's value.
* Logic (4,707). Most are multiplexers whose other input is a true value (for example
  ``fill_head`` takes ``fill_skid`` or ``fill_data``) and adder inputs. With the cells that
  this flow allows, taking the complement there costs a cell as well, such as NOR2 and AO21
  in place of an inverter and AO32. A trial synthesis with the kit's xp cells allowed
  (AOI and OAI at their small sizes, which the platform's flow and ours bar) halved this
  group to 2,181 for 2,849 more cells. That was not tried in layout.

Clock gating
------------

After the first change, 2,552 feedback multiplexers hold a register's value while its enable
is off (1,838 AO32, 278 OAI22, 161 AO21 and smaller groups). Synthesis found gates for 2,766
register bits among them, and with a gate for every such enable 408 feedback multiplexers
were left, 346 of them in the control unit, where the register file's enables are small or
late. So about 2,150 cells are hold multiplexers that a gate would replace.

Gates that synthesis infers come with the test enable tied low. ``flow/scan_swap.tcl`` now
moves every gate's test enable to ``scan_en``, as the 36 wrapper gates have it, and stops on a
gate whose test enable comes from anything but ``scan_en`` or a tie cell. On the layout of the
16-bit trial, the shift simulation passed on all nine chains, and with the 161 inferred test
enables put back to 0 it failed on seven. The chain stitching and the clock tree stage needed
no change: both already walk through any ICG cell, and each inferred gate is one more gate
group for the stitching.

The trials differ in the fewest register bits that share an enable before they get a gate.
All on top of the first change, on the release flow, at the global route stage unless marked:

=================  ========  ========  ========  ========  ========
gated bits from    none      any       16        32        64
=================  ========  ========  ========  ========  ========
inferred gates     0         435       161       72        30
bits gated         0         2,766     2,417     2,224     1,861
synthesized cells  60,879    59,660    59,682    60,822    60,143
placed, placement  64,286    63,030    63,658    64,220    63,437
placed cells       67,825    68,157    67,922    68,547    66,480
cell area (um2)    11,081    11,235    11,150    11,178    10,992
hold buffers       2,897     4,241     3,620     3,650     2,331
on scan links      972       822       684       576       671
clock tree cells   817       935       975       1,070     829
setup, SS (ps)     +10.5     +15.6     +19.2     +13.8     +19.8
tree skew (ps)     32.1      13.0      13.7      13.5      15.4
die over 100%      4.9%      5.0%      4.9%      5.2%      4.8%
=================  ========  ========  ========  ========  ========

Tree skew is the tree builder's own figure for core_clk before routing, which it expects
routing to raise by about 22 ps. Overflow was 0 in every run. Gating every enable removed 2,144
multiplexers but took 1,344 more hold buffers, mostly on paths into registers through logic
(AO32 and inverter origins, register to logic) and at the weight buffer inputs, where the
launching and capturing clocks now part at a gate and the 5% variation takes the hold margin.
Small groups also cost clock buffers behind each gate. Gates of 64 bits go on the lane
accumulators (16 gates), the row and source row registers (8) and the result row (4), plus two
smaller sets. On the current flow the 16-bit gates still lost (67,439 placed cells, 11,116 um2
and 3,227 hold buffers at global route, against 66,800, 11,012 and 1,917 without gates), and
the 64-bit gates still won.

The layouts of one netlist move by some hundreds of hold buffers with any change, so the
first change and the 64-bit gates were also built from two more synthesis seeds, on the
current flow:

==========================  ==========================  ==========================
figure                      unit borders crossed        gates from 64 bits
                            (seeds 0, 1, 2)             (seeds 0, 1, 2)
==========================  ==========================  ==========================
placed cells, placement     64,286  63,880  64,219      63,437  63,166  63,161
cell area, placement        10,731  10,705  10,733      10,635  10,621  10,612
placed cells, global route  66,800  67,125  67,188      65,834  65,939  66,825
cell area, global route     11,012  11,053  11,049      10,948  10,944  11,030
hold buffers                1,917   2,610   2,298       1,650   2,157   2,822
setup, SS, global route     +13.9   +6.0    +7.7        +11.3   -13.4   -5.2
setup, SS, routed           +25.7   +20.6   +25.4       +25.2   +31.1   +13.2
clock tree cells            817     856     814         829     875     1,073
tree skew (ps)              32.1    30.3    19.0        15.4    16.0    17.2
==========================  ==========================  ==========================

In every seed the gates save cells and area: 714 to 1,058 cells and 84 to 121 um2 at
placement, 363 to 1,186 cells and 20 to 109 um2 at global route. Hold buffers are even on
average (2,275 without gates, 2,210 with them), and the tree's own skew is lower. Setup at
global route is worse in all three seeds. In seed 1 the worst path was a scan link
(``scan_in[6]`` to ``u_mac.row_last[117]``), and in seed 2 the enable of the wrapper gate
``u_ctrl.u_fill_skid_gate``, which the clock tree stage had moved up the tree. Both were met
after detailed routing, where setup is even (23.9 against 23.2 ps on average). We kept the
64-bit gates for the cells and area. Where the clock tree grows, as in seed 2 with 1,073 tree
cells, hold buffers follow, so a later change of the tree's settings should be judged with
more than one seed.

Before and after
----------------

Each change in its own build, RTL c6b4ca3, LANES = 16, on the flow of c0099e9. Placed cells and
hold buffers after detailed routing come from ``make cell-classes``, setup from the flow's
timer.

==========================  ==========  ==================  ================
figure                      release     unit borders        and gates from
                                        crossed             64 bits
==========================  ==========  ==================  ================
synthesized cells           62,916      60,879              60,143
QN inverters                8,644       7,305               7,638
feedback multiplexers       2,449       2,552               1,209
clock gates                 36          36                  66
cell area at floorplan      10,457      10,380              10,295
placed cells, placement     66,260      64,286              63,437
cell area, placement        10,816      10,731              10,635
placed cells, global route  68,546      66,800              65,834
cell area, global route     11,096      11,012              10,948
setup, SS, global route     +16.9 ps    +13.9 ps            +11.3 ps
hold buffers, global route  1,546       1,917               1,650
of them on scan links       341         327                 289
clock tree cells            830         817                 829
tree skew, core_clk         18.2 ps     32.1 ps             15.4 ps
overflow, die over 100%     0, 4.9%     0, 5.0%             0, 5.0%
wire length, global route   759,240 um  748,593 um          719,328 um
placed cells, routed        68,938      66,800              65,834
hold buffers, routed        1,938       1,917               1,650
setup, SS, routed           +21.8 ps    +25.7 ps            +25.2 ps
==========================  ==========  ==================  ================

At 32 lanes (``make synth32``) the release script gives 70,617 cells and the new one 70,380.
The QN inverters fall by 1,013 and the feedback multiplexers by 1,228 (26 inferred gates), but
arithmetic and other logic grow by 1,978 cells, so the total falls by 237 only.

Checks
------

On the build with both changes, on the flow of c0099e9: ``make equiv`` and ``make
equiv-placed`` passed (exit 0 in 15 s each). The hints of the synthesis ask the equivalence job
for a setting that lets a library gate stand for the enable of its flops, and the job's
script under tools/ adds the settings that the hints name. ``make scan-shift`` on the routed
layout passed on all nine chains, and ``make test-scan-shift`` and ``make test-cell-classes``
failed as they should on their bad inputs. ``make early``, ``make check-floorplan`` and ``make
check-placed`` passed. The sign-off command ran gatesim, equiv, rtl, structure, crossings,
slack, clocks and electrical on the routed layout, and all eight passed:

::

    PASS  slack        36 of 36 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 238 s
    PASS  clocks       16 of 16 items passed, 665 s
    PASS  rtl          7 of 7 items passed, 762 s
    figures: period_ns=0.943 setup_slack_ns=0.03408 hold_slack_ns=0.005926

Setup is +34.1 ps at SS (release +28.2 ps). The worst hold was +5.9 ps at FF, on the scan link
from ``u_mac.weight_row[159]`` to ``u_mac.row_last[159]`` (release +13.1 ps). The routed design
met hold by 7.0 ps at FF by the flow's own estimate, so the route stage repaired nothing and its
12 ps margin was not applied. Commit 0733334, which came in meanwhile, starts that repair
whenever hold is below the margin. With it the route stage added 104 hold buffers (65,938
placed cells, 1,754 hold buffers), the shift simulation passed again on all nine chains, and
the sign-off slack and electrical checks passed with setup +34.1 ps and hold +9.8 ps at FF.

Not run: the whole sign-off, the views and their read-back, the bench at 32 lanes and the
other own checks. ``runs/signoff.csv`` still holds the release figures (62,916 synthesized and
71,542 placed cells), so the record check will differ until a whole sign-off run writes it
again.
