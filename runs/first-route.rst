Routing: congestion, overflow and M6 over the banks
===================================================

This record checks the routing plan of the specification (section *Floorplan*): the channel
between the bank row and the lanes, and M6 over the banks at no more than 60% of its tracks.
It is taken from the layout of RTL commit c6b4ca3 and flow commit ef811ae (``make gds``,
four threads), the one that the third whole sign-off run judged.

Global route
------------

The first global routes were over capacity on about 10,000 gcell edges, mostly over the inner
banks and in the channel, and the congestion passes brought that to none. The tightest spot
left is at (210.9, 4.6) to (213.2, 6.8) um, between the adjacency ring and the fill pins on
the south edge, at 122% of what the detailed router can fill, and 4.5% of the die is over
100%. Detailed routing then finished with no violation.

=====  ============  =====
Layer  Wire (um)     Share
=====  ============  =====
M2     67,795        11%
M3     132,024       21%
M4     145,543       23%
M5     72,499        11%
M6     144,085       23%
M7     49,235        8%
=====  ============  =====

The congestion picture (``make congestion-picture``, ``build/layout/congestion.png``) shows
the channel above the bank row evenly loaded, and the heaviest use at the south centre, where
the fill and task pins, the fetcher and the crossbar meet the inner banks.

M6 over the macros
------------------

``python3 flow/bank_tracks.py build/layout/final.def`` counts the M6 wires that cross each
macro's vertical centre line, against its 656 tracks (731 over the weight buffer).

=========  ========  =====  =====
Macro      Centre x  Wires  Use
=========  ========  =====  =====
bank 0     60.9      9      1.4%
bank 1     85.7      198    30.2%
bank 2     103.0     206    31.4%
bank 3     127.8     405    61.7%
weights    153.3     392    53.6%
ring       214.1     460    70.1%
bank 4     227.2     445    67.8%
bank 5     252.0     256    39.0%
bank 6     269.3     247    37.7%
bank 7     294.1     105    16.0%
=========  ========  =====  =====

The outer banks stay well under the plan, but bank 3, bank 4 and the ring, which sit either
side of the crossbar, carry 62 to 70%. Besides the bank buses, the wires from the crossbar's
port registers to the lanes and the fill data from the south pins cross there. The plan's 60%
is missed by up to 10 points at those three macros. The design routed with no violation, so
we leave it, and a denser design would move the bank read registers of banks 3 and 4 into the
channel first.

Timing after routing
--------------------

Slack in ps from the flow's own timer, with estimated parasitics before extraction:

====================  ======  =========  ========
Step                  Corner  Setup WNS  Hold WNS
====================  ======  =========  ========
Global route          slow    -9.8       +2.4
Global route          fast    +300.5     -21.1
Detailed route        slow    +19.5      -5.5
Detailed route        fast    +339.8     -10.5
After repair          slow    +19.6      +23.9
After repair          fast    +339.5     +11.4
====================  ======  =========  ========

The sign-off timing on the extracted layout is in third-signoff.rst.
