Bench at 32 lanes
=================

The tile is hardened at 16 lanes, but the specification states its throughput target at 32,
and the aging rule of the fill segment buffer and the CONFLICTS counter can only act there. We
built the bench at LANES = 32 on the unchanged RTL of commit c6b4ca3 and ran ``make bench32``
at commit 66e8136 (seed 1). The simulator elaborates a SystemVerilog configuration that sets
LANES on the tile instance and adds a fill monitor beside the testbench. The reference model
needs no change, because each of the 32 features has its own accumulator at either lane count,
so every case's expected rows hold for both builds.

Three runs were made: ``test=workload``, ``test=skewed`` and the new directed case
``test=conflicts`` (tests/cases/conflicts, written by model/gen_cases.py). In the directed case
26 vertices a phase gather rows that all start in one bank, so four banks are read in almost
every cycle, while all 256 rows of the other half are loaded. Single-neighbor vertices then
read back every row that was loaded under the holds. All three runs pass, with bit-exact rows,
exact NEIGHBORS and MAX_LATENCY, and every check of the monitor.

::

    bench32 test=conflicts: pass
      counters: 2675 neighbors, 18081 busy cycles, 163 conflict cycles, latency 4
      FIGURE lanes 32
      FIGURE conflict_cycles 163
      FIGURE held_cycles 163
      FIGURE forced_writes 451
      FIGURE held_last_requests 8
      FIGURE longest_segment_wait 17


Figures
-------

The 16-lane figures are from the sign-off bench on the same RTL. The estimate is
``python3 model/throughput.py --case`` on each case folder.

======================================  ========  ===============  ========  ============
Figure                                  16 lanes  16 lanes scaled  32 lanes  Estimate, 32
======================================  ========  ===============  ========  ============
Neighbors a cycle, ``test=workload``    0.4579    0.916            0.8522    0.885
Neighbors a cycle, ``test=skewed``      0.4394    0.879            0.6872    0.730
Gather latency (MAX_LATENCY), cycles    4                          4
Bench cycles, ``test=workload``         8,229                      4,577
CONFLICTS, ``test=conflicts``                                      163       223
Held cycles seen by the monitor                                    163
Segments written by a hold                                         451
Held requests that end a vertex                                    8
Longest segment wait, cycles                                       17
======================================  ========  ===============  ========  ============

The workload meets the specification's 0.75 neighbors a cycle at 32 lanes, with 0.8522. That
is 7% under the 16-lane figure scaled by two, and agrees with the 0.853 measured once before
the RTL freeze. The gather latency is 4 cycles in all three runs, held requests included,
because a held request is stamped when it fires. CONFLICTS as read over AXI4-Lite equals the
held cycles that the monitor counted, and no segment waited longer than the 17 cycles that the
specification allows. The workload and skewed runs hold no request and read CONFLICTS 0.


The skewed mix does not scale
-----------------------------

The skewed run gives 0.6872, where the 16-lane run scaled by two promised 0.879. It has no bar
of its own, since the specification's target is for the workload mix, and the run passes. We
counted the fetcher's cycles with a probe bound into the bench (not kept). Of the 1,816 busy
cycles, 1,344 load a request and in 398 the fetcher's task queue is empty. In 281 of these the
descriptor waiting at issue is a LOAD_FEAT that is held behind an open load, and in 270 of the
398 that open load is a LOAD_ADJ. At 16 lanes the queue is empty in only 157 of 2,840 cycles.

The cases send each phase's LOAD_ADJ and then the next phase's LOAD_FEAT ahead of the phase's
vertices, and only one load is open at a time. A phase's vertices therefore issue only once its
feature rows and its ring entries have landed, and the ring takes three entries a cycle. At 16
lanes the previous phase's gather covers those loads. At 32 lanes a phase of degree 8 (128
neighbors) is gathered in about 150 cycles, which is too short for the 72 feature rows and 288
ring entries of the phase of degrees 32, 4, 32, 4 that follows. The probe found 98 and 89 idle
cycles before the second and fourth phases start, against 5 each at 16 lanes. The loads do not
get faster with the lanes, so the rate does not scale as lanes/32. The workload loses less in
the same way (406 of 4,242 cycles with an empty queue). Nothing in the RTL is wrong here, and
the cycle estimate shows the same loss.


Bad inputs
----------

``make test-bench32`` plants faults of tests/faults in a copy of the RTL and runs the conflicts
case, which must fail with the message of the check that each fault targets. It also runs the
case on the 16-lane build, and holds the workload rate to a bar of 0.99. All eight fail as
intended.

=============================  ==============================================================
Bad input                      Failing check and message
=============================  ==============================================================
aging_rule_off                 monitor, segment not written 17 cycles after its row was taken;
                               bench, CONFLICTS stayed 0; monitor, aging rule never held
aging_too_early                monitor, request held with no segment of 17 cycles written
conflicts_miscount             monitor, 163 held cycles seen, CONFLICTS read 214
aged_write_wrong_word          bench, row 26 expected ... got ... (read back)
shift_rewrites_segments        monitor, bank 4 written with no fill segment waiting for it
held_request_loses_last        bench, row 15 expected ... got ...
conflicts case at 16 lanes     bench, test conflicts needs the 32-lane build
workload rate bar 0.99         make, workload run under the bar
=============================  ==============================================================

``held_request_loses_last`` is the change that the run record *Mutant survivors* (section
*Last-request flag of a held request*) describes for mutant 25. No 16-lane run can reach it, and the conflicts run at 32 lanes now catches it, because 8 of
its held requests are the last of their vertex. Mutants 0 and 16 act only through a core reset
and are not touched by these runs.


Time and CI
-----------

``make bench32`` takes about 3 s for its three runs and ``make test-bench32`` about 4 s more,
because the simulator compiles and runs each case in about a second. Both are now part of
``make ci``. A whole ``make ci`` at commit 66e8136 with them took 13 min 53 s on this machine,
beside a full sign-off run, with the sign-off command held to four cores (``-j 4``, which CI
does not pass). Its bench,
coverage and mutants took 6 min 13 s of that, and the flow through placement, its checks, the
equivalence run and the early sign-off the rest.

======================  ==========
Step                    Wall time
======================  ==========
``make bench32``        3 s
``make test-bench32``   4 s
``make ci``, whole      13 min 53 s
======================  ==========


What else was run
-----------------

The sign-off command's bench, coverage and mutants ran on the changed testbench at 16 lanes
(``--only lock,design,bench,coverage,mutants``). Bench, coverage and mutants passed as before,
with the same figures (0.4579 and 0.4394 neighbors a cycle, 8,229 cycles, 98.9% of lines and
98.4% of branches, 27 of 30 and 20 of 20 mutants) and the same three survivors. The twelve 16-lane runs also printed the same lines with the old and the new
testbench in the simulator. The conflicts run passed on seeds 2 to 7 as well, with 159 to 165
held cycles. A copy of the testbench with LANES = 32 written on the instance, run in Verilator
without the monitor, gave the same counters and figures on all three runs.


Not checked
-----------

- The 32-lane runs are outside the sign-off command's bench, coverage and mutants, which take
  only the 16-lane build, and ``make bench32`` runs seed 1 only.
- The monitor reads the fetcher's request register, fill take and bank write enables by their
  hierarchical names, so it serves the RTL and no netlist. No 32-lane netlist was simulated.
- The 32-lane figures come from the RTL alone. No 32-lane layout exists, and its timing is
  known only from the first synthesis (run record *First synthesis and the lane count*).
- The cycle estimate puts CONFLICTS 37% above the measured count and the rates 4 to 6% above
  the measured ones, so it serves as a cross-check and not as a prediction.
