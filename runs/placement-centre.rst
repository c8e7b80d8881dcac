Placement around the centre and the empty east end
==================================================

The layout pictures show the last 30 um of the core, east of bank 7, almost free of standard
cells, while M6 over bank 3, bank 4 and the adjacency ring is 62 to 70% used and the tightest
global-route spot sits at the south centre. This record explains it from the density map and
a picture of the cells by unit (``make placement-review``, flow/floorplan_picture.py, on the
placed DEF of flow commit 7323a3e, with the hold buffer fixes of runs/hold-buffers.rst), and
tries the one change that the cause supports.

What the placement shows
------------------------

Cells and taps cover 34% of the core outside the macros. By slices of 37 um from west to east:

=================  =======  ==================================================
x (um)             density  units
=================  =======  ==================================================
3.8 to 41.0        21%      control (register file by the AXI4-Lite pins), fusion
41.0 to 115.5      39-44%   fusion (north), fetcher along the west banks
115.5 to 152.7     23%      bank 3 and the weight buffer fill most of it
152.7 to 227.2     48-49%   crossbar (south centre), attention (north centre)
227.2 to 338.9     39-41%   MAC lanes, all sixteen
338.9 to 376.1     6%       taps only in the last 30 um
=================  =======  ==================================================

The placer's density target was 0.65. The 90th percentile of the 5 um bins is 65.7% and 416
bins are under 5%, so the target binds: the placer spreads cells only until a bin reaches it,
and wire length then pulls every unit toward its pins and macros. Nothing pulls toward the
east end. No pin is on the east edge, and the bank row is centred on the gap between the
weight buffer and the ring, not on its own width, so it ends 73.7 um from the east edge of the
core against 48.8 um from the west, because the 33 um weight buffer is on the west side of the
gap and the 8 um ring on the east. The control unit sits at the west end because the
AXI4-Lite pins are there.

M6 over bank 3, the ring and bank 4 carries the bank buses to the crossbar (each inner bank
faces its pair channel, away from the centre, so its data crosses the bank itself) and the
256-bit weight row from the weight buffer east to the lanes. That load comes from where the
pins of the macros face, not from crowded placement.

Density target 0.50
-------------------

A target of 0.50 lets the placer spread further. Judged at global route against the same flow
with 0.65 (flow commit 7323a3e, same netlist), and with detailed routing run to read M6:

=================================  ============  ============
figure                             0.65          0.50
=================================  ============  ============
setup WNS at SS, global route      +3.7 ps       +16.1 ps
setup WNS at SS, routed            +16.0 ps      +29.1 ps
overflow after global route        0             0
tightest spot                      121%          121%
die over 100%                      4.5%          4.8%
global-route wire length           759,753 um    813,445 um
M6 over bank 3                     65.1%         64.6%
M6 over the ring                   69.8%         70.3%
M6 over bank 4                     68.6%         68.9%
M6 over banks 5, 6 and 7           43, 44, 17%   49, 50, 26%
east end density (338.9 to 376.1)  6%            30%
90th percentile bin density        65.7%         51.1%
=================================  ============  ============

The MAC lanes spread into the east end and the centre thinned, and setup at SS gained 12 ps.
M6 over the inner banks and the ring did not fall, M6 over banks 5 to 7 rose by 6 to 9
points as the weight row ran further east, the wire grew by 7%, and the tightest spot stayed
at 121%. Since the M6 figures did not improve, the target stays at 0.65, and the east end stays
empty because no pin or macro draws cells there and the placer has no reason to spread them
at this utilization.

Not tried: moving the bank row east by half the 24.9 um imbalance, and turning the inner banks'
pins toward the centre. Both change the floorplan of the specification, and the layout routes
with no violation as it is.
