Spare cells and a metal-only fix
================================

Release 1.2 (d63749c) had no spare cells, so any fix after the base layers
would have needed a full mask set. This run adds spare clusters to the
layout of ``pdaf``, takes the ECO again on the new routed database, and
makes a small functional fix, ``pdaf_meco``, on that database with spare
cells and metal alone. The RTL (aa2589d), the outline, the macro placement,
the pins, ``tb/`` and every locked limit are unchanged.

Spares in ``pdaf``
------------------

The plan's Spares section gives the mix and the rule. ``flow/spares.tcl``
places 16-cell clusters after the scan stitch at the first global placement,
on a 24.0 um grid (the 30 um reach less the cluster's extent and a
legalization allowance), moves points out of macros and keep-outs, merges
close pairs and covers the cells still out of reach:

.. code-block:: text

   spares: grid pitch 24.0 um = 30.0 um reach - 1.73 um cluster extent - 4.0 um for legalization, rounded down
   spares: 135 grid points, 48 moved out of macros and keep-outs, 24 merged, 16 clusters added for 54 cells farther than 24.0 um
   spares: 4 more clusters in ports_east
   spares: 131 clusters, 2096 spare cells, 233.0 um2, 2.26% of the 10329.4 um2 of standard cells (1% to 3% allowed)

The four clusters in the result port strip came from the first attempt at
the fix (below). The routed layout check (``make check-layout-final``)
gives every kind within 24.0 um of every cell (worst: XOR2 and XNOR2 24.0,
NAND2 23.7, buffers 23.4 um) and 2.19% of the routed 10,634 um2. With the
corner cluster removed, the check fails:

.. code-block:: text

   drop_spare_cluster: left out cluster 006: 16 cells, 1 nets, 0 group members
   check_layout: MISS 11 cells lie farther than 30 um from a spare nand2, the worst 32.8 um (PHY_EDGE_ROW_0_1_Left_4226)
   check_layout: MISS 21 cells lie farther than 30 um from a spare sdff, the worst 35.5 um (PHY_EDGE_ROW_0_1_Left_4226)
   check_layout: FAIL with 13 misses

Other scripts needed a change for the spares: the scan stitch, the
restitch, the layout check and the clock check pass over cells named
``spare_*``, and
the ECO patch no longer takes the spare flops for removed registers (it
stopped on their tie nets). The restitch also counts clock inverters in a
scan link, which the repair had made from a clock inverter and an inverter.

Sign-off of ``pdaf`` on the new layout (``build/signoff/full``, recorded):

.. code-block:: text

   SIGNOFF PASS pdaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``pdaf``
     - Release 1.2 (runs/010)
     - With spares
   * - Cells after layout
     - 66,585
     - 69,130 (2,096 spares)
   * - Standard-cell area, routed utilization
     - 10,277 um2, 54.2%
     - 10,553 um2, 54.5%
   * - Spare cells, area
     - none
     - 2,096, 233.0 um2 (2.19%)
   * - Wire length, vias
     - 502,278 um, 633,212
     - 503,130 um, 641,969
   * - Setup at SS (``func``, ``shift``)
     - +47.9 ps, +236.8 ps
     - +44.3 ps, +243.5 ps
   * - Hold at FF, at SS
     - +6.6 ps, +21.6 ps
     - +7.4 ps, +20.7 ps
   * - Power: total, clock, sequential, combinational, macros
     - 110.39, 2.66, 3.81, 1.90, 102.01 mW
     - 110.46, 2.71, 3.81, 1.93, 102.01 mW
   * - Static IR drop
     - 0.61%
     - 0.84%
   * - Clock skew, port skew (sign-off)
     - 33.7 ps, 21.5 ps
     - 36.4 ps, 14.7 ps
   * - Hold buffers (``make check-hold-buffers``)
     - 1,534 (122.0 um2)
     - 2,005 (161.1 um2)
   * - Line SRAM clock lead at SS, FF (``make check-clocks``)
     - 79.0 ps, 41.2 ps
     - 69.0 ps, 33.7 ps

The five worst paths at sign-off:

.. code-block:: text

   setup, SS, func                                                          release 1.2: 47.9, 48.8, 50.8, 50.8, 51.5 ps
     44.3 ps  s_axis_tdata[8]  -> u_in.port_beat[8]
     44.4 ps  s_axis_tdata[23] -> u_in.port_beat[23]
     45.6 ps  s_axis_tvalid    -> u_in.port_valid
     46.2 ps  s_axis_tdata[24] -> u_in.port_beat[24]
     46.4 ps  m_axis_tready    -> u_fmt.queue_tail[64]
   hold, FF, func                                                           release 1.2: 6.6, 7.1, 7.3, 7.9, 8.3 ps
      7.4 ps  reg_wdata[17] -> u_reg_port.wdata_in[17]
      7.9 ps  reg_wdata[2]  -> u_reg_port.wdata_in[2]
      8.0 ps  reg_wdata[7]  -> u_reg_port.wdata_in[7]
      8.2 ps  u_corr.g_hlane[7].u_lane.sum[0] -> u_corr.g_hlane[7].u_lane.pairs[18]
      8.4 ps  reg_wdata[19] -> u_reg_port.wdata_in[19]

The spares perturb placement, and the layout differs in detail from release
1.2's. The hold buffers rose by 471, almost all on the line SRAM write
paths (1,126 buffers pad QN inverters that feed the SRAMs' data inputs),
and the SRAM clock lead fell to 69.0 ps at SS against the 85 ps aimed at.
A trial layout without spares, at a placement density of 0.621 for 0.62
(built at 4 threads in an experiment folder and not recorded), showed the
same rise (2,524 buffers), so it is taken as placement noise on these paths
rather than an effect of the spares; it was not examined further. Its cause is the one that runs/010 left open.

The own scripts on the final layout of ``pdaf``: scan flush 16 of 16
chains, targets check pass (SLVT 9.4%), hold buffer count pass (2,005),
clock check pass, layout check pass with the spare rule, the spare rule's
failing case pass, view check pass.

ECO taken again
---------------

``make eco`` ran with its scripts unchanged apart from the patch's pass over
spare flops. On the new layout the patch removes 129 hold buffers on the
old staging paths (4 on release 1.2), because the new layout's hold repair
padded those paths more, so the ECO's frozen ``except`` list is the new
patch report's and its target for removed cells was raised from 60 to 200,
with the reason in ``signoff/pdaf_eco.toml``. The ECO added 119 cells, the
patch's 68 and 51 of repair, and no start cell moved.

The metal-only fix
------------------

The plan's Metal-only fix section gives the method. The stage's first
attempts, each stopped at the flow's own timing report or at the frozen
check, and what each changed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Result
   * - 1: 127 clusters, no buffering
     - INVALID's net, driven by an INVxp67, took ten new loads: setup at
       the ``m_axis_tdata`` ports -287.0 ps at SS
   * - 2: one BUFx4 from the spares
     - -50.1 ps; the gates stood 10 to 40 um from the port flops
   * - 3: three BUFx4 for shares of the loads
     - -94.1 ps; three buffers loaded the inverter more, and the gates stayed
       far away
   * - 4: four clusters more in the result port strip
     - +39.5 ps at SS, +7.4 ps at FF; but the frozen check found M6, M7, V5
       and V6 changed: three layout nets that the patch reads were wired on
       M6 and M7, and their wires were routed again on M2 to M5
   * - 5: layout nets wired above M5 never read
     - M6 and V5 still changed on one net, the scan link ahead of the new
       flop, which was wired on M6
   * - 6: scan links wired above M5 never taken, and the map stops on any
       changed net wired above M5
     - masks M1 to M5 and V1 to V4 changed, M6 to M9 and V5 to V9 unchanged

The map of the final attempt (``build/meco/map/map.txt``; offset is the
distance from the gate's wanted place to its spare, wire the estimate to
the pins it joins):

.. code-block:: text

   Patch same/mapped_all: 27 gates and 1 flops on spares, 11 changed endpoints, 1 new registers.

   gate                             master                 spare                cluster  offset    wire
   _13_ .. _22_ (ten record bits)   AND2x2_ASAP7_75t_R     spare_c047/048/067..073/087_and2       4.5 to 40.7 um
   _23_                             INVx1_ASAP7_75t_R      spare_c099_inv_0     c099       0.85    1.86
   _24_                             AND2x2_ASAP7_75t_R     spare_c099_and2      c099      12.38   39.77
   _25_                             AND2x2_ASAP7_75t_R     spare_c110_and2      c110      10.86   34.64
   _26_                             NAND2x1_ASAP7_75t_R    spare_c110_nand2_0   c110       7.03   43.17
   _27_                             AOI21x1_ASAP7_75t_R    spare_c098_aoi21     c098      14.56   24.38
   _28_                             OAI21x1_ASAP7_75t_R    spare_c098_oai21     c098      22.60   79.06
   _29_                             OAI21x1_ASAP7_75t_R    spare_c111_oai21     c111      14.97  103.52
   _30_                             OAI21x1_ASAP7_75t_R    spare_c099_oai21     c099      23.47   82.78
   _31_                             AND2x2_ASAP7_75t_R     spare_c073_and2      c073       8.43   41.26
   _32_                             NAND2x1_ASAP7_75t_R    spare_c087_nand2_1   c087      12.26   85.08
   _33_                             INVx1_ASAP7_75t_R      spare_c099_inv_1     c099      11.96   23.92
   _34_                             AOI21x1_ASAP7_75t_R    spare_c099_aoi21     c099       5.32   26.95
   _35_                             INVx1_ASAP7_75t_R      spare_c110_inv_1     c110       8.45   18.04
   _36_                             OAI21x1_ASAP7_75t_R    spare_c110_oai21     c110      15.87   56.16
   _fanout_buffer0_                 BUFx4_ASAP7_75t_R      spare_c071_buf4      c071       3.52   38.15
   _fanout_buffer1_                 BUFx4_ASAP7_75t_R      spare_c073_buf4      c073       2.99   23.25
   _fanout_buffer2_                 BUFx4_ASAP7_75t_R      spare_c072_buf4      c072       1.27    2.13
   u_regs.status[4]$_SDFF_PP0_      SDFHx1_ASAP7_75t_R     spare_c099_sdff      c099      16.53    2.51

   Wire estimate 1376.0 um, worst offset from a wanted place 40.7 um (reach 50.0 um).
   u_regs.status[4]$_SDFF_PP0_ takes spare_c099_sdff: clock clknet_leaf_68_clk (as u_regs.cfg_bx[5]$_SDFFE_PP0P_), scan enable net2820.
     Scan: chain 14, position 191 of 855 (before u_regs.cfg_bx[4]$_SDFFE_PP0P_), inversion 1 becomes 0; 20.6 um more scan wire.
   Nets created: 28, nets whose pins change: 74.

The changed points were the input pins of the port buffers of
``m_axis_tdata[41:32]`` (``output358`` to ``output368``), the D pin of
``u_regs.xrdata[4]`` and the new register. The read data bit is mapped
again in full (about 14 gates), because the new netlist has no net equal to
the old read value of bit 4. The 74 nets were routed alone on M2 to M5 with
every other net held (0 router violations), and the comparison of the start
and final DEF gives the masks:

.. code-block:: text

   compare_def_layers: masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
   compare_def_layers: held masks unchanged: M6 M7 M8 M9 V5 V6 V7 V8 V9
   compare_def_layers: PASS

``make check-masks-fault`` moves one M6 wire of a copy and sees the
comparison fail (``FAIL held masks changed: M6``), and
``make meco-edit-fault`` moves one spare by a site in the edit script and
sees the stage refuse it (``edit: the cells or their places differ from the
start; the fix may only rewire``).

On the final layout, timing of the changed paths by the flow's own report
on the extracted wires (``build/meco/reports``, laypnr's timer with both
corners): the record bits' output paths keep +122.2 ps of setup at SS
(``m_axis_tdata[38]`` worst), ``u_regs.status[4]`` +189.2 ps and
``u_regs.xrdata[4]`` +144.2 ps (from the control clock); at FF the new
flop's D has +42.3 ps and its SI +26.3 ps of hold, so no spare buffer was
needed for hold.

Sign-off of ``pdaf_meco`` (``build/signoff/meco``, recorded):

.. code-block:: text

   SIGNOFF OPEN pdaf_meco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

.. code-block:: text

   frozen: base_layers, ports, pins, pin_order, outline: 0 changes
   frozen: clock_tree: frozen.except allows 2 changes (spare_c099_sdff, u_regs.status[4]$_SDFF_PP0_)
   frozen: layer/M6 to M9, V5 to V9: 0 changes
   goals:  cells_added 1, cells_removed 1 (at most 0, open in signoff/pending), cells_moved 0, nets_rerouted 74 (at most 74)

The two open goals count cells by name: the spare flop that the fix takes
carries the register's name afterwards, which reads as one cell removed and
one added, while the base-layer check, which compares masters and places,
finds none. The stage's own check of masters and places before it writes
the database stands in (``make meco-edit-fault`` shows it failing).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - ``pdaf`` with spares
     - ``pdaf_meco``
   * - Cells after layout, synthesis of the patched RTL
     - 69,130, 59,479
     - 69,130, 59,987
   * - Standard-cell area, routed utilization
     - 10,553 um2, 54.5%
     - 10,553 um2, 54.5%
   * - Wire length
     - 503,130 um
     - 504,270 um
   * - Setup at SS (``func``, ``shift``)
     - +44.3 ps, +243.5 ps
     - +44.4 ps, +164.1 ps
   * - Hold at FF, at SS
     - +7.4 ps, +20.7 ps
     - +7.4 ps, +20.7 ps
   * - Power, static IR drop
     - 110.46 mW, 0.84%
     - 110.46 mW, 0.84%
   * - Bench, coverage, mutants (patched bench)
     - pass, 100% lines, 93.3%
     - pass, 100% lines, 93.3%

The shift mode's worst setup path is the register port's crossing into
``u_regs.xrdata[4]`` (a 943 ps max delay), which now runs through the
spare gates of the remapped read multiplexer: +164.1 ps against +259.7 ps
on ``pdaf``.

The five worst paths of ``pdaf_meco`` at sign-off equal those of ``pdaf``
but for the fifth hold path:

.. code-block:: text

   setup, SS, func: 44.4, 44.5, 45.6, 46.3, 46.4 ps (s_axis_tdata[8], [23], s_axis_tvalid, s_axis_tdata[24], m_axis_tready -> u_fmt.queue_tail[64])
   hold, FF, func:   7.4,  7.9,  8.0,  8.2,  8.4 ps (reg_wdata[17], [2], [7], u_corr lane 7 sum[0] -> pairs[18], reg_wdata[21])

The own scripts on the final layout of ``pdaf_meco``: scan flush 16 of 16
chains with the new flop in chain 14 (856 flops, now true), four-state
simulation of the patched RTL after both resets pass, targets check pass
(SLVT 9.4%), 2,005 hold buffers (pass), clock check pass (equal to
``pdaf`` within 0.1 ps), layout check pass, mask comparison pass. The
views of the three designs are built and committed, and ``make
check-views`` passes on all of them (18 of 18 mode and corner checks).

The ECO's figures were recorded in two partial runs (``build/signoff/eco-a``
with every group but mutants, rtl, drc and lvs, then ``build/signoff/eco-b``
with those four), and a whole run afterwards (``build/signoff/eco``)
compared them with the record:

.. code-block:: text

   SIGNOFF PASS pdaf_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  record       18 of 18 items passed

Setup +44.1 ps at SS, hold +8.2 ps at FF, 119 cells added, 129 removed and
none moved. On its final layout the scan flush passes 16 of 16 chains, the
layout check, the targets check and the clock check pass, and it has 1,925
hold buffers.


Mutant score
------------

The mutant check's score moved between 93.3% and 96.7% on identical inputs.
The mutants.csv of the release 1.2 run (93.3%) and of a clean run of the
same commit (96.7%) hold the same mutants with the same verdicts in rows 0
to 25 and in the control rows; no mutant changed its verdict. Rows 26 to 30
hold different mutants: in the 93.3% runs row 26 is
``pdaf_solve.v:429: u_solve.sol_by[8] stuck at 1 in 'if (res_void)'``, the
hold input of the ``sol_by`` result register, which survives whenever it is
drawn; in the 96.7% runs it falls to position 32, past the 30 that are
tried, and ``pdaf_solve.v:110 'step == TAKE_UY' stuck at 0``, which every
run catches, takes its place. Which of the seven ``sol_*`` registers the
sign-off tool names as the target of the shared ``step == TAKE_UY``
comparator follows Python's string hash order, which differs in every
process, and that moves ``sol_by[8]`` in the draw. Running the tool's own
draw on the stored elaborated RTL under 40 hash seeds gave position 26 for
35 of them and 32 for five, and both orders match the stored files. The
better test that the survivor calls for is an internal one: the formatter
reads the ``sol_*`` fields only in the cycle of ``sol_valid``, so no port
shows the hold value, and ``tb/`` is locked. The README lists it.

Not run or left open
--------------------

- The release run of the three levels from a clean checkout was not made in
  this run; release 1.3 is not cut.
- The clock non-default rule's double spacing is not kept by the metal-only
  reroute for changed nets beside clock wires (plan, Metal-only fix).
- The hold buffer rise on the line SRAM write paths was not examined.
