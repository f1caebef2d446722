ECO: revised sensor part
========================

The ECO adapts Tangerine-PDAF to the sensor's revised part, which sends the
bottom photodiode pair exchanged on odd frame lines. The engine exchanges the
pair back in the line SRAM write data, so a frame from the revised part gives
the records that the same frame from the original part gives on the frozen
design. The plan (doc/plan.rst, ECO) gives the change and its reasons, and
doc/interface.rst what you see at the ports.

The frozen RTL and testbench stay as they are. The ECO's changes are patches
in this folder, which ``make eco-src`` applies in name order to a copy of
``rtl/`` and ``tb/`` in ``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Change
   * - ``10-rtl.patch``
     - Parity register ``wr_odd`` in ``pdaf_in`` and the exchange ahead of
       ``stage_data`` in ``pdaf_linebuf``
   * - ``20-tb.patch``
     - Testbench of the ECO: the revised part's input for every frozen run,
       the ECO's own tests, and a check of every word written into a line
       SRAM

Running the testbench
---------------------

You run these from the repository root. Each of the simulator targets first
remakes ``build/eco/src``.

.. code-block:: sh

   make eco-sim SIM_TEST=parity,original
   make eco-sim-all
   signoff run signoff/pdaf_eco.toml --only lock,design,bench --out build/eco-bench/signoff

The simulator commands are in ``tools/eco_sim.mk``, and the logs go to
``build/eco-bench/sim``. The sign-off configuration ``signoff/pdaf_eco.toml``
takes the patched RTL and testbench through ``design_eco.json``. Its
``[files]`` name the netlist and layout that the ECO's layout stage will
write (``build/eco/synth/pdaf.v``, ``build/eco/results/6_final.def`` and
``6_final.gds``). Until that stage exists, only the function checks that need
no netlist can run.

What the patched testbench changes
----------------------------------

The testbench is the frozen one (tb/README.rst) with these additions.

- Every frozen test reads its base stream from ``tests/cases``, loads the
  revised part's beats over it from ``tests/cases/eco/NAME.revised.hex`` and
  compares the records with ``tests/cases/eco/NAME.exp.hex``, which are the
  original part's. Each loaded word must be the base beat with its bottom
  pair exchanged, or the run stops.
- Runs take lists of tests in ``+test``, as the frozen bench allows, to
  keep the bench at the twelve runs that sign-off allows.
- ``+eco_dir=DIR`` names the folder of the ECO cases (default
  ``tests/cases/eco``).
- The line SRAM model hands every written word to a check in the bench
  package, which the ECO's own tests turn on (see below).

The ECO's own cases are described in model/README.rst. Their lenses are
marked: bit 0 of TL is the frame line's parity, bits [23:22] of a lens in its
original order are 01 and bits [31:30] are 10. The write check takes every
lens of a written word that is not zero (padding) and fails when:

- the lens is not marked, or is unknown,
- in ``parity``, ``reset_frame`` and ``threshold`` (revised part), the pair
  is exchanged on any line,
- in ``original`` (original part), the pair is in place on an odd line or
  exchanged on an even one,
- no marked lens was written on an even or on an odd line during the test.

The write check is needed because the exchange moves only L and R, and of
these only the block lines Y0 to Y0 + 8 BY - 1 reach a record. A wrong
parity on the four stored lines above or below the blocks changes no record.
The last word of a frame, which review row S3 is about, is always on such a
line, and so is the one-lens line 0 that the parity's ``start`` gate serves.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Plusargs
     - Case
     - What the run checks
   * - ``+test=workload``
     - workload
     - As frozen, on the revised part, with the three figures
   * - ``+test=backpressure +seed=1``
     - backpressure
     - As frozen, on the revised part
   * - ``+test=registers``
     - registers
     - As frozen, on the revised part
   * - ``+test=reset_core,reset_ack +seed=2``
     - reset
     - As frozen, on the revised part
   * - ``+test=reset_ctl +seed=3``
     - reset
     - As frozen, on the revised part
   * - ``+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4``
     - reset
     - As frozen, on the revised part
   * - ``+test=malformed``
     - malformed
     - As frozen, on the revised part
   * - ``+test=settings,commit_wait``
     - settings, commit_wait
     - As frozen, on the revised part
   * - ``+test=narrow,edges,threshold``
     - narrow, edges, threshold
     - The two frozen tests on the revised part, then ``threshold``: K = 4
       and P = 0, at which one bit of the K or P that either frame
       descriptor entry holds changes records
   * - ``+test=cut,short``
     - cut, short
     - The two frozen tests on the revised part
   * - ``+test=parity,original``
     - parity
     - ``parity``: the revised part in back-to-back frames whose Y0 goes
       4, 5, 4, 6, 7, 5, 4 (S3, with each window ending on its frame's last
       line, and R5, with odd and even first stored lines), a one-lens
       line 0, a short odd line, a frame cut inside an odd line and one cut
       by ENABLE. Then ``original``: the same stream from the original part,
       whose odd lines must be stored exchanged, with the ECO's records for
       that input.
   * - ``+test=reset_frame +seed=5``
     - reset_frame
     - Core resets in the frames of segments 0 and 2 and control resets in
       those of segments 1 and 3, each at a beat drawn from the middle third
       of the segment, on the revised part at Y0 = 5, 7, 4 and 6

Results
-------

All twelve runs, ``commit_wait`` and ``reset_ack`` among them, pass in the
simulator (``make eco-sim-all``) and in Verilator under ``signoff run
signoff/pdaf_eco.toml`` (runs/017). The workload run gives the same figures
as the frozen bench.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Frozen
     - ECO
   * - ``lens_per_kcycle``
     - at least 1000
     - 1000
     - 1000
   * - ``block_period_cycles``
     - at most 64
     - 64
     - 64
   * - ``record_latency_cycles``
     - at most 80
     - 75
     - 75

``signoff run signoff/pdaf_eco.toml --only mutants,coverage`` gives the
figures below, with the second draw from ``--seed 2``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Bar
     - Default draw
     - Seed 2
   * - Mutants, all modules
     - 26 of 30
     - 28 of 30
     - 30 of 30
   * - Mutants, control logic
     - 14 of 20
     - 20 of 20
     - 20 of 20
   * - Lines
     - 90%
     - 100% (778 of 778)
     -
   * - Branches
     - 90%
     - 99.7% (376 of 377)
     -

The seed 2 draw first left one survivor, the hold value of bit 0 of K in
frame descriptor entry 0 stuck at 1. No frozen case has a block whose edge
test turns on K's lowest bit, so the ``threshold`` case was added, and it
catches that fault in either entry. The two survivors of the default draw
are explained under Mutants that no input shows.

Copies of the ECO's RTL with the faults below were run on the testbench in
the simulator. They are not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that fail
   * - Parity inverted
     - every run
   * - Exchange on every line
     - every run
   * - Parity of the write slot alone (R5)
     - ``settings``, ``parity,original``, ``reset_frame``
   * - Parity from the committed Y0 rather than the frame's
     - ``settings``, ``parity,original``
   * - Parity formed after the staging register from the frame's Y0 (S3)
     - ``parity,original``, by the write check alone
   * - ``start`` gate of the parity removed
     - ``parity,original``, by the write check alone

Mutants that no input shows
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no input shows it
   * - ``pdaf_clkgate.v``, the test enable of the correlator's clock gate
       stuck at 1
     - The gate then passes every edge. Each flop on the correlator's gated
       clock loads only under its own enable, and each of these enables is
       1 only in a cycle in which the gate's enable ``busy`` is 1 too, so
       the extra edges load nothing. The ECO does not touch the correlator.
   * - ``pdaf_solve.v``, the hold value of ``sol_by`` stuck at 1
     - The ``sol_`` fields load at the edge at which ``sol_valid`` rises, and
       the formatter takes them in the one cycle in which ``sol_valid`` is
       1. The hold path acts at the earliest at the edge that ends that
       cycle, after the formatter has taken the fields. The ECO does not
       touch the solve or the formatter.

What was not run
----------------

The gate-level runs, equivalence and every layout check of
``signoff/pdaf_eco.toml`` wait for the ECO's netlist and layout. Its
``[frozen]`` table and goals are not written yet.
