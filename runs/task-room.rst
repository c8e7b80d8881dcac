Task stream room: descriptors taken with the result stream held
===============================================================

The tile interface (*Task stream*) gives one figure of the task stream at the ports: with the
result stream held, the tile takes 14 descriptors of one-row tasks. They are the two entries
of the task input buffer, the issue register, the fetcher's task register, its eight-task
queue and the two tasks whose rows fill the result assembly register and the output register.
No bench counted them before this one. A task issue that waits for an empty task register and
a ready fetcher, where the RTL issues while the register is empty or emptying, leaves every
result row as it was (see *Results*), so no check of rows or errors can show it.


The bench
---------

``tests/task_room/task_room_tb.sv`` drives and reads the ports of ``hga_tile`` only and
names nothing inside the tile. Each case starts from a core reset with the RESTART descriptor
and the marker beat, loads weight rows 0 to 39, 64 feature rows of one half and, for the
VERTEX cases, a LOAD_ADJ with the entries of all the case's vertices, and waits for
STATUS.BUSY to read 0 before it offers the tasks. ``model/gen_task_room.py`` writes
``tests/cases/task_room`` from the reference model, and every row is compared bit for bit.

====  ==========================================  ==========  ==========================================
Case  Tasks                                       res_ready   Check
====  ==========================================  ==========  ==========================================
1     20 VERTEX of 1 to 3 entries, half 0         held low    14 taken and task_ready low after 1,000
                                                              quiet cycles, BUSY set; then all 20 taken
                                                              and 20 rows equal to the model's
2     20 PROJECT of one row, half 1               held low    as case 1
3     12 VERTEX of 1 to 3 entries, half 0         high        12 rows; take edges printed, not checked
====  ==========================================  ==========  ==========================================

Every wait is bounded (20,000 cycles for a stream, 200,000 for the run) and ends in a
``BENCH FAIL`` line; a run passes with exit 0, ``BENCH PASS`` and no ``BENCH FAIL``.
``make task-room`` runs it at 16 and 32 lanes, and ``make test-task-room`` plants
``tests/faults/task_room_needs_ready.patch`` in a copy of the RTL and needs the case 1 and
case 2 messages at both lane counts. Both run in CI (``make ci``). The four runs take about 2 seconds
of wall time.


Results
-------

Runs of ``make task-room test-task-room`` at commit 048e2e3, on the 1.7 RTL:

==========================  ==============  ==============  ===========================
Run                         Case 1 taken    Case 2 taken    Case 3, edges of the 12
==========================  ==============  ==============  ===========================
RTL, 16 lanes               14, 20 rows     14, 20 rows     1 to 12
RTL, 32 lanes               14, 20 rows     14, 20 rows     1 to 12
planted fault, 16 lanes     13 (fail)       13 (fail)       1 2 3 4 6 8 ... 20
planted fault, 32 lanes     13 (fail)       13 (fail)       1 2 3 4 6 8 ... 20
==========================  ==============  ==============  ===========================

With the fault, the issue register stays empty once the fetcher's queue is full, so the tile
holds one descriptor fewer, and the lines are::

  BENCH FAIL: case 1: 13 descriptors taken with the result stream held, expected 14
  BENCH FAIL: case 2: 13 descriptors taken with the result stream held, expected 14

The rows stay equal to the model's with the fault, and case 3's last row leaves at the same
edge as on the RTL: the fetcher's queue hides the slower issue from the result stream.


Not checked
-----------

- The rate. The interface promises at most one descriptor a cycle, so case 3 prints the
  edges at which the burst is taken and does not fail on them; the fault's halved issue rate
  alone would pass it.
- The capacity only on an idle tile with every load done, and only for VERTEX of 1 to 3
  entries and PROJECT of one row: not with a load open, with the kinds mixed, with EMPTY
  vertices, PROJECT of more rows, bad descriptors or a configuration change waiting to issue.
- ``task_ready`` is sampled once, after the quiet window, and how fast the 14 are taken is
  not checked. ``res_valid`` and STATUS.RESULT_VALID during the hold are printed, not checked.
- One configuration and the 833 ps clock; the bench is not run in Verilator, on a netlist or
  in the sign-off's bench.
