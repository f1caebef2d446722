Release 1.3.1
=============

Release 1.3 (runs/013, commit 67ec938) left ``pdaf_meco`` open on two
sign-off goals, ``cells_added`` = 1 and ``cells_removed`` = 1, because the
metal-only stage renamed the spare flop that it takes to the RTL's register
name, and sign-off counts cells by instance name. This run record covers the
change that keeps the spare's name, the clock rule kept by the metal-only
reroute, and the release run of commit b317602.

The spare flop keeps its name
-----------------------------

The spare map (``scripts/meco_map.py``, commit 70eaf5b) no longer renames
the spare flop. ``spare_c099_sdff`` keeps its instance name in the layout,
the netlists, the views and the scan chain list; ``build/meco/map/map.csv``
(row ``u_regs.status[4]$_SDFF_PP0_``) and ``map.txt`` give the register it
implements, and the edit stage prints the pairing. What uses the name:

- The map's own simulation check of the edited netlist (in ``make meco``)
  and the netlist comparison (``make meco-compare``, given ``map.csv`` as
  ``MECO_COMPARE_MAP``) read the spare under the register's name. The
  comparison of the final netlist with the patched RTL's synthesized
  netlist passed with the map (every endpoint agrees over four rounds of
  2,048 values) and failed without it (``u_regs.status[4]$_SDFF_PP0_``
  missing, and ``u_regs.xrdata[4]``, which reads it, differing).
- The chain list that the map writes names the spare. The scan flush walks
  that list, and passed 16 of 16 chains (chain 14: 856 flops, no
  inversion).
- ``flow/meco/edit.tcl`` now refuses any cell whose name, master or place
  differs from the start; before, it allowed the one rename.
- ``scripts/check_layout.tcl`` took every cell named as a spare out of the
  scan checks. On the new layout without the map it failed with four
  misses: the spare flop in use is not tied off, chain 14 stops after 191
  flops at ``spare_c099_sdff``, 664 flops are on no chain, and the chains
  are not balanced. It now reads the map (``SPARE_MAP``, which ``make
  signoff`` gives for ``pdaf_meco``), takes the map's spare flops into the
  scan checks, and fails on a spare flop whose clock is no longer tied off
  when no map takes it. With the map it passed (chains 856, 855 x 13, 856,
  114). That failing run without the map is the check's bad input.
- The clock check, the hold-buffer count, the four-state simulation and the
  views name no register; the committed views of ``pdaf_meco`` came out
  byte-identical to release 1.3's (``make views VIEW_DESIGNS=pdaf_meco``).

``signoff/pending`` is empty. ``[frozen] except`` names only
``spare_c099_sdff``, as the new sink of the clock tree; sign-off notes
``clock_tree: frozen.except allows 1 changes``. The goals are unchanged:
``cells_added``, ``cells_removed`` and ``cells_moved`` at most 0,
``nets_rerouted`` at most 74.

Sign-off's ``equiv`` (6 of 6 items) and ``rtl`` (7 of 7) checks passed with
the spare under its own name. ``equiv``'s ``points.txt`` is empty. ``rtl``'s
``points.txt`` lists 677 undecided registers, which rest on the random
runs as its note says, and 17 RTL registers that the netlist lacks, which
synthesis merged or removed (the ``u_in.entry`` claim counts and bases), as
in release 1.3. Neither ``u_regs.status[4]`` nor the spare is among them;
the undecided registers are the correlation lanes and tensor rows
(``u_corr``, 673), ``u_solve`` (2), ``u_solve.u_mul`` (1) and
``u_regs.staged_ok``, against 678 in release 1.3 with a few different bits
of the same registers.

The clock rule on the rerouted nets
-----------------------------------

The tree gives 23 clock nets, its upper levels, the rule ``CTS_NDR_0``
(each layer's minimum width at double spacing: 36 nm on M2 and M3, 48 nm
on M4 and M5). The leaf nets, ``clknet_leaf_68_clk`` among them, have the
default rule in ``pdaf``.

``scripts/check_clock_spacing.py`` (``make check-clock-spacing``) reads a
final DEF, the list of rerouted nets and the technology LEF, and lists every
wire or patch of a rerouted net that runs parallel to a ruled clock wire on
the same layer closer than the rule's spacing, every rerouted clock net
whose rule differs from the start, and, for a rerouted net with a rule,
each wire narrower than the rule or closer than its spacing to any other
net. It does not check via pads. Its bad inputs (``make
check-clock-spacing-fault``):

.. code-block:: text

   beside: _0577_ gains NEW M5 ( 177468 207514 ) ( 177468 207764 ), one M5 track beside clock net clk
     FIND SPACING M5 _0577_ runs 0.274 um beside clock net clk at 0.024 um, the rule's spacing is 0.048 um
     exit 1
   rule:   clock net clknet_leaf_68_clk gains rule CTS_NDR_0
     FIND RULE clknet_leaf_68_clk: rule none at the start, CTS_NDR_0 now
     (and 36 SPACING findings of that leaf against its neighbours at 0.018 and 0.024 um), exit 1

The rule's widths equal the layers' minimum widths, so the width finding
has no bad input in this kit.

On release 1.3's ``pdaf_meco`` (``/var/cache`` build of runs/013, nets from
its ``2_edit_nets.txt``) the check found nothing: 74 rerouted nets, 1,755
wires and patches, closest parallel approach to a ruled clock wire 1.296 um
on M2, 0.264 um on M4 and 1.032 um on M5, none on M3. The weakness that
runs/012 named was real in the stage but did not strike that fix's nets.

The reroute now keeps the rule (commit 38862e5). Each wire of a held net
with a rule on M2 to M5 becomes a routing blockage in the scratch layout
that reaches beyond the wire by the rule's spacing less the layer's (18 nm
on M2 and M3, 24 nm on M4 and M5): 464 blockages, M2 65, M3 154, M4 125,
M5 120. The router reports the held wires that lie inside them (691 on
this fix, the clock wires' own and their neighbours at pins); the stage
counts those apart, as they never reach the layout, and still fails on any
violation that touches a rerouted net (0). The masks held stay M6 to M9 and
V5 to V9.

Before and after, on this fix's 74 nets:

.. code-block:: text

   release 1.3:   74 nets, 1,490.3 um (M2 56.4, M3 41.0, M4 640.0, M5 753.0), 1,741 vias; spacing check: 0 findings
   this release:  the same wiring, byte for byte (the DEFs differ only in the spare flop's name);  0 findings

A probe shows the blockages at work where the fix's nets did not
(``runs/015-probe.sh``, which uses ``runs/015-probe-nets.py``; work
folder ``build/meco-probe``, not part of any release). It picked 39 signal
nets of the ``pdaf_meco`` layout, wired on M1 to M5 with no port, that run
0.2 um or more beside a ruled clock wire at one to three times the rule's
spacing, took their wiring out, and rerouted them with the stage's route
script, once from a scratch layout written by the hold step of commit
fc449ec (no blockages) and once by the new one:

.. code-block:: text

   without blockages: 0 router violations; 1,019.5 um, 1,184 vias; spacing check FAIL, 19 findings
     (M3 0.018 um, M4 and M5 0.024 um beside ruled clock wires; e.g. _0647_ runs 1.656 um beside clknet_0_ctl_clk on M5)
   with blockages:    0 router violations (666 held-wire reports counted apart); 1,020.4 um, 1,185 vias;
                      spacing check PASS, closest 0.054 um on M3, 0.120 um on M4 and M5
   the same nets as routed by the flow: 1,011.9 um, 924 vias

The release run
---------------

A clean clone of commit b317602, with ``build/`` linked to an empty folder
and the project's locked files beside it as ``signoff lock`` reads them,
ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--release`` (log kept outside
the repository). It built the frozen design to GDS, the ECO and the
metal-only stages on its routed database and the views of the three
designs, then ran for each level the whole sign-off with the release bars
and the project's own scripts. The make run took 175 minutes on 12 cores
and exited 0.

.. code-block:: text

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pdaf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pdaf_meco: 31 passed; not applicable: antenna, levels, faults

``pdaf_meco``: lock 2 of 2, rebuilt views 10 of 10, equiv 6 of 6, frozen
16 of 16 (note ``clock_tree: frozen.except allows 1 changes``), rtl 7 of 7,
goals 9 of 9 (``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``nets_rerouted`` 74 of at most 74), record 18 of 18. Its figures: setup
+44.4 ps at SS, hold +7.4 ps at FF, cell area 10,553.1 um2, power 110.46 mW,
as in release 1.3. The five worst paths in ``func``:

.. code-block:: text

   pdaf_meco, setup, SS:  44.4, 44.5, 45.6, 46.3, 46.4 ps (s_axis_tdata[8], [23], s_axis_tvalid, s_axis_tdata[24], m_axis_tready -> u_fmt.queue_tail[64])
   pdaf_meco, hold, FF:    7.4,  7.9,  8.0,  8.2,  8.4 ps (reg_wdata[17], [2], [7], u_corr lane 7 sum[0] -> pairs[18], reg_wdata[21])
   pdaf, setup, SS:       44.3, 44.4, 45.6, 46.2, 46.4 ps (as pdaf_meco)
   pdaf, hold, FF:         7.4,  7.9,  8.0,  8.2,  8.4 ps (as pdaf_meco, the fifth reg_wdata[19])
   pdaf_eco, setup, SS:   44.1, 44.2, 45.3, 46.0, 46.4 ps (s_axis_tdata[8], [23], s_axis_tvalid, s_axis_tdata[24], s_axis_tuser)
   pdaf_eco, hold, FF:     8.2,  8.8,  9.3,  9.3,  9.5 ps (u_corr lane 7 sum[0] -> pairs[18], lane 1 sum[5] -> lane 2 pairs[30], reg_wdata[25], lane 1 sum[6] -> sum[7], reg_write)

These are the paths and slacks of runs/013.

Same layouts as release 1.3
---------------------------

The final DEFs of ``pdaf`` and ``pdaf_eco`` are byte for byte those of the
release 1.3 run (``cmp`` against that run's build folder, kept outside the
repository). ``pdaf_meco``'s final DEF differs from release 1.3's only in
the spare flop's name: its component line, which also moves in the
name-sorted list, and the five net lines that name its pins (the clock
leaf, the scan enable, the scan input ``u_regs._0066_``, and the new D and
QN nets). The wiring of every net is unchanged, and the release
run's ``pdaf_meco`` DEF equals the development build's of this record.

Own scripts
-----------

Every own script of ``make signoff`` passed on all three layouts, as in
runs/013: scan flush 16 of 16 chains on each; four-state simulation pass;
targets pass (SLVT 9.4%); hold buffers 2,005, 1,925 and 2,005 (limit
4,089); clock check pass at SS and FF in ``func`` and SS in ``shift``
(``clk`` at SS 383.7 ps, skew 35.8 ps; line SRAM lead 69.0 ps at SS); layout
check pass on each (``pdaf_meco`` with the spare map: ``spare_c099_sdff``
implements ``u_regs.status[4]$_SDFF_PP0_``, chains 856, 855 x 13, 856,
114), and its spare-rule failing case failed with 13 misses; mask
comparison M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V9 unchanged,
and its moved-M6 case failed; ``make check-clock-spacing`` PASS and both its
failing cases failed; ``meco-edit-fault`` refused the moved spare; view
check pass for the three designs, both modes and three corners, port slacks
within 1.2 ps (setup) and 0.6 ps (hold).

Mutant score: ``pdaf`` 96.7% (its draw left out ``u_solve.sol_by[8]
stuck at 1``; the clock-gate test-enable mutant survived), ``pdaf_eco``
and ``pdaf_meco`` 93.3% (both drew it, and both mutants survived); control
mutants 100% on each. This is the hash-order effect of runs/012; the limit
is 85%.

Process notes
-------------

The development build's sign-off of ``pdaf_meco`` (``build/signoff/meco``,
``--release``, SIGNOFF PASS, 31 passed) overlapped the first minutes of the
release run's sign-off of ``pdaf``, so for about ten minutes both ran on
the 15 cores with 12 threads each. Thread counts were pinned in both; the
release run's figures equal runs/013's.

What stays open
---------------

- No sign-off item: ``signoff/pending`` is empty.
- The clock-rule check reads wires and patches, not via pads; the stage's
  blockages cover wires on M2 to M5 only, and the router's reports of held
  wires inside them are counted apart rather than judged (691 on this fix).
- The weaknesses of runs/012 and runs/013 that this release does not
  touch: the line SRAM clock lead and hold padding (runs/014's feed trial is
  not in this release), the spare map's reach of 50 um, the ECO's
  removed-cell bound of 200, and the mutant score's dependence on the draw.

Release 1.3 remains commit 67ec938 (runs/013), with ``pdaf_meco`` open on
the two goals; release 1.2 is commit d63749c (runs/011), release 1.1 commit
ce1dbbc (runs/009) and release 1.0 commit 465bf73 (runs/007).
