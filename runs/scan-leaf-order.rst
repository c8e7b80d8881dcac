Scan chains by clock leaf, and clock gates up the tree
======================================================

The layout of the fifth sign-off (flow 7323a3e, RTL c6b4ca3) still had 4,719 hold buffers.
We rebuilt it from an empty build folder at b66965b and got the same counts (71,542 placed
cells, 4,719 hold buffers), so that build is the "before" column below. This record takes two
groups of those buffers apart: the 1,914 on scan links and the 1,455 on other paths into
registers. The RTL did not change.

Scan links
----------

The chains are stitched one clock gate group at a time after the first global placement,
before the tree exists, so a chain walks through the flops of a gate in a serpentine that
knows nothing of the leaves. On the final DEF, 3,255 links joined two leaves of one gate and
carried 1,790 hold buffers, while 11,803 links inside one leaf carried 108. Inside a leaf the
two clock paths are the same net, so the timer's pessimism removal takes the whole tree out of
the check. Between two leaves it keeps the 5% variation on everything below the last common
buffer, and the routed arrivals of the leaves differ by a few ps, which the link's clock to QN
cannot cover with the 12 ps margin on top.

The clock tree stage now orders the chains again once the tree stands (flow/scan_order.tcl,
sourced just before repair). It traces every chain back from its ``scan_out`` port and keeps
what the stitching decided: the flops of each chain, its first and last flop (so the port
buffers stay where they are) and its runs of one gate in their order. Within each run it
walks the flops leaf by leaf. The leaves are put in a short path through their centres, and
the flops of one leaf in a short path from where the previous leaf ended towards the next
leaf. The first stage of a reset synchronizer stays directly ahead of its second. Each SI pin
moves to the QN net of its new predecessor, and buffers that served only an old link are
removed. The stage then writes ``cts_scan_chains.txt`` and ``cts_scan_chain_flops.txt``,
traced against the netlist once after the move and once after repair. The scan shift
simulation reads these for every DEF after placement and placement's own records for the
placed DEF.

The stage's own report (reports/scan_order.rpt) sums up the nine chains::

   chain  stage          leaf     gate    cross  length um
   all    stitched      11803     3255       99    35696.9
   all    ordered       14239      819       99    26170.5

On the final DEF, counted by tracing every SI pin back through its buffers (a buffer that
also delays a D path counts here as well):

===========================  =========  =============  =========  =============
link                         stitched   hold buffers   ordered    hold buffers
===========================  =========  =============  =========  =============
one leaf                     11,803     108            14,239     224
one gate, two leaves         3,255      1,790          819        595
two gates                    99         35             99         85
scan_in port to first flop   9          10             9          12
===========================  =========  =============  =========  =============

The 819 links between leaves are close to one for each leaf a run passes through. There are
927 leaf parts for 753 leaves, because the chain columns cut some gate groups and so some
leaves. Moving flops between chains could take out about 170 more links, and was not tried.
The links between gates are now shorter (3,790 to 1,801 um in all) and carry more buffers
(35 to 85), since the ordering picks the flops at each end of a run by place alone.

Placement did not change. The placed DEF, ``placed.v`` and placement's chain records are
the same bytes as before, so ``make equiv-placed``, which reads ``placed.v``, is unaffected,
and it passed again.

Paths into registers behind other gates
---------------------------------------

We read these at the clock tree stage just before repair, at the fast corner against the
12 ps margin, on the D pins of registers whose launch and capture sit behind different gates
or clocks. The five largest groups:

========================================  ==================  =========  ===========  =========
launch                                    capture             endpoints  worst slack  shortfall
========================================  ==================  =========  ===========  =========
``u_ctrl.u_regfile_gate`` (cfg_clk)       ``u_copy_gate``     137        -9.5 ps      1,899 ps
free-running core_clk                     ``u_shadow_gate``   139        +1.0 ps      472 ps
free-running core_clk                     ``u_operand_gate``  28         +5.2 ps      84 ps
crossings (toggles, AXI4-Lite read-back)  other clock         26         -11.3 ps     276 ps
``u_mac.u_delay_gate``                    free-running        15         +7.1 ps      23 ps
========================================  ==================  =========  ===========  =========

The copy registers take the register file over one inverter and one AO32, from cfg_clk to
core_clk, so the check carries the 30 ps pin skew between the clocks on top of the 8 ps
uncertainty. Their buffer strings (the AO32x1 group of ``make cell-classes``) held 821
buffers. In the path below the copy register is also clocked 16.2 ps after the register
file::

   138.9 ^ u_ctrl.reg_beta[2][18]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   191.9 v u_ctrl.cp_beta[82]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   155.1 ^ u_ctrl.cp_beta[82]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    38.0  193.1   inter-clock uncertainty
    -7.6   slack (VIOLATED)

The shadow registers (1,024 flops) ended 15.6 ps later than the free-running registers at
SS (266.1 against 250.5 ps) and 8.7 ps later at FF, since the tree builder balances a gated
branch against the rest only coarsely. Both causes are skew between gate groups, and the
setup side of these paths had room (188 ps into the copy registers, 153 ps into the shadow
registers).

The clock tree stage therefore bends the skew at the gates. Once the port budgets follow the
tree, it sums the hold shortfall by capturing gate, over paths from registers behind another
gate. A gate short by 100 ps or more in all has its clock input moved to the parent net of
its tree buffer, one level at a time, and a move stays only where the shortfall of the whole
design falls and the worst setup slack at SS does not. From reports/cts_gates.rpt::

   gate                                 short ps levels    before ps     after ps   setup ps
   u_ctrl.u_copy_gate.u_icg                 1968      1      15167.7      13852.3      -15.6
   u_mac.u_shadow_gate.u_icg                 561      1      13852.3      13532.6      -15.6
   u_mac.u_operand_gate.u_icg                104      1      13532.6      12952.1      -13.3

The setup figures are before setup repair, which closes them. Each gate's registers came 18 to
25 ps earlier at SS. The copy group fell to 123 endpoints with a worst slack of +1.1 ps and 468
ps short in all, and its buffer strings fell from 852 (after the scan order) to 311. Two side
effects came with it. The parent nets now carry the gate's pin and wire, so the free-running
registers arrive 3.7 ps later at SS on average and the clocks of banks 0 and 1 2.4 ps later at
FF (SRAM hold buffers 278 to 351). The operand registers, now early, launch 44 paths into
free-running registers short of the margin (``u_mac.ar_data`` to ``u_mac.source_row``,
``u_mac.ar_kind`` to ``u_attn.tag``).

Results
-------

Both changes were judged at global route and after detailed routing with the flow's own
timer, and the final layout with ``signoff run --only slack,electrical`` (both modes, every
corner). The first column is the rebuilt fifth layout, and its sign-off figures are those of
the fifth sign-off.

=======================================  ==============  ==============  ==================
figure                                   before          scan order      scan order and
                                                         (67cc2dc)       gates (adfe8a9)
=======================================  ==============  ==============  ==================
hold buffers after the clock tree        2,666           2,035           1,546
hold buffers at the end                  4,719           3,864           3,416
hold buffer area                         373.1 um2       307.1 um2       274.9 um2
cell area                                11,338 um2      11,266 um2      11,242 um2
placed cells                             71,542          70,623          70,416
setup WNS at global route, SS            +3.7 ps         +14.9 ps        +16.9 ps
hold WNS at global route, FF             -9.4 ps         -8.8 ps         -12.0 ps
overflow at global route                 0               0               0
wire length at global route              759,753 um      749,669 um      759,240 um
die over 100% at global route            4.5%            4.7%            4.9%
setup WNS after routing, SS              +16.0 ps        +24.8 ps        +21.8 ps
hold WNS after routing, FF               +12.6 ps        +11.5 ps        +12.3 ps
routing violations                       0               0               0
sign-off setup                           +28.2 ps        not run         +31.9 ps
sign-off hold                            +13.1 ps        not run         +12.4 ps
SLVT share                               7.17%           9.86%           10.96%
port registers, worst off the mean, SS   15.3 ps         not run         12.8 ps
=======================================  ==============  ==============  ==================

The hold WNS at global route is before the routed repair. The port register figure is from
``make clock-report`` (the window is 47.2 ps). Hold buffers by what they serve, as in the
record *Hold buffers by cause*:

===================================  =======  ==========  ===============
hold buffers serving                 before   scan order  scan order and
                                                          gates
===================================  =======  ==========  ===============
scan links (SI pins)                 1,914    807         892
SRAM input pins                      271      278         351
other paths into registers           1,455    1,562       1,121
fill and task inputs                 1,060    1,192       1,028
scan, AXI4-Lite inputs, crossings    19       25          24
total                                4,719    3,864       3,416
===================================  =======  ==========  ===============

The chains keep their lengths (1,862 and 1,863 flops, 263 on cfg_clk), and ``make scan-shift
CHECK_DEF=build/layout/final.def`` passes on all nine, with the clock tree stage's records.
``make test-scan-shift`` fails it with one link cut and with two links swapped, on the placed
and on the final DEF, and the floorplan check passes on the final DEF and fails it with a cut
chain. The setup repair after the tree recovered fewer SLVT cells than before (7,548 Vt
changes against 12,387), so the SLVT share rose to 10.96%, under the 28% limit.

What remains
------------

* The routed repair. After detailed routing the repair found 370 endpoints short of the
  12 ps margin, mostly the fill inputs, and added 1,870 buffers, because it also pads
  endpoints that meet the margin narrowly. For the same reason the fill and task count went
  from 1,060 to 1,192 between the first two columns, which do not touch those paths. A
  trial that repaired only the endpoints that miss ended with 1,904 hold buffers, 12.0 ps of
  hold at FF by the flow's timer, and sign-off setup +33.0 ps and hold +9.4 ps. It was not
  kept in this run, because the routing stage was left as it is here. The switch is one that
  only our place-and-route tool takes, and it went into the route stage afterwards through a
  hook under tools/ (commit 3f72659, runs/recovery-1.1.rst).
* Copy paths (311 buffers). A second level up for the copy gate was tried and not kept.
  What is left follows from the 30 ps pin skew that the integration notes allow
  between the clocks.
* Pipeline stages behind one gate. ``u_mac.row_delay`` (2,048 flops behind
  ``u_delay_gate``) feeds each stage to the next through one inverter, and neighbouring
  stages often hang on different leaves, because the tree builder clusters sinks by place
  only. Their strings hold about 190 buffers, ``u_xbar.younger_q`` to ``older_q`` about 60.
* Scan links between leaves (595) and between gates (85), as above.
* The fill and task inputs stay, as the specification's zero minimum input delay sets them.
* The gates' placement and the tree builder's own useful skew option were not tried.

Not checked
-----------

No whole sign-off run was made. Of the sign-off checks only slack and electrical ran, on the
final layout of adfe8a9 and on the routed-repair trial, so the clocks check (slew and port
registers), the equivalence of the final netlist, DRC, LVS, IR and power were not run. The
reorder moves only SI pins, which ``scan_en`` = 0 holds off in the functional mode, and
``make clock-report`` stood in for the port register window. The views, the GDS and the
pictures were not rebuilt. The link counts by class come from a script that traces SI pins
on a DEF and is not part of the flow.
