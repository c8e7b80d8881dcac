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

========================  ====================================================================
File                      Contents
========================  ====================================================================
``hga_tile.gds``          Layout, with the SRAM macros as references to the kit's views
``hga_tile.lef``          Abstract: outline, pins, and obstructions on M1 to M7
``hga_tile_slow.lib``     Timing model at SS, 0.63 V, 100 C
``hga_tile_typical.lib``  Timing model at TT
``hga_tile_fast.lib``     Timing model at FF
``hga_tile.v``            Final netlist, with scan chains, fill and taps
``hga_tile.spef``         Parasitics of the final layout
``func.sdc``              Functional constraints, core_clk 943 ps and cfg_clk 1,886 ps
``shift.sdc``             Scan shift constraints, both clocks at 5 ns
========================  ====================================================================

Each timing model is written in a session with that corner alone, and without
a driving cell on the inputs, so the accelerator's own drivers and clock tree
set the port slews. Each also carries the clock pin skew check described under
*Clocks*. The SRAMs have typical views only, so every figure that
passes through them is an estimate.


Pins and layers
---------------

Signals use M1 to M7 inside the tile. M8 and M9 carry only the supply, and the
M9 straps (1.6 um wide, every 21.6 um) are the tile's ``VDD`` and ``VSS``
pins. The accelerator's grid must connect to every M9 strap, and its own drop
adds to the tile's, which is signed off at 3% per rail from those straps.

=================================  ===================  ==========================
Ports                              Edge                 Faces
=================================  ===================  ==========================
``fill_*``, ``task_*``, core_clk   South, centre third  Network router
``res_*``                          North, centre third  Write-back block
``axil_*``, cfg_clk, resets, scan  West                 Control hub, test access
=================================  ===================  ==========================

Every port is registered at the pin. The stream ports have 380 ps of the core
cycle outside the tile and the AXI4-Lite ports 1,030 ps of the cfg cycle,
counted from the mean clock arrival at the tile's registers.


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

The tile has nine scan chains. Chains 0 to 7 (1,862 or 1,863 flops) are on
``core_clk`` and chain 8 (263 flops) on ``cfg_clk``, from ``scan_in[i]`` to
``scan_out[i]``. Every flop is a scan flop with only an inverting output, so a
chain of odd length returns its data inverted. The clock gates pass every edge
while ``scan_en`` is high. Shift is signed off at 5 ns with 40% of the period
outside the tile on the scan ports.
