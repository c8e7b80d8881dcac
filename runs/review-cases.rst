Second review: four cases run on the design
===========================================

A second review of the plan raised four cases (S1 to S4 in doc/design_review.rst). For each
we wrote a directed bench sequence from the specification and ran it on the RTL of commit
4cacb91, the frozen RTL with only the specification changed, before touching the design.

====  ====================================  ==================  ===========================
Case  Sequence                              RTL 4cacb91         RTL after c6b4ca3
====  ====================================  ==================  ===========================
S1    Runs of degree 32, 4, 1 and 1, 1, 1   pass                pass (``test=shadow``)
      right behind each other
S2    Two loads taken, core reset, stale    fail: C got B's     pass (``test=reset_core``)
      rows in the router, then load C       rows
S3    Crossings with 30 ps of pin skew      not timed           timed, met (sign-off)
S4    LOAD_ADJ 480 twice, ten VERTEX of     pass                pass (``test=overfill``)
      E = 96, LOAD_FEAT of the same half
====  ====================================  ==================  ===========================

S1 and S4 were already closed by the specification and needed no change. The spacing
counter held all 24 run ends of the new run at exactly 8 cycles, and the five vertices
without entries were dropped with BAD_DESC while the LOAD_FEAT behind them ran.

S2 failed as the review predicted. In the old protocol the host sent LOAD_FEAT C with its 8
rows after the reset, then a weight load and a PROJECT of C's rows. All 8 result rows equal
the model's result with B's rows written into C:

::

    row 0 got      02fd0703fffff4090e0e04060608f8f6f504f60cf2f60205fffdfbedf9fb03f7
           expected 040af3e7fc010204fcfafdf7000508fcf9000500f5f7f6eced0109f9f5fefefa (C's rows)
           one load behind 02fd0703fffff4090e0e04060608f8f6f504f60cf2f60205fffdfbedf9fb03f7
    ERROR reads 0x00000004 after the projection rows
    8 of 8 projection rows received, 50 of 56 fill rows taken
    BENCH FAIL old protocol: C's rows replaced by B's after the core reset

FILL_FIRST came only from the weight load, whose first row arrived as its ninth. With loads
of equal size nothing at all would have shown. The fix (commit c6b4ca3) keeps both streams
in a restart phase after every core reset until the host's RESTART descriptor and
``fill_restart`` marker beat. The old-protocol sequence is not kept in the bench, because the
protocol it follows no longer exists. ``test=reset_core`` now runs the same situation with
the markers, a descriptor held through the reset and the stale rows of three loads, and
checks the rows, ERROR and STATUS.RESTART. Eight wrong variants of the fix (marker written as
a row, no task phase, RESTART setting BAD_DESC, and others) each failed that run, and the
variant that ends the phase on ``fill_first``, as before, is kept as a planted fault for the
sign-off command's faults check (``tests/faults/restart_on_fill_first.patch``).

S3 is a constraint. The 30 ps of pin skew is added to the uncertainty between the clocks in
both modes, and the layout of flow commit ef811ae met it in the sign-off timing (setup +24.6
ps and hold +11.3 ps at the worst endpoints of all paths, with 38 ps of hold uncertainty on
the crossings). The Liberty views had no path between the clocks, which is how the accelerator
would have missed the fault. Each view now carries a max_skew check of 30 ps on each clock pin
against the other. In a one-tile top read by OpenSTA it reads +5 ps of slack with cfg_clk 25
ps late and -5 ps at 35 ps, and a view without the arcs reports neither
(``make test-pin-skew``).

Bench figures before and after the RTL change. Before it, the bench had the S1 and S4
sequences and the old start-up without markers.

=================================  ==============  ==============
figure                             RTL 4cacb91     RTL c6b4ca3
=================================  ==============  ==============
runs passing                       12 of 12        12 of 12
neighbors a cycle, workload        0.4582          0.4579
neighbors a cycle, skewed          0.4401          0.4394
coverage, lines                    98.88%          98.89%
coverage, branches                 98.35%          98.36%
=================================  ==============  ==============

The workload rate fell slightly because the start-up RESTART counts as busy cycles.
