Mutant survivors
================

The mutants check left four of the 30 mutants drawn over all modules alive (numbers 0, 11, 16
and 25 of mutants.csv), which put the bench exactly at the bar of 26 caught. We worked each one
through the specification. Mutant 11 showed a gap in the bench and is now caught by
``test=edges``. The other three change nothing that the host can see under the interface's
rules, and we show why below. Each was also simulated as a copy of the RTL with the change,
with a probe bound into the bench that logs every output port in every core cycle. Neither the
copies nor the probe are kept.

=======  ===========================================================  ========  ==================
Mutant   Change                                                       Before    After
=======  ===========================================================  ========  ==================
0        Core reset lost for ``u_fetch.older_pending``                survived  survives, unseen
11       ``entry_count >= 2`` stuck at 1 in ``u_fetch.next_ok``       survived  ``test=edges``
16       ``~core_rst_n`` inverted in the copy clock gate's enable     survived  survives, unseen
25       ``u_fetch.rq_last_q`` cleared while a request is held        survived  survives, unseen
=======  ===========================================================  ========  ==================

After the change the check catches 27 of 30 over all modules and still 20 of 20 in control
logic. The edges run grew from 8,361 to 11,053 core cycles, and the workload run's figures and
traffic are unchanged.

=====================================  =============  =============
Figure                                 Before         After
=====================================  =============  =============
Mutants caught, all modules            26 of 30       27 of 30
Mutants caught, control logic          20 of 20       20 of 20
Line and branch coverage               98.9%, 98.4%   98.9%, 98.4%
Simulation time of the twelve runs     0.37 s         0.34 s
Workload neighbors a cycle, cycles     0.4579, 8229   0.4579, 8229
=====================================  =============  =============


Run end from a single buffered entry (11)
-----------------------------------------

The fetcher decides whether a NEIGHBOR request ends its relation run by comparing the relation
of the next buffered entry. It must therefore wait until two entries are buffered, unless the
entry is the vertex's last. With the condition stuck at 1 it compares against an empty slot,
which holds ring read data from a cycle without a read (undefined in the SRAM model). The run
end then follows that data instead of the next entry.

The edges run already had vertices with relation changes at adjacency row boundaries, but their
rows came close behind each other, so the fetcher never caught up with the ring writer. A fill
row can now be flagged late in fill.hex (flag value 4 in the first digit), and the bench holds
such a row back for 200 core cycles. Every row after the first of those loads is late, so the
fetcher drains the ring and holds a single entry at each row end. Five more vertices put
continuing runs and relation changes at those points for relations 0, 2 and 3, so a wrong run
end shows whatever the empty slot holds. Relation 1 is kept out of them, because the edges
configuration gives it an infinite weight, which saturates the row and hides a wrong run.

::

    mutant, seed 1   BENCH FAIL row 3 expected f8defcee1003e3cb0201fc04e405f910e615f805d603d5da10f41bf4ffd70630
                                  got eae609f51902d9c6f7100b0ee702f211f30dfa09e20fd8db08e80efaf4cbfb27

The mutant failed ``test=edges`` on all 12 seeds tried (1 to 12, random initial state), and the
RTL passed on all of them. A probe in the mutant counted the requests made with a single entry
buffered. On the old case it found none on seeds 1 to 6, so the state was never reached.


Segment buffer through a core reset (0)
---------------------------------------

Without its reset, ``older_pending`` keeps the older slot's bits through the first reset
cycle. That cycle's reset clears the request mask and the younger slot, so in the second reset
cycle every bank is free, the remaining segments are written, and the bits are zero. A reset is
held for at least two edges, so the buffer is empty when the core leaves reset, as in the RTL.
The only difference is the write, during the reset, of segments of the row that the cut
LOAD_FEAT was writing. The interface (section *Core reset alone*) leaves every feature row
undefined after a core reset, and the host loads them again before any task reads them.

In ``test=reset_core`` the probe dumped all eight banks each time the core left reset. On seed 1
one 64-bit word of absolute row 266 differed from the RTL's, on seed 3 one word of row 263, and
on seed 2 none. Both rows are in rows 256 to 319, which the cut load was writing and
``reset_core/after`` loads again. The port logs of all twelve runs were identical on seeds 1 to
3.


Configuration copies through a core reset (16)
----------------------------------------------

The copies of SLOPE, SCORE, REQUANT and BETA0 to BETA3 are clocked through a gate enabled by
``issue_task | ~core_rst_n``. With the inversion the gate is open whenever the core is out of
reset and closed during a reset, so the copies keep their old values through a core reset
instead of taking the reset values. Outside a reset they still change only when a task issues.
The copies are read by the tasks in flight and by the configuration rule, which holds a task
back only while ``tasks_in_flight`` is not zero. A core reset clears ``tasks_in_flight`` and
drops every task, and each task loads the copies when it issues, so no task and no issue
decision ever sees the value that the reset left.

In the copies the probe found values other than the reset values after every core reset (three
in ``test=reset_core``, and after the power-on reset in every run), and the port logs of all
twelve runs were identical on seeds 1 to 3.


Last-request flag of a held request (25)
----------------------------------------

``rq_last_q`` is loaded with each request. With the mutant it is cleared in every cycle without
a load, so it differs only when a request stays in the request register for a second cycle.
That happens only when the aging rule holds the request, and at 16 lanes the aging rule can
never fire. A request is loaded only into an empty request register, so a bank is read at most
every other cycle. In each cycle without a read every segment of the older slot is written, and
the younger row moves down and is written in the next such cycle. A segment thus waits at most
four cycles, far below the 16 that the rule needs.

We ran a stress case on both designs, with every gathered row starting in bank 0 while half 1
was loaded at full rate. The oldest segment had waited 3 cycles, no request was held or stayed
two cycles in the register, CONFLICTS read 0, and the port logs were identical. Every bench run
also reports 0 conflict cycles.


Open points
-----------

At 16 lanes the aging rule and the CONFLICTS counter never act, so no test at the ports can
reach them, and mutants inside them will survive. They would act at 32 lanes, where requests
can fire in consecutive cycles. The arguments for mutants 0, 16 and 25 rest on the
specification's reset and spacing rules and on the simulations above. No formal proof was run.
