Hand-off views 1.1
==================

We rebuilt the hand-off views of the release 1.0 layout with three corrections: the flow's
extraction now gives the vias their resistance, the LEF leaves the M9 supply straps open, and
the hand-off SDCs cover TT as well. The layout flow was not run. The release layout was copied
into the build folder, and ``make extract``, ``make views`` and the checks ran on the copy. Its
``final.def`` is byte for byte the one that the release sign-off run exported and extracted
(the same MD5 sum), and both extractions report 76,348 nets, so the two SPEFs describe one
layout.


Parasitics
----------

The hand-off SPEF gave +32.8 ps of setup at SS, where the sign-off gave +28.2 ps on the same
layout. Timing the hand-off netlist with the sign-off's ``parasitics/SS.spef`` in place of the
hand-off SPEF, with everything else the same, gave +28.157 ps setup and +23.803 ps hold, the
sign-off's own figures. So the whole difference is in the parasitics.

``flow/compare_spef.py`` compares the two files net by net. Capacitance agreed on every net,
ground and coupling alike, and resistance differed on 76,123 of the 76,125 nets:

::

    total capacitance, fF              101869.6       101869.6          -0.0   -0.00%
    coupling capacitance, fF            54979.7        54979.7          +0.0   +0.00%
    resistance, ohm                  13454885.1     25402347.8   +11947462.7  +88.80%
    resistors                          488543.0       655900.0     +167357.0  +34.26%
    second less first, per net:   min       5%      50%      95%      max
      resistance, ohm             0.0     49.9     83.3    505.6   3759.2

The same rules file, extraction corner and coupling threshold (0.1 fF) appear in both logs, so
the missing resistance had to come from outside the rules. The kit's technology LEF gives the
cut layers no resistance, and the sign-off's extraction script sets each cut layer before it
extracts (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9,
the platform's own via values). ``flow/extract.tcl`` did not, so every via was a short. As a
check we counted the vias of every signal net in the DEF (245,547 on V1, 312,717 on V2, 101,452
on V3, 49,231 on V4, 24,781 on V5 and 15,637 on V6) and weighted each by those values, with the
cuts of a multi-cut via in parallel. That predicts 12.35 Mohm of the 11.95 Mohm that was
missing, and per net the difference left over has a median of 2.8 ohm against a median
shortfall of 83 ohm.

``flow/extract.tcl`` now sets the same values on the cut layers. The new hand-off SPEF differs
from the sign-off's only in its date line, and ``make check-parasitics`` shows every net and
every endpoint equal:

::

    func_slow    PASS  setup    28.157    28.157  hold   23.803   23.803  endpoints  31571  31571 /  31569  31569  largest 0.000
    func_fast    PASS  setup   337.923   337.923  hold   13.069   13.069  endpoints  31571  31571 /  31569  31569  largest 0.000
    shift_slow   PASS  setup  2620.810  2620.810  hold   30.870   30.870  endpoints  13669  13669 /  13667  13667  largest 0.000
    shift_fast   PASS  setup  2775.864  2775.864  hold   13.377   13.377  endpoints  13669  13669 /  13667  13667  largest 0.000

Worst slacks of the hand-off netlist with the project's SDC, in ps, before (the release SPEF)
and after (the new SPEF, equal to the sign-off's):

=====  ======  =============  =============  =============  =============
Mode   Corner  Setup before   Setup after    Hold before    Hold after
=====  ======  =============  =============  =============  =============
func   SS      +32.794        +28.157        +22.509        +23.803
func   FF      +343.083       +337.923       +13.282        +13.069
shift  SS      +2,626.058     +2,620.810     +31.066        +30.870
shift  FF      +2,781.028     +2,775.864     +13.609        +13.377
=====  ======  =============  =============  =============  =============

The release SPEF was optimistic for setup by 4.6 ps and, at SS, pessimistic for hold by
1.3 ps. Single endpoints moved by up to 30.8 ps. Compared with the sign-off's SPEF under the
new check, the release SPEF fails on 15,858 endpoints:

::

    func_slow    FAIL  setup    28.157    32.794  hold   23.803   22.509  endpoints  31571  31571 /  31569  31569  largest 30.810

``make test-check-parasitics`` scales every resistor of the hand-off SPEF to 0.53, about what
the release extraction held, and the check fails on it:

::

    bad_func_slow FAIL  setup    28.157    31.691  hold   23.803   16.379  endpoints  31571  31571 /  31569  31569  largest 52.435
                 16652 endpoints differ, first axil_rdata[0] (727.05, 78.135) against (726.948, 79.146)

The clock nets have vias too, so the clock arrives later at every register. The hand-off SDCs
count each port budget from the register nearest the mean arrival, and the core_clk reference
moved from 232.4 to 239.7 ps late (196.2 to 202.2 ps early) at SS and from 137.6 to 144.8 ps
(116.7 to 123.1 ps) at FF. The maximum input delay of ``fill_data`` in the func SS file is now
619.7 ps.

The timing models were rebuilt from the new SPEF. Against the tile timed flat, setup and hold
agree within 2.5 ps at every corner, and the clock to output within 2.4 ps under the
accelerator's 5% OCV, as before. At SS the clock to output of ``res_data[0]`` is now 370.6 ps
flat and 355.1 ps in the model (362.9 and 347.7 ps with the release SPEF).


Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructs every occupied layer over the whole
outline, so the release LEF laid an M9 obstruction over the 35 supply straps, on which the
accelerator must land its V9 vias. ``flow/views.tcl`` now replaces the M9 obstruction with 106
rectangles: the gaps between the straps and the ends of the straps beyond their pins (below
y = 1.071 um and above 107.469 um). M1 to M8 stay obstructed over the whole outline, and the
pins are unchanged. ``make check-views`` now checks M1 to M8 over the outline (it checked M1 to
M7 over the core) and M9 around the straps:

::

    PASS obstructions: M1 to M8 covered over the outline; also obstructed: LVTN LVTP SLVTN SLVTP
    PASS m9_straps: 35 straps open on M9, the rest of the outline obstructed

and fails on the release LEF, which ``tests/views/obstruct_layer.py`` rebuilds from the new one
byte for byte:

::

    FAIL m9_straps: 35 of 35 straps under the M9 obstruction, first VSS at x 6.980 um

``make check-supply-top`` (``flow/supply_top.tcl``) places the tile from its LEF alone in a
small top, 10 um inside the die, and builds a Pad layer grid over it with pdngen: stripes 4 um
wide, each net every 20 um, and a macro grid that connects M9 to Pad. Pad is the kit's routing
layer above M9. The script runs ``check_power_grid`` on both nets, reads pdngen's failed via
report, and then takes every M9 strap from the final DEF and looks for the V9 vias that land on
that strap's pin in the LEF, clear of every M9 obstruction:

::

    PASS grid: 192 vias from Pad to M9, 0 failed, VDD and VSS connected by check_power_grid
    PASS VDD: 17 of 17 straps of the layout reached, 6 vias each
    PASS VSS: 18 of 18 straps of the layout reached, 5 vias each

The tools alone did not tell the two LEFs apart. With the release LEF, pdngen built the same
192 vias, ``check_power_grid`` reported both nets connected, and the router's DRC check
(``drt::check_drc``) found nothing on either top, because both accept a via on a pin that lies
under an obstruction of the same macro. The script therefore judges each via against the
obstructions itself, and
``make test-check-supply-top`` fails on the release LEF and on a LEF without the pin of the
VDD strap at x = 190.58 um:

::

    FAIL VDD: 0 of 17 straps of the layout reached, 102 vias under the M9 obstruction, first strap not reached at x 17.780 um
    FAIL VDD: 16 of 17 straps of the layout reached, 6 vias each, 1 without a pin in the abstract (first at x 190.580 um)


Constraints at TT
-----------------

The views carried a TT timing model without TT constraints. The views rule now writes the
hand-off SDCs of both modes at TT too, and ``make check-handoff-sdc`` checks all six:

::

    func_slow    PASS  setup    28.157    28.157  hold   23.803   23.803  endpoints  31571  31571 /  31569  31569  largest 0.001
    func_typical PASS  setup   274.743   274.743  hold   19.709   19.709  endpoints  31571  31571 /  31569  31569  largest 0.001
    func_fast    PASS  setup   337.923   337.923  hold   13.069   13.069  endpoints  31571  31571 /  31569  31569  largest 0.001
    shift_slow   PASS  setup  2620.810  2620.810  hold   30.870   30.870  endpoints  13669  13669 /  13667  13667  largest 0.001
    shift_typical PASS  setup  2723.332  2723.332  hold   19.709   19.709  endpoints  13669  13669 /  13667  13667  largest 0.001
    shift_fast   PASS  setup  2775.864  2775.864  hold   13.377   13.377  endpoints  13669  13669 /  13667  13667  largest 0.001

At TT the core_clk reference register sees the clock 178.8 ps late and 151.5 ps early, so the
``fill_data`` budget is a maximum input delay of 558.8 ps. In the functional mode the worst
slacks at SS, TT and FF equal those of the sign-off's own timing reports of the release run
(+28.157, +274.743 and +337.923 ps setup, +23.803, +19.709 and +13.069 ps hold).
``make test-check-handoff-sdc`` still fails on the func SS file with one port moved by 5 ps.


Run times
---------

Wall times on the release layout at four threads, with two of the checks running side by side.

===============================================  ===========
Target                                           Time
===============================================  ===========
``extract``                                      26 s
``views`` (three models, LEF, six SDCs, GDS)     5 min 12 s
``check-parasitics``, ``test-check-parasitics``  8 min 23 s
``check-handoff-sdc`` to ``test-pin-skew``       14 min 4 s
``check-views`` to ``test-check-supply-top``     22 s
===============================================  ===========


Failed, or not checked
----------------------

The first run of the views stopped in the slow session, because the router does not take a
``return`` at the top level of a script. The script now ends the sessions of the slow and fast
corners with ``exit`` before the abstract.

The routed repair in the layout flow extracts with the same rules and still without via
resistance (``read_routed_parasitics`` in ``flow/reroute.tcl``), so repair after detailed
routing sees setup about 4.6 ps better than the sign-off does. We left it alone, because a
change there changes the layout, and it is for the next layout run to take up.

In the scan shift mode our timer checks 13,669 setup endpoints and the sign-off 31,571, and the
sign-off reads +2,607.0 ps setup and +23.8 ps hold at SS against our +2,620.8 and +30.9 ps.
Both SPEFs give our figures exactly, so this difference lies in how the two sessions time the
shift mode, not in the parasitics, and it was not looked into further.

Not run: the layout flow and a whole sign-off run. The TT constraints were checked against the
project's SDC in OpenSTA, and against the sign-off's functional TT figures, but in no other
timer. The supply top shows that every strap can be reached from the Pad layer. It does not
check the accelerator's own bumps, drop or DRC.
