Second whole sign-off run
=========================

The routed database after the fixes of the first run (flow of commit 52c7a8f: M6 and M7
straps at 288 and 544 nm, 12 ps hold margin, a clock buffer beside each SRAM) went through
the whole sign-off run with --record, RTL of commit 1f15704. 27 checks passed and one failed:

::

    FAIL  ir           1 of 2 items passed
          fail drop/VSS: 3.0961 % (at most 3), 21.7 mV at u_adj.u_ram (214.132, 22.944)
          note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 18 pin shapes on M9
    SIGNOFF FAIL hga_tile (not signed off): 27 passed; failed: ir

======================  ===========  ===========
figure                  first run    second run
======================  ===========  ===========
setup slack (SS)        +35.9 ps     +23.8 ps
hold slack (FF)         -4.1 ps      +7.7 ps
clock slew at TT        128.5 ps     41.1 ps
clock skew              85.2 ps      27.0 ps
port skew               23.0 ps      16.7 ps
DRC rules failed        2            0
static drop             1.38%        3.10%
placed cells            77,073       81,213
utilization             49.2%        50.0%
power                   121.4 mW     121.4 mW
======================  ===========  ===========

The drop rose because the new M6 straps (288 nm) reached the M7 straps only every 21.6 um,
so the current from the M5 straps crossed up to 10.8 um of thin M6. The worst spot is the
adjacency ring, at the centre of the bank row, farthest from the M9 pins' reach through M7.
Both M6 and M7 straps now stand every 10.8 um at 544 nm (commit ecdbe62), which the third
run judges. The extra hold buffers of the 12 ps margin account for most of the 4,000 more
placed cells.
