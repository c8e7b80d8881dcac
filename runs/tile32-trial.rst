Trial of hga_tile32, the tile at 32 lanes
=========================================

The derivative is the RTL of release 1.4 with LANES = 32, selected by its design file
(design32.json defines HGA_LANES as 32, which the RTL takes as the default of LANES), at the
1.06 GHz part's clocks: core_clk 943 ps, cfg_clk 1,886 ps. The trial ran synthesis, floorplan,
scan swap, power grid and placement with the 1.5 flow and the derivative's layout settings
(flow/tile32.tcl), and read placed timing at SS (0.63 V, 100 C) with the scan flops and clock
gates in place, 5% OCV, 28 ps of setup uncertainty, the port budgets of 380 ps (fill, task,
result) and 1,030 ps (AXI4-Lite), ideal clocks and wires estimated from placement
(``make tile32-trial-paths``, flow/trial_paths.tcl). Two rounds ran; the second is the
frozen outline.

Synthesis by unit
-----------------

Cells by the unit that synthesis groups them into, without the ten macros. The plan's figures
are for 32 lanes (doc/plan.rst, "Sizes and outline"). 1.4 is the 16-lane product at 943 ps (its
netlist is that of 1.3, synthesized from commit 0bcc035). Round 1 aims synthesis at the whole
period; round 2 at 0.97 of it (below).

::

    unit      plan     1.4, 16 lanes   round 1, 32 lanes   round 2, 32 lanes (frozen)
    u_fetch    5,000        1,650             1,649               1,653
    u_xbar     6,000        3,385             3,390               3,388
    u_mac     22,000       18,556            26,154              26,784
    u_attn    12,000        9,156            11,599              11,768
    u_fuse    11,000       13,526            20,846              21,032
    u_ctrl     2,400        4,263             4,280               4,286
    other          -        2,610             2,638               2,637
    total     58,400       53,146            70,556              71,548
    SLVT           -        6,350            11,771              12,096
    flops          -       14,514            16,419              16,422

The doubling of the lanes adds 8,228 cells to the MAC array (one multiplier, accumulators and
product registers a lane), 2,612 to attention (a multiplier a lane) and 7,506 to the fusion
unit. The fusion unit's vertex sums hold 32 FP32 words at either count, but its drain takes
LANES/8 accumulators a cycle, so it has four drain paths at 32 lanes, each with a 24 x 24
multiplier and a nine-stage FP32 pipeline, where 16 lanes have two. The fusion unit of the 1.0 RTL, which drained four accumulators a
cycle at 16 lanes, had 20,840 cells (runs/fuse-drain.rst). Fetcher, crossbar and control
do not depend on the lane count. The total is 22.5% over the plan's 58,400 for the
32-lane tile and 38% over the specification's planned 52,000 cells, within sign-off's bar of
1.5 times that figure, 78,000 synthesized cells.

Outline
-------

The outline is sized by flow/floorplan.tcl from the netlist: (cell area with flops at their
scan twin's area + macro area + taps) / 46%, at 3.5:1, in whole rows and sites.

::

    round   cells um2   core                         die                  utilization
    1       11,762.1    384.642 x 109.890 (407 rows)  392.202 x 112.050    46.07%
    2       11,876.5    385.560 x 110.160 (408 rows)  393.120 x 112.320    46.12%

Round 2 is frozen in flow/tile32.tcl: 408 rows of 7,140 sites, a die of 393.120 x 112.320 um
(44,155.2 um^2, aspect 3.500), written into signoff/hga_tile32.toml as the goal on
die_area_um2. The die is 7.1% larger than the 16-lane one (379.890 x 108.540 um), since the ten
SRAMs (7,525 um^2) do not grow with the lanes.

Floorplan
---------

The 1.3 floorplan, kept for reasons of the data flow that the trial's paths bear out: the ten
SRAMs in one row along the south edge, centred, each facing the fetcher and crossbar in the
centre through a channel of its own that holds its read registers and input hold buffers, and
the weight buffer next to the centre on the west. The placer puts the crossbar between the
banks and the lanes, the attention unit above the centre with the weight row, the 32 MAC lanes
east of it over banks 4 to 7 and the adjacency ring, and the fusion unit in the north-west,
with the control unit at the west pins. The lanes do not stand in order of their index: lanes
2, 6, 10 and 14 have their median x at 355 to 366 um and lanes 17, 21, 25 and 29 at 278 to
300 um. The MAC array reaches x 358.5 um at its 90th percentile, and the last 17 um of the
core (x 376 to 393 um) stay below 2% filled, against 10% of the east end at 16 lanes.

The pins are those of the 1.3 abstract, with the same names, directions, layers, shapes,
edges and order along each edge, each moved along its edge by the ratio of the outlines
(1.0348 in x, 1.0348 in y) to the nearest track of its layer (flow/floorplan.tcl,
place_spread_pins): fill and task pins stay in the south centre third under the fetcher and
crossbar, the result pins in the north centre third, AXI4-Lite, resets, cfg_clk and scan on
the west edge.

Placed setup by unit
--------------------

Endpoints by the unit of the register or macro pin that they end at (u_adj, u_feat and
u_weight are the SRAMs), counted below 0, -25, -50 and -100 ps.

Round 1 (aim 1.0): worst -25.2 ps, TNS -25.2 ps, one endpoint below 0.

::

    unit       endpoints       < 0     < -25     < -50    < -100
    u_attn          6109         1         1         0         0
    u_mac          13359         0         0         0         0
    u_fuse          7166         0         0         0         0
    (every other unit 0)
    all            34101         1         1         0         0

    below +25 ps: u_attn logic 5, u_fuse logic 5, u_mac logic 41

The failing endpoint is u_attn.exponent_in[3] to u_attn.w_sig[3], the table lookup,
interpolation and significand rounding of the exponent: 20 levels, 838.6 ps of data, 35.2 ps
of wire (4.2%), a ripple of eight full adders at its end. Its class is logic: synthesis
judged the clock met with 3 ps to spare by its estimate of the layout, and placement added
about 28 ps to this path with little wire. The MAC array's 41 endpoints below +25 ps are the
weight's broadcast from attention (u_attn.w_sig to the lanes' product registers, +5.6 ps at
its worst, 11.8% wire).

Fix by class: synthesis aims at 0.97 of the period (SYNTH_AIM for the derivative, which
leaves 28.3 ps, the growth seen on the failing path). It adds 992 cells (1.4%) and 114 um^2
(1.0%) and moves no other setting. The 16-lane products keep the whole period.

Round 2 (aim 0.97, frozen outline): worst +2.2 ps, TNS 0, no endpoint below 0.

::

    unit       endpoints       < 0     < -25     < -50    < -100
    top              309         0         0         0         0
    u_adj             40         0         0         0         0
    u_attn          6109         0         0         0         0
    u_cfg_rst          6         0         0         0         0
    u_core_rst         6         0         0         0         0
    u_ctrl          2524         0         0         0         0
    u_feat           592         0         0         0         0
    u_fetch          858         0         0         0         0
    u_fuse          7172         0         0         0         0
    u_mac          13359         0         0         0         0
    u_weight         264         0         0         0         0
    u_xbar          2868         0         0         0         0
    all            34107         0         0         0         0

    below +25 ps: u_attn logic 1

Worst path of each unit in round 2, with its levels, data delay and share of wire:

::

    unit       slack ps  levels  data ps  wire ps (share)  from -> to
    u_attn        +2.2     23     812.2    39.1 ( 4.8%)    u_mac.ar_kind[0] -> u_attn.product[18][11]
    u_fetch      +27.1     21     764.9    99.9 (13.1%)    u_ctrl.fill_head_restart -> u_fetch.ring_avail[9]
    u_fuse       +46.6     21     775.2     3.7 ( 0.5%)    u_fuse.g_drain[0].product_full[47] -> .product[5]
    u_mac        +78.3     22     756.0    93.6 (12.4%)    u_attn.w_sig[4] -> u_mac.g_lane[18].product[15]
    u_ctrl       +99.2     16     700.6    95.4 (13.6%)    u_ctrl.drop_phase -> u_ctrl.load_row[0]
    top         +119.8      6     342.8    96.4 (28.1%)    u_mac.g_lane[20].acc[0][23] -> scan_out[6]
    u_adj       +184.2      9     621.6    92.2 (14.8%)    u_fetch.row_step[2] -> u_adj.u_ram/wd_in[15]
    u_feat      +227.3     14     583.9    43.0 ( 7.4%)    u_fetch.rq_mask[1] -> u_feat.u_bank7/addr_in[2]
    u_xbar      +283.3      8     496.7    26.3 ( 5.3%)    u_ctrl.load_row[1] -> u_xbar.younger_q[2][59]
    u_weight    +392.5      8     402.6    18.2 ( 4.5%)    u_fetch.weight_delay[0] -> u_weight.u_ram/ce_in

Cells on each path (reports/trial_paths.rpt of the round):

* u_attn: INVx5_SL OR2x2_SL AND2x6_SL INVx6_SL OA222x2_L AND3x2_SL INVx1_SL AO22x1_SL AND2x2_L
  AO332x1_L NAND2x1_L OAI21x1_L FAx1_L INVx1_SL FAx1_L AND2x2_SL FAx1_SL FAx1_SL INVx1_SL FAx1_SL
  INVx1_SL AO32x1_SL XNOR2x1_L, the lane operand's kind into the attention multiplier of lane 18
* u_mac: INVx4_SL INVx4_SL OA331x2_SL INVx6_SL BUFx6f_SL INVx5_SL OR2x2_L FAx1_L FAx1_L FAx1_SL
  FAx1_SL FAx1_SL FAx1_SL NOR2x1_SL AO21x1_SL INVx1_SL AO32x1_SL INVx2_SL OAI21x1_SL AOI21x1_L
  FAx1_L XOR2x2_SL, the weight from attention to lane 18's multiplier through a tree of
  fanout 27
* u_fuse: BUFx3_L OR2x2_L OA21x2_L INVx1_L AND4x1_L AND2x2_L AND2x2_L AND5x1_SL AND2x2_L
  NAND2x1_L OR3x1_L OR2x2_L OR3x1_L OR2x2_L OR4x1_L OR3x1_L XOR2x2_L AO21x1_L NOR2x1_L AND2x4_L
  OA211x2_L, the drain's normalisation behind its multiplier

Named long paths of round 2 (reports/place_long_paths.rpt and the same query on the fusion
drain and the result port):

::

    request to bank 0..7          +227.3 .. +415.7 ps
    bank read to port             +540.5 ps
    port to lane operand          +638.9 ps
    lane operand to lanes          +98.7 ps
    weight buffer to row          +561.4 ps
    weight row to lanes           +705.5 ps   (the registered broadcast of the row)
    lane row to lanes             +101.5 ps
    attention weight to lanes      +78.3 ps
    accumulate loop               +173.3 ps
    lanes to fusion (drain)       +471.4 ps   u_mac.shadow[707] -> u_fuse.drain_int[2][3]
    fusion to results             +338.5 ps   u_fuse.res_valid -> res_valid

What the 1.3 and 1.5 records left open
--------------------------------------

Each was weighed against the trial's paths, which ask for none of them:

* The fusion unit about 200 um from the lanes that it drains: its drain is registered on both
  sides, and the drain path has +471.4 ps; no fusion path has more than 0.5% wire. Not
  moved.
* Lane-slice regions (MAC lane j beside attention multiplier j): the paths between attention
  and the lanes have +78.3 ps (weight broadcast) and +98.7 ps (lane operand to the attention
  multipliers) with 12% wire, and the worst of them, +2.2 ps, is logic with 4.8% wire. Not
  tried, since a region would only shorten wires that cost no endpoint its slack.
* The empty east end: the lanes fill the core up to about x 376 um, and the 17 um beyond stay
  below 2% filled. No path runs there.
* M6 over the macros at most 60%: the 1.5 floorplan's channel rule and global routing's M6
  reservation over each macro are kept; make tile32-check-m6 reads it on the final layout.

Placed timing is within 25 ps of the period with no endpoint below 0, so routing starts from
round 2.

The trial layout
----------------

Round 2 went on through the clock tree, routing, fill and the views with the 1.5 flow's
stages unchanged. It routed with no violation at +17.6 ps of setup at SS and +11.1 ps of hold
at FF in the flow's own timing, with 81,225 placed cells, of which 2,931 are hold buffers
(876 of them at the fill inputs, 655 and 530 behind INVx1 and AO32x1 logic between
registers, 292 at the scan inputs of core_clk registers). That count is the derivative's hold
buffer bound (``make tile32-cell-classes``). The flip-flops span 39.5 ps at SS and the port
registers lie within 22.1 ps of the mean (``make tile32-clock-report``), and M6 over the
macros is at most 52.4% of the free tracks, over the weight buffer (``make tile32-check-m6``).
