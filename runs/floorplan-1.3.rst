Floorplan of the 1.3 base layout
================================

Release 1.2 had M6 over bank 3, the adjacency ring and bank 4 at 79, 73 and 67% of the free
tracks, against the plan's 60%. The inner banks faced away from the crossbar, so their
buses crossed their own bank, the ring stood between the centre and bank 4, where every east
bank bus crossed it, and the bank row sat 24.9 um off centre. Release 1.3 keeps the pins,
pin order and outline of 1.2 (``flow/pins.tcl``, generated from the floorplan that commit
9144d48 builds), and redesigns the row and the places of the units from the data flow.

Each arrangement was built from the same netlist to global routing and judged there by the
global-route wire, the overflow, setup at SS and the layout picture, and the promising ones
were routed to read M6 over each macro (``flow/bank_tracks.py``, M6 wires crossing each
macro's centre line over its height). The first trials counted M6 against all tracks; the
design review (row R5) showed that the four M6 power straps over a bank take 80 of its 656
tracks, so the table gives every layout's M6 against the free tracks, which the plan's 60%
now means. Setup figures are the flow's own, at global route and after routing and repair.

Arrangements
------------

========  =========================================================================
Name      Arrangement
========  =========================================================================
1.2       Pairs of banks facing shared channels, weight buffer and ring beside the
          centre, row 24.9 um off centre (the 1.1 layout that commit 9144d48 builds,
          and M6 on its 1.2 ECO layout)
v1        Every macro faces the centre with a channel of its own (6.05 um), weight
          buffer west of the centre, ring east of it, row centred
v2        v1 with the fusion unit in an inclusive region under the result pins
          (x 101 to 180 um, north of the channel)
v3        v1 with that region at the core centre
v4        v1 with the ring at the east end, so that no east bank bus crosses it
v5        v4 with the fusion region east of the attention unit (centred at 235 um)
v6, v7    v4 at placement density 0.55 and 0.50 (0.65 elsewhere)
c16       v4 with spare cells and a 16 um channel above the row (10 um elsewhere)
wbe       v4 with the weight buffer east of the centre
final     v4 with the spare cells, the map version ties, and 30% of the M6 tracks
          over each macro kept back from global routing
========  =========================================================================

========  =========  ========  =========  =========  ============================  =========
Name      GR wire    Overflow  Setup, GR  Setup,     M6 over bank 3, weight        East end
          (um)       (tracks)  (ps)       routed     buffer, ring, bank 4, % of    density
                                          (ps)       free tracks
========  =========  ========  =========  =========  ============================  =========
1.2       662,172    6         -12.8      +10.4      79.3, 65.4, 72.6, 67.2        0.5%
v1        655,885    1         -17.4      +3.5       49.7, 67.1, 73.5, 54.2        10%
v2        1,075,485  281       failed     -          -                             -
v3        970,669    1,346     failed     -          -                             -
v4        645,536    3         +6.4       +23.1      50.2, 64.7, 0.0, 60.4         11%
v5        956,153    46        -90.5      -          -                             -
v6        670,096    5         +17.1      +29.6      55.0, 70.2, 0.0, 61.8         23%
v7        706,103    2         +10.6      +30.5      54.6, 70.7, 1.9, 63.7         30%
c16       669,892    10        +13.5      +21.0      60.9, 70.2, 0.2, 58.9         -
wbe       650,750    1         +16.5      +27.1      57.6, 69.5, 0.0, 57.6         -
final     653,025    97        +17.8      +27.6      47.6, 57.6, 0.0, 55.6         10%
========  =========  ========  =========  =========  ============================  =========

The M6 figures of v1, v6, v7, c16 and wbe are the all-track figures of those runs scaled by
656/576 for a bank and 731/641 for the weight buffer, since their DEFs were not kept; 1.2,
v4 and final were measured on their DEFs.

What decided
------------

Turning every macro toward the centre (v1) took M6 over bank 3 from 79% to 50%, because no
bank bus crosses its own bank any more, but the ring beside the centre still carried every
east bank bus (74%). With the ring at the east end (v4) nothing crosses it, bank 4 fell to
60%, the wire fell 2.5% below 1.2's, and setup at global route gained 19 ps. The ring's own
32-bit buses now cross four banks, which costs little. What remained over 60% was the
weight buffer, which the four west bank buses, 552 wires, must pass.

The fusion unit in a region under the result pins (v2, v3) or east of the attention unit
(v5) made the wire grow by 48 to 65%. The attention unit, which the crossbar's row and the
lanes both pull, was pushed to the west end, and global routing overflowed. The fusion unit
therefore stays unfenced, in the north-west, and its drain reaches the MAC lanes over about
260 um as in 1.2.

A lower placement density (v6, v7) fills the east end (23 and 30%) and gains 6 to 7 ps of
setup after routing, but M6 over the weight buffer rose to 70%, so 0.65 stays and the last
37 um of the core hold only the end of the MAC array. A taller channel (c16) and the weight
buffer east of the centre (wbe) only moved the load between macros.

The weight buffer's M6 is held by global routing instead: with 45% of the M6 tracks over
each macro kept back, M6 fell to 36 to 40% but global routing overflowed by 345 tracks; with
30% it is 58% over the weight buffer and 56% over bank 4, and the overflow of 97 tracks is
against the reduced capacity only (no gcell edge is short of real tracks). Detailed routing
ends with no violation. The tightest spot is at the weight buffer's east corner on the south
edge, where the fill wires from the pins under the buffer leave the strip below the row
(review row R8).

Density along the core
----------------------

Placed cells of the final layout in slices of 37.2 um (``make placement-review``), cell
area over the free core area of the slice, taps included:

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
x (um)     3.8     41.0    78.2    115.5   152.7   189.9   227.2   264.4   301.6   338.9
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
1.2        18.9%   29.2%   37.2%   31.3%   50.6%   46.8%   29.9%   43.9%   29.7%   0.5%
final      19.7%   35.0%   23.0%   37.8%   48.8%   46.4%   27.4%   36.0%   35.9%   9.6%
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The crossbar, fetcher and fill registers take the south centre, the attention unit the
north centre, the fusion unit the north-west (10th to 90th percentile of its cell area at x
36 to 202 um), the MAC lanes the east half (219 to 339 um) and the control unit the west
end. The spare clusters follow their units.

Not tried
---------

Regions for the lane slices, each holding MAC lane j and attention multiplier j: the
synthesized names of the logic cells carry no lane, so the slices would have to be found by
connectivity. The weight buffer outside the row, which its upright placement forbids.
