Stall checks of the ring after a cut
====================================

A one-line fault in the sequencer's count of the slots that a cut frame
releases passed every run of the bench. In ``rtl/pdaf_seq.v``, line 118,
the fault reads ``row[1:1]`` in place of ``row[1:0]`` in

.. code-block:: verilog

   assign cut_quads = claimed_quads - {row[1:0], 1'b0};

``cut_quads`` is the number of groups of four slots that a cut frame still
holds: its claimed rows rounded up to a multiple of 4, less the 8 rows that
each of its ``row`` finished block rows has released (the plan's section
The ring). With the fault the subtraction takes
``2 row[1]`` groups instead of ``2 (row mod 4)``, so a cut in block row 1,
2 or 3 (mod 4) releases 8, 8 or 16 slots more than the frame holds. The
release pointer then runs ahead of the slots that are really free, for as
long as the core is not reset.

Why the runs missed it
----------------------

The records do not change as long as the ring never fills: the sequencer
reads its rows from the frame's base slot, and the release pointer acts
only on the writer's full test. The ``cut`` case has both kinds of cut, in
block rows 2 and 1, but every frame after them arrives at one beat per
cycle with ``m_axis_tready`` at 1. Eight stored rows of W lenses then take
8 W cycles to arrive, and a block row takes 64 cycles per block, with W
above 16 BX, so by this reasoning the ring never fills there. The two runs
of the frozen bench that hold the output long enough to fill the ring,
``backpressure`` and ``commit_wait``, have no cut after a block row has
run (``commit_wait`` cuts frame B after two lines, in block row 0, where
the fault subtracts the same 0).

The test
--------

The ``cut`` case (``model/gen_cases.py``) now follows each of its two cuts
(after the full frame that comes next) with a drain and a frame of BX = 6,
BY = 2 whose output is held. Its first block row cannot end while the
output is held, so no slot is released. After 20 stored rows and the first
beat of the 21st, and 200 idle cycles, the bench's stall check (opcode 7)
demands ``s_axis_tready`` = 0: the ring's 20 slots are full and the frame
queue holds one frame, so only the full ring can hold that beat. The output
is then released and the frame completes. The case grew from 100,352 to
105,632 beats at H_RANGE 6 and from 443 to 467 records; the old commands
are unchanged, since the new frames take their own random scenes.

The testbench is frozen, so the test is in the case alone, and the bench's
table of runs still describes ``cut`` by its records and register checks
only; the model's notes (Reference model and test cases, Cases) describe
the new frames. A failed stall check prints the bench's one message for
it, which was written for ``commit_wait``: "after the first beat of a
frame that started behind two frames in the engine". In ``cut`` that text
is wrong, and the time of the line tells which check failed.

The ECO's cases of ``cut`` (``tests/cases/eco``) were written again by the
generator. ``make meco-model`` wrote ``tests/cases/meco/cut.reads.hex``
unchanged, since the metal-only fix changes no register read of ``cut``.

What was run
------------

At commit e4eee00, on the RTL, H_RANGE 6:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Command
     - Result
   * - ``python3 model/gen_cases.py --h-range 6 cut``
     - 467 records, 2 void, 6 with tlast; ECO on the revised part gives the
       original part's records; 0 failures
   * - ``python3 model/pdaf_model.py --selftest``
     - self-test passed: 0 failures
   * - ``make meco-model``
     - self-test passed: 0 failures; no meco file changed
   * - ``make sim SIM_TEST=cut`` (the four-state simulator)
     - BENCH PASS
   * - ``make eco-sim SIM_TEST=cut,short``, ``make meco-sim SIM_TEST=cut,short``
     - BENCH PASS, both
   * - ``bash runs/018-fault.sh`` (Verilator, ``+test=cut``)
     - RTL: BENCH PASS, 467 records in 4 segments. Fault: BENCH FAIL, 3
       errors (below); the script exits 0
   * - The fault's build on the cases of commit f3d91d0
     - BENCH PASS: the fault survives the old case
   * - ``TEST=short bash runs/018-fault.sh``
     - the fault passes ``short``; the script reports that the fault
       survives and exits 1, which shows the script failing on a run that
       misses the fault

The fault's run of ``cut``:

.. code-block:: text

   59214.742 ns BENCH FAIL s_axis_tready is 1 after the first beat of a frame that started behind two frames in the engine
   59304.327 ns BENCH FAIL record 257 is 000600b8fd2002da last 0, expected 000600b8fd1a02db last 0
   109139.991 ns BENCH FAIL s_axis_tready is 1 after the first beat of a frame that started behind two frames in the engine
   BENCH FAIL 3 errors

Both stall checks fail, and the record mismatch is the writer overwriting a
row that the first check's frame had still to read.

Not run
-------

- A fault that releases fewer slots than the frame holds was not tried. By
  reasoning it fills the ring early; with the output held the beat then
  waits before the check and the watchdog stops the run after 200,000
  ``clk`` cycles without progress.
- The sign-off runs of the gates and the layout were not repeated: no RTL,
  constraint or layout changed, so the figures of runs/017 stand.
