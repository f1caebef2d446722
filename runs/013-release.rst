Release 1.3
===========

A clean clone of commit 67ec938, with ``build/`` linked to an empty folder
and the project's locked files beside it as ``signoff lock`` reads them,
ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release``. It built the
frozen design with spares to GDS, the ECO stage and the metal-only stage on
its routed database, and the views of the three designs, then ran for each
level the whole sign-off with the release bars and the project's own
scripts. The make run took 161 minutes on 12 cores, and ended with make's
error from its last step, the sign-off of ``pdaf_meco``.

.. code-block:: text

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pdaf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL pdaf_meco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
     fail cells_added: 1 (at most 0) [open: tool: ...]
     fail cells_removed: 1 (at most 0) [open: tool: ...]

``pdaf`` and ``pdaf_eco`` pass with the release bars. ``pdaf_meco`` passes
every check but the goals ``cells_added`` and ``cells_removed``, each 1
against a bound of 0. These are the two 'tool:' rows of ``signoff/pending``:
sign-off counts cells by instance name, so the spare flop
``spare_c099_sdff``, which the fix takes as ``u_regs.status[4]$_SDFF_PP0_``
under the RTL's name, reads as one cell added and one removed, while the
frozen check's ``base_layers`` item, which compares masters and places,
finds 0 changes. Under ``--release`` nothing may be open, so the verdict is
FAIL; the items and reasons are those of the non-release run in runs/012.
The goals stay at 0 and the flop keeps the RTL's name, as the fix asks;
the stand-in is the metal-only stage's own check of masters and places
(``flow/meco/edit.tcl``, which passed here and whose failing case ``make
meco-edit-fault`` passed too). So release 1.3 is commit 67ec938 with these
two items open on the sign-off tool; every other check and own script
passed.

Try of the 'tool:' rows again
-----------------------------

Before the release run, ``signoff run signoff/pdaf_meco.toml --only
frozen,goals`` (sign-off 1.6d, ``build/signoff/meco-retry``) on the layout
of runs/012 gave the same count: frozen 16 of 16 items passed, with the
note ``clock_tree: frozen.except allows 2 changes``; ``cells_added`` 1,
``cells_removed`` 1, ``cells_moved`` 0, ``nets_rerouted`` 74. The
``except`` list names both the spare's and the register's names, and it
applies to the frozen items but not to these figures. (The goals that rest
on bench and size figures read as errors in that partial run, which
measured none of them.)

Same layouts as runs/012
------------------------

The final DEFs of ``pdaf``, ``pdaf_eco`` and ``pdaf_meco`` are byte for
byte those of runs/012 (``cmp``; the GDS files are of equal size and were
not compared further), and every sign-off figure of the three levels
equals runs/012's but the simulator's run time and ``pdaf_eco``'s mutant
score (record passed, 18 of 18 items, for each; rebuilt views passed, 10
of 10 items, for each; ``pdaf_meco``'s frozen check passed, 16 of 16
items). The five worst paths are those of runs/012:

.. code-block:: text

   pdaf, setup, SS, func:   44.3, 44.4, 45.6, 46.2, 46.4 ps (s_axis_tdata[8], [23], s_axis_tvalid, s_axis_tdata[24], m_axis_tready -> u_fmt.queue_tail[64])
   pdaf, hold, FF, func:     7.4,  7.9,  8.0,  8.2,  8.4 ps (reg_wdata[17], [2], [7], u_corr lane 7 sum[0] -> pairs[18], reg_wdata[19])
   pdaf_eco, setup, SS:     44.1, 44.2, 45.3, 46.0, 46.4 ps (s_axis_tdata[8], [23], s_axis_tvalid, s_axis_tdata[24], s_axis_tuser)
   pdaf_eco, hold, FF:       8.2,  8.8,  9.3,  9.3,  9.5 ps (u_corr lane 7 sum[0] -> pairs[18], lane 1 sum[5] -> lane 2 pairs[30], reg_wdata[25], lane 1 sum[6] -> sum[7], reg_write)
   pdaf_meco, setup, SS:    44.4, 44.5, 45.6, 46.3, 46.4 ps (as pdaf)
   pdaf_meco, hold, FF:      7.4,  7.9,  8.0,  8.2,  8.4 ps (as pdaf, the fifth reg_wdata[21])

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Own script on the final layout
     - ``pdaf``
     - ``pdaf_eco``
     - ``pdaf_meco``
   * - Scan shift simulation
     - 16 of 16 chains
     - 16 of 16 chains
     - 16 of 16 chains
   * - Four-state simulation after both resets
     - pass
     - pass (patched RTL)
     - pass (patched RTL)
   * - Targets check (SLVT share)
     - pass (9.4%)
     - pass (9.4%)
     - pass (9.4%)
   * - Hold buffer count, at most 4,089
     - pass, 2,005
     - pass, 1,925
     - pass, 2,005
   * - Clock check, SS and FF in ``func``, SS in ``shift``
     - pass
     - pass
     - pass
   * - Layout check, spare rule included
     - pass; the failing case (one corner cluster left out) fails with 13 misses
     - pass
     - pass
   * - Mask comparison with the start DEF
     -
     -
     - M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V9 unchanged; the
       failing case (one M6 wire moved) fails
   * - View check, both modes, SS, TT and FF
     - pass, port slacks within 1.2 ps (setup) and 0.6 ps (hold)
     - pass, the same
     - pass, within 1.2 ps and 0.6 ps

The mutant score
----------------

``pdaf`` drew the mutant ``rtl/pdaf_solve.v:429 u_solve.sol_by[8] stuck at
1`` as number 26, and it survived with the clock-gate test-enable mutant
(93.3%, control mutants 100%). ``pdaf_eco``'s draw left it out, and only
the test-enable mutant survived (96.7%); runs/012 had drawn it for both.
``pdaf_meco`` drew it and scored 93.3%, as in runs/012. This is the hash-order effect that runs/012 names; the limit is
85%.

Hold padding on the line SRAMs
------------------------------

runs/012 left open why the layout with spares took 2,005 hold buffers
where release 1.2 took 1,534, nearly all on the line SRAMs' inputs.
``make report-sram-hold`` (commit 8448f79, which adds each SRAM's clock
latency to the clock check's table) on the layout of runs/012, equal to the
release's, gives the buffers on each SRAM's inputs against its clock at SS
(register mean 383.7 ps):

.. code-block:: text

   line SRAM (u_linebuf.u_slice[N])   14    10    13    17     8    12     1    16    19    15
   latency, ps                     280.4 282.6 285.1 285.3 291.0 292.4 294.5 294.8 315.0 316.3
   lead on the register mean, ps   103.3 101.1  98.6  98.4  92.7  91.3  89.2  88.9  68.7  67.4
   hold buffers                        0     0     3     9     5     2     0     1    16     0

   line SRAM (u_linebuf.u_slice[N])   11     4     0     7    18     3     2     6     5     9
   latency, ps                     317.5 322.8 323.6 326.9 338.2 338.5 343.4 344.0 350.4 350.5
   lead on the register mean, ps    66.2  60.9  60.1  56.8  45.5  45.2  40.3  39.7  33.3  33.2
   hold buffers                      132     3     6   130   134   137   122   287   136   138

The eight SRAMs that lead by 88.9 ps or more take 20 buffers; the six that
lead by 45.5 ps or less take 954, one a write-data bit, since the line
SRAMs want about 50 ps of hold at their inputs. The tree stage
(``flow/cts.tcl``, log ``4_1_cts.log`` of the release run) aims every SRAM
clock pin at 353.9 ps on estimated wires, 85 ps before the register mean
of 438.9 ps, and can only feed an SRAM's own buffer from a net that the
tree already has. Near SRAMs 2, 3, 5, 6, 9 and 18 the nets within reach
arrive at 307 to 314 ps, the leaf level, and the buffer with its feed wire
adds 85 to 98 ps, so those pins came to 392 to 412 ps, 38 to 58 ps later
than aimed; the level-one nets (235 to 245 ps) lie 48 to 114 um away and
lose on the stage's distance weight of 0.5 ps a micron. Release 1.2's
layout was not measured this way. A remedy for a later layout is a
feed of its own for the late SRAMs, from an earlier tree net or the root
through a buffer placed near that net, and a check after the tree that
fails on an SRAM whose estimated lead falls short by more than a set
amount; neither was built or tried here.

What stays open
---------------

- ``pdaf_meco``'s goals ``cells_added`` and ``cells_removed`` (the two
  'tool:' rows), so ``pdaf_meco`` has no SIGNOFF PASS under ``--release``.
- The weaknesses of runs/012: the SRAM clock lead and hold padding above,
  the metal-only reroute's default spacing beside clock wires (sign-off's
  routing check notes that nets with a non-default rule were held to the
  LEF's spacing), the spare map's reach of 50 um, the ECO's removed-cell
  bound of 200, and the mutant score's dependence on the draw.

Release 1.2 remains commit d63749c (runs/011), release 1.1 commit ce1dbbc
(runs/009) and release 1.0 commit 465bf73 (runs/007).
