Hand-off views read back
========================

We read the hand-off views back the way chip integration will read them, on two layouts: the
one that the third and fourth whole sign-off runs judged (RTL commit c6b4ca3, flow commit
ef811ae), and the one of the fifth run (flow commit 7323a3e). Each layout was copied into the
build folder, and ``make views`` and the checks ran on the copy through ``LAYOUT_DIR``, with
the scripts of commit 70cb4e4. The layout flow itself was not run. On the third run's layout
the rebuilt timing models, LEF, netlist, SPEF and GDS came out byte for byte as the flow had
written them, and four hand-off SDCs took the place of the copies of the project's SDC. Every
check ran in fresh sessions.


Constraints
-----------

``constraints/func.sdc`` and ``shift.sdc`` source the sign-off command's own SDC procedures
and take every port delay against the clock pin of a register that ``at_mean_arrival`` picks
near the mean arrival. The views copied the two files as they were, so no machine without the
sign-off command could read them. ``flow/handoff_sdc.tcl`` now reads the project's SDC on the final layout,
writes it out with ``write_sdc``, and turns each delay into a number against the clock at its
port. OpenSTA adds the register's late clock arrival to a ``-max`` delay and its early arrival
to a ``-min`` delay (read from its own path reports), so an input delay grows by that arrival
and an output delay shrinks by it.

The arrival depends on the corner, and so does the register chosen. On the fifth run's layout:

=====  ======  ========  ======================================================  =====  =====
Mode   Corner  Clock     Register nearest the mean                               Late   Early
=====  ======  ========  ======================================================  =====  =====
func   SS      core_clk  ``u_mac.row_delay[3][131]$_DFF_P_``                     232.4  196.2
func   SS      cfg_clk   ``u_ctrl.reg_beta[3][16]$_SDFFE_PP0P_``                 259.3  225.8
func   FF      core_clk  ``u_fuse.g_vertex_sum[0].g_lane[2].value[31]$_DFF_P_``  137.6  116.7
func   FF      cfg_clk   ``u_ctrl.reg_score_shift[3]$_SDFFE_PP1P_``              152.1  133.4
shift  SS      core_clk  ``u_xbar.select_2[0][3][0]$_DFF_P_``                    231.1  196.7
shift  SS      cfg_clk   ``u_ctrl.w_data[12]$_SDFFE_PP0P_``                      259.3  226.9
shift  FF      core_clk  ``u_fuse.g_drain[3].product_full[14]$_DFF_P_``          136.7  118.4
shift  FF      cfg_clk   ``u_ctrl.w_data[27]$_SDFFE_PP0P_``                      149.0  131.4
=====  ======  ========  ======================================================  =====  =====

On the third run's layout the core_clk arrivals were 279.4 and 239.9 ps at SS and 165.6 and
143.7 ps at FF. One file cannot serve both corners: the SS file's maximum input delay for
``fill_data`` (612.4 ps) is 95 ps over the FF file's (517.6 ps). So each mode has a file for
SS and one for FF, and the sign-off does the same, since it times each corner in a session of
its own.

``make check-handoff-sdc`` times the hand-off netlist with the hand-off SPEF at SS and FF,
once with the project's SDC and once with the hand-off SDC, eight sessions in all. It compares
the worst setup and hold slack, the counts of endpoints with a slack, and the slack of every
endpoint, and fails on a difference over 0.5 ps, on a timer warning while reading, or on an
unread line. On the fifth run's layout it printed:

::

    func_slow    PASS  setup    32.794    32.794  hold   22.509   22.509  endpoints  31571  31571 /  31569  31569  largest 0.001
    func_fast    PASS  setup   343.083   343.083  hold   13.282   13.282  endpoints  31571  31571 /  31569  31569  largest 0.001
    shift_slow   PASS  setup  2626.058  2626.058  hold   31.066   31.066  endpoints  13669  13669 /  13667  13667  largest 0.001
    shift_fast   PASS  setup  2781.028  2781.028  hold   13.609   13.609  endpoints  13669  13669 /  13667  13667  largest 0.001

and on the third run's layout:

::

    func_slow    PASS  setup    26.926    26.926  hold   23.953   23.953  endpoints  31571  31571 /  31569  31569  largest 0.001
    func_fast    PASS  setup   341.410   341.410  hold   11.255   11.255  endpoints  31571  31571 /  31569  31569  largest 0.001
    shift_slow   PASS  setup  2629.010  2629.010  hold   23.953   23.953  endpoints  12421  12421 /  12419  12419  largest 0.001
    shift_fast   PASS  setup  2780.437  2780.437  hold   11.255   11.255  endpoints  12421  12421 /  12419  12419  largest 0.001

``make test-check-handoff-sdc`` moves the setup output delay of ``res_data[0]`` by 5 ps in a
copy of the func SS file. The check then fails on exactly that endpoint, although the worst
slacks and the counts stay equal (fifth run's layout):

::

    bad_func_slow FAIL  setup    32.794    32.794  hold   22.509   22.509  endpoints  31571  31571 /  31569  31569  largest 5.000
                  1 endpoints differ, first res_data[0] (404.511, 98.874) against (399.511, 98.874)

The timer lists some endpoints with no slack (the scan enables under case analysis) in one
session and not in the other, so an endpoint missing from one summary counts as unchecked
there. The setup slack at SS with the hand-off SPEF, which the flow extracted, is 4.6 ps over
the sign-off's (+32.8 against +28.2 ps on the fifth run's layout), since the sign-off extracts
its own. Both sessions of each pair read the same SPEF, so the comparison is not touched. The
difference came from the flow's extraction, which took every via as a short, and the run record
*Hand-off views 1.1* has the cause and the fix.


Timing models
-------------

``make check-timing-models`` reads each model in ``tests/cases/timing_model/top.v``, a top
with every port of one tile brought out, with the project's BUFx4 drive on every input and
5 fF on every output. It times the tile flat from ``final.v`` and ``final.spef`` with the
project's SDC at the same corner, in the same Liberty files as the views. The setup and hold
figures are what the check asks of the data at the port against the clock at its port (delay
to the check, plus the check's own time, less the capture clock's latency), so port delays and
clock margins drop out. Clock to output runs from the clock's edge at its port. The pin skew
row compares the models' max_skew value with the extra uncertainty that the project's SDC
puts on the crossings. On the fifth run's layout, model less flat, in ps:

======================================  =======  =====  =====  =====  ======  ======  ======
Arc                                     Flat SS  View   View   View   5% OCV  5% OCV  5% OCV
                                                 SS     TT     FF     SS      TT      FF
======================================  =======  =====  =====  =====  ======  ======  ======
``fill_data[0]`` setup                  -33.7    -2.4   -2.0   -1.9   -1.5    -1.4    -1.5
``fill_data[0]`` hold                   121.1    1.1    1.2    1.4    2.0     1.8     1.9
``task_data[0]`` setup                  -27.0    -2.3   -1.9   -1.7   -1.1    -1.1    -1.1
``task_data[0]`` hold                   114.7    1.0    0.8    1.1    2.2     1.7     1.7
``axil_wdata[0]`` setup                 -79.4    -0.2   -0.1   0.1    0.0     0.0     0.2
``axil_wdata[0]`` hold                  163.4    -0.1   -0.1   -0.1   0.1     0.0     0.0
``res_data[0]`` clock to output, max    362.9    -15.2  -10.4  -7.4   2.1     2.1     2.2
``res_data[0]`` clock to output, min    303.1    17.6   13.2   10.5   1.6     1.5     1.5
``axil_rdata[0]`` clock to output, max  360.5    -16.7  -12.4  -9.6   0.5     0.1     0.1
``axil_rdata[0]`` clock to output, min  313.1    16.3   11.9   9.3    -0.2    -0.1    -0.1
Clock pin skew, setup and hold          30.0     0.0    0.0    0.0    0.0     0.0     0.0
======================================  =======  =====  =====  =====  ======  ======  ======

Setup and hold agree within 2.5 ps at every corner, the model on the optimistic side for setup
and the pessimistic side for hold. The rest comes from the model's tables, which lump the
input wire into one pin capacitance and are read between their slew points. The third run's
layout gave the same picture, within 1.8 ps for setup and hold.

The clock to output does not agree. The model's values are the flat tile's without its 5%
OCV (347.7 x 1.05 = 365.1 against 362.9 ps, and 320.7 x 0.95 = 304.7 against 303.1 ps), so the
model writer put the derates into the checks but not into the delay arcs. On its own the
model is 15 to 17 ps optimistic at SS for setup at the next flop and 16 to 18 ps for hold
(18 and 19 ps on the third run's layout). The last three columns show the models under the
accelerator's own 5% OCV on the top's cells, the tile instance included, and then every arc is
within 2.2 ps. We changed nothing in the views. The integration notes now ask the accelerator
to keep the tile under its OCV derate.

``make test-check-timing-models`` removes the setup arc of ``fill_data[0]`` from a copy of the
SS model, and the table then fails with ``missing: slow view: fill_data[0] setup``. The first
run of the check failed as well, on the flat tile's two pin skew figures, which the script had
not read because the report ran outside the script's own scope. The committed script reads
them.


LEF and GDS
-----------

``make check-views`` reads the LEF with the kit's technology and cell LEFs in OpenROAD, and
the GDS with KLayout's Python module. Both layouts gave the same lines:

::

    PASS size: 379.890 x 108.540 um, frozen die 379.890 x 108.540 um
    PASS class: CLASS BLOCK
    PASS ports: 713 of 713 signal pins
    PASS pin_edges: every pin on its edge (fill_*, task_*, core_clk south centre; res_* north centre; the rest west)
    PASS pin_layers: signal pins on M1 to M7
    PASS supply_VDD: 17 M9 straps
    PASS supply_VSS: 18 M9 straps
    PASS obstructions: M1 to M7 covered over the core; also obstructed: LVTN LVTP M8 M9 SLVTN SLVTP
    PASS top_cell: top cells hga_tile, expected hga_tile
    PASS outline: bounding box 0.000 0.000 379.890 108.540 um, LEF 0 0 379.890 108.540
    PASS srams: 8 fakeram_256x64, 1 fakeram7_64x256, 1 fakeram7_256x32; cells without geometry: fakeram7_256x32 fakeram7_64x256 fakeram_256x64
    PASS pin_labels: 715 of 715 pins labelled on their LEF shapes

The port list and edges are those of the tile interface and the specification's floorplan, and
the expected outline is computed from the frozen rows and sites. The obstructions cover every
layer up to M9 over the whole outline, so nothing of the accelerator can cross the tile below
the Pad layer. The three SRAM cells in the GDS hold no geometry at all: the kit ships no layout
for them, and the GDS merge keeps their names only (the comment in ``flow/gds.py`` says they
keep their LEF abstract, which they do not). The sign-off's LVS took them as black boxes with
their LEF pins.

``make test-check-views`` moves ``res_data[0]`` to the south edge in a copy of the LEF, which
fails with ``FAIL pin_edges: 1 pins, first res_data[0] on south_centre, wanted north_centre``,
and drops its label from a copy of the GDS, which fails with ``FAIL pin_labels: 714 of 715
pins labelled on their LEF shapes, first missing res_data[0]``.


Power and supply figures
------------------------

The integration notes take their power and drop from the reports of the fifth whole sign-off
run (SIGNOFF PASS, flow commit 7323a3e). Its power sums to 60.96 mW over the instances,
30.58 mW of them standard cells and 30.38 mW the SRAMs' own Liberty models, and the sign-off
adds the specification's 60 mW for the SRAMs on top, 120.96 mW in all. With the SRAMs at the
specification's figures alone, a tile draws 90.6 mW. ``make strap-currents
SIGNOFF_IR_DIR=...`` sums the M8 to M9 via currents of the IR analysis under each strap:

::

    VDD: 17 straps, 172.8 mA in all, 10.2 mA on average, 0.4 to 17.6 mA
    VSS: 18 straps, 172.8 mA in all, 9.6 mA on average, 0.1 to 19.2 mA

The drop is 13.0 mV (1.86%) on VDD and 10.1 mV (1.44%) on VSS, with each strap held at the
supply along its whole length. The fourth run, on the third run's layout, gave 174.5 mA per
rail, 17.8 and 19.5 mA on the busiest straps, and 1.87% and 1.44%.


Make targets and run times
--------------------------

Each target reads whatever ``LAYOUT_DIR`` holds. The times are wall times at four threads on
the fifth run's layout, with other jobs on the machine.

============================  ===========  ==================================================
Target                        Time         Reads
============================  ===========  ==================================================
``views``                     5 min 2 s    the final DEF, SPEF and GDS; writes the models,
                                           LEF, netlist and the four hand-off SDCs
``check-handoff-sdc``         8 min 14 s   views netlist, SPEF and SDCs, project's SDC
``test-check-handoff-sdc``    2 min 19 s   the func SS hand-off SDC with one port moved
``check-timing-models``       4 min 27 s   the three models, ``final.v``, ``final.spef``
``test-check-timing-models``  1 min 25 s   the SS model without one arc
``check-views``               5 s          views LEF and GDS
``test-check-views``          8 s          LEF with one pin moved, GDS without one label
``strap-currents``            3 s          views LEF, a sign-off run's ``ir/`` folder
============================  ===========  ==================================================

``make handoff-checks`` runs the six checks and tests, about 17 minutes.


Failed, or not checked
----------------------

Only the first timing model run failed, on the script fault described above. The clock to
output of the models is 7 to 19 ps off without the accelerator's OCV, which the integration
notes now cover. Not checked:

- The tile in the accelerator's own timing, with its clock tree and drivers. Of the models,
  only the arcs in the table were compared, and not their clock tree latency, minimum period,
  pulse width or power.
- The hand-off SDCs in a timer other than OpenSTA, and at TT, where none was written.
- The function of the hand-off netlist (equivalence with the RTL was proven on the placed
  netlist).
- The tile placed in the accelerator: DRC, LVS, and a V9 connection to the M9 straps under the
  LEF's M9 obstruction.
- Any RC corner: the SPEF is the one extraction that the kit's rules give.

The specification's floorplan table counts 326 pins on the south edge; the LEF has 327, since
``fill_restart`` came with the restart markers after that table was written. We left the table
as it is.
