Fourth whole sign-off run: the final limits
==========================================

The locked limits now hold the frozen outline as a goal on ``die_area_um2`` (41,232 to 41,234
um2). With them copied in (commit 90eea9d), the whole sign-off run went again with --record
on the unchanged layout of the third run (RTL c6b4ca3, flow ef811ae):

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 63 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hga_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It took 28 minutes. Every figure equalled the third run's (die 41,233 um2, setup +24.6 ps at
SS, hold +11.3 ps at FF, 83,534 placed cells), so runs/signoff.csv did not change. The fifth
run (runs/hold-buffers.rst) then recorded the layout with fewer hold buffers.
