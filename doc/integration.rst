Tahiti-HGA tile integration notes
=================================

``hga_tile`` is a flat hard macro of 379.89 x 108.54 um for the 3.5:1 slot
between the network router (south) and the write-back block (north). The
accelerator places 64 copies. These notes give what the accelerator's floorplan,
clock tree, power grid and timing must provide for the tile to work as signed
off. Ports and registers are in the Tahiti-HGA tile interface.


Views
-----

``make views`` writes the hand-off views into ``build/layout/views/``.

===============================  ==============================================================
File                             Contents
===============================  ==============================================================
``hga_tile.gds``                 Layout, with each SRAM as a reference to an empty cell of the
                                 kit's macro name
``hga_tile.lef``                 Abstract: outline, pins, obstructions on M1 to M8, and on M9
                                 around the supply straps
``hga_tile_slow.lib``            Timing model at SS, 0.63 V, 100 C
``hga_tile_typical.lib``         Timing model at TT
``hga_tile_fast.lib``            Timing model at FF
``hga_tile.v``                   Final netlist, with scan chains, fill and taps
``hga_tile.spef``                Parasitics of the final layout
``hga_tile_func_slow.sdc``       Functional constraints for SS, core_clk 833 ps and cfg_clk
                                 1,666 ps
``hga_tile_func_typical.sdc``    Functional constraints for TT
``hga_tile_func_fast.sdc``       Functional constraints for FF
``hga_tile_shift_slow.sdc``      Scan shift constraints for SS, both clocks at 5 ns
``hga_tile_shift_typical.sdc``   Scan shift constraints for TT
``hga_tile_shift_fast.sdc``      Scan shift constraints for FF
===============================  ==============================================================

The SPEF holds one extraction, by the kit's only set of RC rules, so it has no
RC corner of its own. The models and constraints of every corner were made
with that same SPEF. The technology LEF gives the vias no resistance, so the
extraction sets each cut layer to the platform's value (17.2 ohm a cut on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), as the sign-
off's own extraction does. On the release 1.0 and 1.1 layouts the two SPEFs are equal
net for net, and ``make check-parasitics`` times the tile with both. The SRAMs
have typical views only, derated by 10% in the constraints, and every arc that
passes through an SRAM is an estimate at every corner.

The kit ships no layout for its fakeram SRAMs, only their LEF abstracts. The
GDS therefore places the ten SRAMs as references to cells of the kit's macro
names that hold no geometry, and DRC and LVS inside the SRAMs are not part of
the tile's sign-off, which took them as black boxes with their LEF pins. The
accelerator's GDS merge must supply those cells.


Constraints
-----------

The tile's own constraints count every port budget from the mean clock
arrival at the tile's registers, through procedures that the sign-off command
installs and other machines lack. The hand-off SDCs are written from them on the final layout, with
every constraint in plain SDC: the clocks, their uncertainty with the 30 ps pin
skew on the crossings, the derates, the case analysis on ``scan_en``, the reset
exceptions, the drive and load that the tile was signed off with, and each
port delay as a number against its clock at the clock port.

That number holds the clock arrival at the register nearest the mean, which
depends on the corner, so each mode has one file for each of SS, TT and FF. On
the release 1.1 layout the core_clk register sees the clock 276.1 ps late
(231.7 ps early) at SS, 202.8 ps (173.9 ps) at TT and 164.8 ps (139.0 ps) at
FF. The 380 ps budget of ``fill_data`` is therefore a maximum input delay of
656.1 ps in the SS file, 582.8 ps in the TT file and 544.8 ps in the FF file,
and using the SS file at FF would take 111 ps from every port budget. The
accelerator must read the file of the corner that it times. The tile is signed
off at SS and FF only, and the TT files, with the same port budgets, serve the
accelerator's typical timing and power. The numbers change with every new
layout, and ``make views`` writes them afresh.

The files keep the tile's own port environment (a BUFx4_ASAP7_75t_L driving
every input, clocks included, and 5 fF on every output). When the accelerator
times the tile flat it should drop those two lines for its own drivers and
loads.


Timing models
-------------

Each timing model is written in a session with that corner alone, and without
a driving cell on the inputs, so the accelerator's own drivers and clock tree
set the port slews. Each also carries the clock pin skew check described under
*Clocks*.

The setup and hold arcs of the models carry the tile's 5% OCV, but their
delay arcs do not. On the release 1.1 layout at SS, the clock to output of
``res_data[0]`` is 382.6 ps in the model and 399.9 ps when the tile is timed
flat, and its early value is 358.4 ps against 339.2 ps, so the model alone is
17 ps optimistic for setup and 19 ps for hold at the next flop. The
accelerator must therefore derate the tile instance's cell delays by its own
5% OCV, as it does for its own cells (``set_timing_derate -early 0.95`` and
``-late 1.05``, which leave cell checks alone), and must not take the tile out
of that derate. With it, every compared arc is within 2.5 ps of the flat tile
at SS, TT and FF.


Pins and layers
---------------

Signals use M1 to M7 inside the tile. M8 and M9 carry only the supply, and the
M9 straps (1.6 um wide, every 21.6 um) are the tile's ``VDD`` and ``VSS``
pins. The accelerator's grid must connect to every M9 strap, as described
under *Power and supply*.

=================================  ===================  ==========================
Ports                              Edge                 Faces
=================================  ===================  ==========================
``fill_*``, ``task_*``, core_clk   South, centre third  Network router
``res_*``                          North, centre third  Write-back block
``axil_*``, cfg_clk, resets, scan  West                 Control hub, test access
=================================  ===================  ==========================

Data inputs are registered at the pin. The valid and ready inputs of the
streams and of the AXI4-Lite port pass a gate into register enables, within the
port budgets. The stream ports have 380 ps of the core
cycle outside the tile and the AXI4-Lite ports 1,030 ps of the cfg cycle,
counted from the mean clock arrival at the tile's registers.

The signal pins are 24 nm wide and stand on the die edge, on M5 at the south
(327 pins) and north (258) and on M4 at the west (128). The LEF obstructs M1 to
M8 over the whole outline, and M9 everywhere but on the 35 supply straps, which
are left open so that the accelerator's V9 vias can land on them along their
whole length. The accelerator therefore routes nothing across the tile below
the Pad layer, and on M9 it may only add its own supply metal over the straps.
The tile needs no routing keep-out outside its outline.


Clocks
------

``cfg_clk`` must be made from the ``core_clk`` source at half rate, with its
rising edges on rising edges of ``core_clk``. The paths between the clocks have
no synchronizer and are timed as synchronous paths of one core cycle.

The two clock pins of each tile may differ by at most 30 ps, at every corner,
after the accelerator's clock tree. The tile's constraints add these 30 ps to
the uncertainty of every path between the clocks (58 ps for setup and 38 ps
for hold), and the tile signs off with it. The Liberty models have no path
between the two clocks, so each carries a max_skew check on each clock pin
against the other, of 30 ps. The accelerator's timing must run it with the
clock tree propagated, at SS and at FF. In OpenSTA:

::

    report_check_types -max_skew -violators

A tile whose pins are further apart can lose configuration or status bits at
the crossing, and without that check the accelerator's timing would report no
violation. ``make test-pin-skew`` shows the check met with ``cfg_clk`` 25 ps
after ``core_clk`` and violated at 35 ps, in every view.


Power and supply
----------------

The figures below come from the sign-off run of release 1.7 with ``--record``
(runs/ring-overfill.rst), for the bench's workload at core_clk 833 ps, at TT and
0.7 V. The 1.06 GHz part (releases 1.0 to 1.4) drew 27.8 mW in its standard
cells at 943 ps.

========================================  ==========  ==========
Power on the workload                     One tile    64 tiles
========================================  ==========  ==========
Standard cells                            32.3 mW     2.07 W
SRAMs at the specification's figures      60.0 mW     3.84 W
Tile, an estimate                         92.3 mW     5.91 W
Current per rail at 0.7 V                 132 mA      8.4 A
========================================  ==========  ==========

The standard cells split into 5.7 mW of clock tree, 14.8 mW of flops and
11.8 mW of other logic. The SRAMs are counted at 6 mW for each feature bank,
9 mW for the weight buffer and 3 mW for the adjacency ring, which are
estimates at 943 ps. Scaled by 1.2/1.06 they come to 67.9 mW, and the tile to
100.2 mW (143 mA a rail). The sign-off run added the specification's figures to
the 34.1 mW that the SRAMs' own Liberty models give at 833 ps, so its IR
analysis drew 126.4 mW (180.6 mA per rail), and the currents and drops below
are about a third higher than the estimate needs.

Each rail enters the tile through its M9 straps, 17 for VDD and 18 for VSS,
each 1.6 um wide and 106.4 um long. In the IR analysis they carry:

=====  ======  ========  =======  ====================
Rail   Straps  Total     Mean     Largest
=====  ======  ========  =======  ====================
VDD    17      180.6 mA  10.6 mA  16.8 mA (x = 235 um)
VSS    18      180.6 mA  10.0 mA  17.0 mA (x = 245 um)
=====  ======  ========  =======  ====================

The straps over the middle of each half of the tile carry the most, and the
ones at the east and west ends under 2 mA each. ``make strap-currents`` lists
every strap.

The tile's static drop from its M9 straps is 10.7 mV (1.53%) on VDD and
11.5 mV (1.64%) on VSS, both at the adjacency ring. With the SRAM figures
scaled by 1.2/1.06 it is at most 12.1 mV (1.73%) and 13.0 mV (1.86%), a bound
from the same analysis (``make drop-scaled``). The specification allows 3% per
rail (21 mV at 0.7 V) in all, and the accelerator's drop up to the straps adds
to the tile's. With the scaled figures the tile thus leaves the accelerator's
grid 8.9 mV on VDD and 8.0 mV on VSS, and we suggest planning 8.0 mV for both
rails. Note that the tile is signed off against the whole 3% at its own pins,
so a new layout may take a larger share than this one.

The analysis holds every strap at the supply along its whole length. The
accelerator's grid must therefore feed each strap from above along its length,
through V9 from the Pad layer or from bumps on the straps. ``make
check-supply-top`` shows this done from the LEF alone. A small top places the
tile and connects Pad stripes 4 um wide, each net every 20 um, to the straps,
and every strap of the layout gets five or six V9 vias clear of the M9
obstruction. A strap fed only at its two ends would drop about 51 mV at its
middle with 17.0 mA, because M9 at the extraction rules' 0.36 ohm a square
gives the strap 24 ohm (I R / 8). That is more than twice the whole budget.


Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside the tile. Both clocks must run while a reset is held, for
at least two edges of its clock. A core reset alone drops the core's work. The
host must then send one RESTART descriptor on the task stream and one marker
beat (``fill_restart`` high) on the fill stream before new work, because the
router may still hold descriptors and rows from before the reset. The same
holds after power-on. The router must keep both streams in order.


Scan
----

The tile has nine scan chains. Chains 0 to 7 (1,781 or 1,782 flops) are on
``core_clk`` and chain 8 (263 flops) on ``cfg_clk``, from ``scan_in[i]`` to
``scan_out[i]``. Every flop is a scan flop with only an inverting output, so a
chain of odd length returns its data inverted. The clock gates pass every edge
while ``scan_en`` is high. Shift is signed off at 5 ns with 40% of the period
outside the tile on the scan ports. The 106 spare flops are on no chain until
a fix uses one, and a fix that does adds it to a chain, whose length and
inversion then change (doc/plan.rst, *Spare cells and metal fixes*).


Spare cells and the map version
-------------------------------

From release 1.3 on, the tile carries 53 clusters of spare cells, 848 gates
and flops with their inputs tied low and their outputs open, and the map
version in ID[15:8] comes from a tie-high and a tie-low cell a bit. A fix
after the accelerator's base masks, the map version included, can therefore
be made in metal and vias alone, and the tile's abstract, pins and size stay
those of release 1.2. ``make spare-report`` lists every spare by type and
unit region, the ties of each version bit, and the nearest free-running
clock leaf of each spare flop.

Release 1.4 is such a fix. Its views are those of ``build/eco/layout/views``,
its LEF equals the 1.3 LEF byte for byte, and of the masks only M2 to M5 and
V1 to V4 differ from 1.3. The accelerator's software should wait for a read
of STATUS with BUSY = 0 and RESULT_VALID = 0 before a core reset, and before it
takes RESULT_WAITS as final (doc/interface.rst). On a tile that reads map
version 0x02 or lower, STATUS[4] reads 0 and cannot show a waiting row.


Ring overfill in releases 1.0 to 1.6
------------------------------------

Releases 1.0 to 1.6 decide drop mode on the adjacency entries that the fetcher has not yet
read, where the tile specification names the unclaimed entries. A LOAD_ADJ for which
unclaimed + E lies between 769 and 774 can then be appended: a later VERTEX may return a row
that the host counted as dropped, or both streams stop. A host of those releases must keep
unclaimed + E at 768 or less for every LOAD_ADJ, which it can count from its own
descriptors. Release 1.7 drops such a load as specified.


The 32-lane derivative
----------------------

``hga_tile32`` is the tile with the MAC array at 32 lanes, for a slot that takes its larger
outline, at the 1.06 GHz part's clocks (core_clk 943 ps, cfg_clk 1,886 ps). It has the
function, ports, registers and read timing of release 1.4, with ID[7:0] reading 0x20 (ID
0x48470320), and twice the sustained rate: 0.8522 neighbors a cycle on the workload against
0.4541 at 16 lanes. Its views are built by ``make tile32-views`` in
``build/tile32/layout/views`` and keep the file names and the macro name ``hga_tile``, so a
chip can take either tile but not both under that name. The figures below are from the
sign-off run with ``--record`` of its 1.7 layout.

=========================================  ==========================  ==========================
Figure                                     16 lanes (1.4, 943 ps)      32 lanes (hga_tile32)
=========================================  ==========================  ==========================
Outline                                    379.890 x 108.540 um        393.120 x 112.320 um
Signal pins, edges, layers, shapes, order  713, as listed above        the same
Pin places along each edge                 those of 1.2                those of 1.2 x 1.0348
M9 straps                                  17 VDD, 18 VSS, 106.4 um    18 VDD, 18 VSS, 110.2 um
Standard cells on the workload, TT         27.6 mW                     38.0 mW
Tile with the SRAM figures, an estimate    87.6 mW                     98.0 mW
Current per rail in the IR analysis        168 mA                      183.5 mA
Static drop, VDD / VSS                     1.44 / 1.55%                1.41 / 1.28%
Scan chains 0 to 7, chain 8                1,781 or 1,782, 263 flops   2,019 or 2,020, 263 flops
Spare clusters, gates and flops            53, 848 (106 flops)         71, 1,136 (142 flops)
=========================================  ==========================  ==========================

The pins keep the names, directions, layers, shapes, edges and order of the 1.3 abstract, and
each stands at its share of the edge's length, so the router and write-back block see the
same pin order over a 3.5% longer edge (``make tile32-check-lef-spread``). The port budgets
are those of the 16-lane tile, counted from the mean clock arrival as before, but the numbers
in the hand-off SDCs are the derivative's own and change with its layout, so the SDCs, models
and SPEF of the two tiles are not interchangeable. The straps stand at the same pitch over a
wider die, one more for VDD, and the accelerator's grid must reach each one along its length as
for the 16-lane tile. The static drop leaves the accelerator 11.1 mV on VDD and 12.0 mV on VSS
of the 21 mV budget. The derivative's spare clusters are one in each MAC lane and the rest by
unit at the 1.3 rate, so a metal fix planned on one tile finds the same kinds of spares on the
other, in other numbers and places. Chip-level software that serves both tiles reads the lane
count from ID[7:0].


How the views were checked
--------------------------

The views of the third and the fifth sign-off runs' layouts were read back as
the accelerator reads them, each in a fresh session, and so were those of the
release 1.0 layout once the extraction, the LEF and the TT constraints had
been corrected, and those of the release 1.1 layout. The run records *Hand-off views read back* and *Hand-off views
1.1* have the tables. Each check was also seen to fail on its bad input (the
``test-`` target of the same name). ``make handoff-checks`` runs all but the
parasitics in about 15 minutes. ``make check-parasitics`` needs a sign-off
run's extraction (``SIGNOFF_PARASITICS``, by default that of
``build/signoff/hga_tile``), so ``make signoff`` runs it after the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Make target
     - What is read
     - Result
   * - ``check-handoff-sdc``
     - Hand-off netlist and SPEF, once with the project's SDC and once with
       each hand-off SDC, both modes at SS, TT and FF
     - Worst setup and hold slack and the counts of checked endpoints equal,
       and every endpoint's slack within 0.001 ps
   * - ``check-parasitics``
     - Hand-off SPEF against the sign-off's SS, TT and FF extractions net by
       net, and the hand-off netlist timed with each, both modes at SS and FF
     - Every net's capacitance and resistance equal, and every endpoint's
       setup and hold slack equal (the bound is 1 ps)
   * - ``check-timing-models``
     - Each model in a small top, against the tile timed flat at the same
       corner: setup and hold of ``fill_data[0]``, ``task_data[0]`` and
       ``axil_wdata[0]``, clock to output of ``res_data[0]`` and
       ``axil_rdata[0]``, the pin skew check
     - Within 2.5 ps at SS, TT and FF, once the clock to output is derated by
       the accelerator's 5% OCV (up to 20 ps apart without it)
   * - ``check-views``
     - LEF with the kit's technology LEF, and the GDS
     - Outline 379.89 x 108.54 um, 713 signal pins on their edges and layers,
       ``VDD`` and ``VSS`` on M9 alone, M1 to M8 obstructed over the outline,
       M9 obstructed over the outline except the 35 straps and not over any
       of them; GDS top cell ``hga_tile`` with the LEF's outline, the ten SRAM
       references and a label on every pin
   * - ``check-supply-top``
     - LEF in a small top with a Pad layer grid built by pdngen, and the M9
       straps of the final DEF
     - The grid connected by ``check_power_grid``, no failed via, and each of
       the 17 VDD and 18 VSS straps reached by V9 vias on its pin, none of
       them under an M9 obstruction

The power grid tool and the router's DRC check both accept a via on a pin that
lies under an obstruction of the same macro. With the release LEF, which
obstructs M9 over the straps, pdngen builds the same 192 vias and
``check_power_grid`` reports both nets connected. ``check-supply-top``
therefore counts the vias on each strap itself and fails on any via that lands
under the obstruction.

Not checked:

- The tile in the accelerator's own timing, with its clock tree and
  drivers. Of the models, only the arcs above were compared, and not their
  clock tree latency, minimum period, pulse width or power.
- The hand-off SDCs in any timer but OpenSTA.
- The function of the hand-off netlist. Equivalence with the RTL was proven on
  the placed netlist.
- The tile placed in the accelerator's own floorplan: DRC and LVS of the
  merged layout, and the drop of the accelerator's grid down to the straps.
- Any RC corner. The kit has one set of extraction rules.
