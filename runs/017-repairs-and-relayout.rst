Repairs of the settings copy and the register handshake, laid out again
=======================================================================

Two defects of the RTL were found against the interface specification, in
all three designs, and one defect of two own checks. The RTL repairs
change the frozen netlist, so ``pdaf`` was laid out again from its RTL, and
the ECO and the metal-only fix were retaken on the new routed database with
their patches unchanged. The designed clock tree of runs/016 stays a trial
and is not part of this layout.

The defects
-----------

A commit while a frame's first beat waited changed that frame's settings.
``pdaf_in`` copied the committed settings when the frame start left the
port register or the skid buffer, which a full descriptor queue, the hold
of a cut or a full ring can delay by thousands of cycles after the beat was
accepted (Interface specification, Commit and enable). Each beat now
carries a copy of the settings, taken in the cycle in which it is accepted,
through the port flops and both skid entries (78 bits, 234 flops).

A core reset performed again a register write that had been acknowledged.
``pdaf_reg_port`` held ``xreq`` at 1 until ``reg_req`` fell, and the reset
clears ``xack`` but not the request, so a request still held after
``reg_ack`` was taken as a new one after the release (Interface
specification, Resets). ``xreq`` now falls in the cycle in which ``reg_ack``
rises.

``make check-clocks`` and ``make check-hold-buffers`` passed when their
OpenROAD run stopped before its verdict: ``scripts/pending_misses.py``
read only the MISS and FAIL lines, and a stopped log has neither. It now
fails any log that does not end in the check's PASS line or its count of
missed bounds.

Tests
-----

Two runs were added to the bench, written from the specification, and ride
in the existing entries ``+test=settings,commit_wait`` and
``+test=reset_core,reset_ack +seed=2`` because sign-off takes at most twelve
runs (the bench README gives both in full). On the RTL before a16237a both
fail in all three benches:

.. code-block:: text

   8055.106 ns BENCH FAIL record 6 is 000003fffffbfff7 last 0, expected 000003fffe86fb55 last 0
   1918.917 ns BENCH FAIL write of 00001234 to register 06, reg_req held 3 more ctl_clk cycles,
     rst_n asserted 1 ctl_clk cycles after reg_ack: register 06 reads 00001234, expected 00000008

On a16237a both pass in Verilator (``signoff run --only design,bench``) and
in the simulator (``make sim-all``, ``make eco-sim-all``, ``make
meco-sim-all``).

The new fault cases of the own checks add a cut Liberty or LEF file, on
which the run stops with a syntax error, and list every bound of the check
in a pending file of their own. With the previous script both fault
targets failed because the check passed:

.. code-block:: text

   pending_misses: pdaf check_clocks: every miss is on the pending list
   check-clocks-stop-fault: FAIL check-clocks exited 0 without failing on the stopped sessions

With the repaired script:

.. code-block:: text

   pending_misses: FAIL build/clocks-stop-fault/pdaf/ss_func.log: the run stopped without a verdict;
     last line: Error: check_clocks.tcl, 59 STA-1866
   check-clocks-stop-fault: PASS check-clocks failed on the stopped sessions
   check-hold-buffers-stop-fault: PASS check-hold-buffers failed on the stopped run

Writing the first pending row showed a second fault of the own keys:
sign-off reads a key with a colon as one of its checks and stops the whole
run (``SIGNOFF ERROR: signoff/pending: pdaf:check-clocks:insertion_delay
must name one check of this configuration``). The keys are now
``NAME/check-clocks/insertion_delay`` and the like, which sign-off leaves
to the project.

Layout
------

Four builds led to the layout, each ``make gds`` with 10 or 12 threads.

The first, at a16237a, kept every flow setting. Sign-off's timing group
failed on port skew at SS:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.063591 ns (at most 0.04715), u_seq.rd_mask[4]$_DFFE_PP_/CLK
     at 0.4144, mean 0.3508; 6 of 265 port registers over

``make check-clocks`` gave 87.3 ps of skew (release 1.3.1: 35.8 ps). The
late registers sat below four tree nets that fed line SRAM clock buffers:
the tree stage placed each SRAM's buffer beside its macro and hung it on
the tree net nearest in time, with 40 to 126 um of wire, and four buffers
on one net (``clknet_leaf_3_clk``, 65 to 100 um each). That wire load made
the registers below up to 60 ps late, and the estimated flop spread after
the tree stage was 98.5 ps against 41.8 ps for release 1.3.1's netlist.

A second build allowed one SRAM feed per tree net. The spread fell only
to 76.7 ps, because feeds on nets along one path of the tree still added
up, and two SRAMs had to take root-level nets and led by up to 300 ps. It
was dropped.

The third build (0089241) put a tap buffer at the fed net's pin nearest to
each SRAM buffer, to drive the feed wire, so that the tree net sees one
buffer input. The spread after the tree stage was 22.8 ps, and sign-off's
timing group passed with 12.2 ps of port skew. Its die, though, had grown
to 342.306 x 216.000 um: the floorplan sized the core from the netlist,
and the 234 new flops took it outside the specification's 73,800 to 73,820
um2, with every pin moved.

The fourth build (d492c0c) holds the core at the frozen outline, 337.392 x
211.680 um (utilization 0.5299 against 0.5280), and is the layout of this
run. The ECO patch added 68 cells and removed 43 repair buffers; the
metal-only fix took 25 spares (24 gates and the flop ``spare_c097_sdff``)
and rerouted 78 nets, all on M2 to M5.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - ``pdaf``
     - Release 1.3.1
     - First build
     - Third build
     - Fourth build
   * - Flop spread after the tree stage (estimate)
     - 41.8 ps
     - 98.5 ps
     - 22.8 ps
     - 20.6 ps
   * - Flow, setup at SS, hold at FF
     - +38.3, +7.4 ps
     - +33.5, +7.6 ps
     - +29.6, +8.0 ps
     - +16.9, +9.2 ps
   * - Sign-off timing: setup SS, hold FF, port skew
     - +44.3, +7.4, 14.7 ps
     - +23.3, +7.2, 63.6 ps (fail)
     - +32.0, +7.7, 12.2 ps
     - +23.8, +8.8 ps, see below
   * - ``clk`` insertion delay and skew at SS (``make check-clocks``)
     - 383.7, 35.8 ps
     - 351.2, 87.3 ps
     - 343.4, 30.4 ps
     - 368.9, 27.0 ps
   * - Line SRAM leads at SS
     - 33.2 to 103.3 ps
     - 40.5 to 92.0 ps
     - 44.9 to 99.6 ps
     - 39.5 to 93.7 ps
   * - Hold buffers, on SRAM pins
     - 2,005, 1,261
     - 2,273, 1,378
     - 2,325, 1,338
     - 2,267, 1,516
   * - Die
     - 341.712 x 216.000
     - 342.306 x 216.000
     - 342.306 x 216.000
     - 341.712 x 216.000

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at c89291e, with the
build folder holding the stages of the fourth build, redid nothing of the
layout and ran the three sign-offs and every own script. ``--record``
wrote the new figures into ``runs/signoff.csv``, since the setup slack had
moved by more than the record check's 2% of the period.

.. code-block:: text

   SIGNOFF PASS pdaf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pdaf_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pdaf_meco: 30 passed; not applicable: antenna, levels, faults, record
   check-clocks-stop-fault: PASS check-clocks failed on the stopped sessions
   check-hold-buffers-stop-fault: PASS check-hold-buffers failed on the stopped run
   pending_misses: pdaf count_hold_buffers: every miss is on the pending list

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``pdaf``
     - ``pdaf_eco``
     - ``pdaf_meco``
   * - Setup at SS, ``func`` and ``shift``
     - +23.8, +276.3 ps
     - +22.5, +276.3 ps
     - +20.2, +232.3 ps
   * - Hold at FF and SS
     - +8.8, +24.1 ps
     - +8.8, +24.1 ps
     - +8.8, +24.1 ps
   * - Port skew, clock-pin slew at TT
     - 10.8, 35.8 ps
     - 10.9, 35.8 ps
     - 10.8, 35.8 ps
   * - Cells after synthesis, after layout
     - 60,134, 70,153
     - 60,507, 70,230
     - 60,581, 70,153
   * - Power, clock power
     - 110.9, 2.69 mW
     - 110.9, 2.69 mW
     - 110.9, 2.69 mW
   * - Mutants, control mutants
     - 93.3%, 100%
     - 93.3%, 100%
     - 93.3%, 100%
   * - Cells added, removed, moved; nets rerouted
     -
     - 120, 43, 0
     - 0, 0, 0; 78

The mutant survivors are the two that the bench README explains, the
clock-gate test enable and ``sol_by[8]`` stuck at 1. The scan flush passed
16 of 16 chains at every level, the four-state runs and the view checks
passed, and ``make check-clock-spacing`` found no rerouted wire or pad
closer to a ruled clock wire than the rule (closest 0.696 um on M5).

The own bounds of release 1.4 (insertion delay at most 300 ps, every SRAM
lead 75 to 100 ps, at most 1,200 hold buffers and 400 on SRAM pins) are
missed by all three layouts and stand in ``signoff/pending`` with their
figures. The skew bound, at most 35 ps, is met. The bounds come from the
designed tree, whose trial (runs/016) met the clock bounds but missed the
hold-buffer bounds and the setup aim. Its return is deferred.

A sweep outside the project, with a core reset at every core cycle of a
write on the repaired RTL, passed at 16 and 15 cycles of reset and gave,
at 14 cycles, acknowledges after the release for writes that then read
their reset value. 14 cycles is below the specified minimum of 16, and the
sweep judged an acknowledge by the ``ctl_clk`` falling edge at which it
saw ``reg_ack``, so the margin was not measured more closely. No bench run
covers a reset that overtakes an acknowledge, since ``reset_ack`` resets
only after ``reg_ack`` has risen.

Not done: no release run; the ECO's and the fix's frozen lists are
regenerated for this layout by ``make eco-except``, ``meco-except`` and
``meco-nets-rerouted``, and no script of either stage went out of use.
