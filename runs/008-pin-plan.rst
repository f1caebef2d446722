Pin plan in bit order, clock figures on the extracted layout, shift models
=========================================================================

Release 1.0 placed the pins of every group by name order, not bit order.
On the west edge ``s_axis_tdata[9]`` to ``[3]`` were followed by ``[31]``,
``[30]``, ``[2]`` and so on, and the 36 pixel-input pins were packed into
3.4 um at 96 nm on M4 alone. The 77 register, control clock and reset pins
lay in 6.9 um of the north edge on M5, with ``reg_wdata[31:28]`` apart at
the north-east corner. A top-level bus would have had to cross itself to
reach its pins. This run builds the frozen design again from its frozen RTL
(aa2589d) with a pin plan derived from the top-level routes, takes the ECO
again on the new routed database, and adds two things that the hand-off
lacked: clock figures measured on the extracted layout, and timing models
of the shift mode.

Pin plan
--------

The plan's Pin plan section derives the rule. The pixel input's top-level
route takes 613 ps of the 943 ps period, so the top routes it on M6 and M7,
the lowest-resistance signal layers. M6 and M7 allow no width between
0.032 and 0.16 um, so a long bus is routed at least width with a free track
between its wires. Each pin takes the layer and the 0.128 um pitch of the
wire that arrives at it, skips the supply straps with 0.096 um to spare,
and each group is centred on its stretch of the edge. flow/pin_plan.tcl
holds the groups, flow/pins.tcl places them by query:

.. code-block:: text

   pins: pixel_input on the west edge, M6, 104.784 to 110.160 um, 36 slots at 0.128 um
   pins: result_output on the east edge, M6, 102.864 to 113.104 um, 67 slots at 0.128 um
   pins: scan on the north edge, M7, 22.288 to 27.152 um, 33 slots at 0.128 um
   pins: core_clock on the north edge, M7, 170.640 to 171.024 um, 4 slots at 0.128 um
   pins: register on the north edge, M7, 311.248 to 322.768 um, 79 slots at 0.128 um

A first trial gave the pins twice the least width. The kit's width table
for M6 and M7 allows no 0.064 um wire, and the pin placer flagged 202 pins
as too near their neighbours (PPL-0217), so the pins keep the least width.

The layout check now holds every group to its edge, layer, stretch, bit
order, pitch and span, and fails on a port in no group. On the placed
layout of release 1.0 it fails with 14 misses:

.. code-block:: text

   check_layout: MISS 36 pins of pixel_input lie off M6 on the west edge between 86.16 and 129.84 um (s_axis_tdata[0] s_axis_tdata[1] s_axis_tdata[2] s_axis_tdata[3])
   check_layout: MISS 32 pins of pixel_input are out of order from south to north (s_axis_tdata[0] before s_axis_tdata[1], ...)
   check_layout: MISS 1 pins of pixel_input lie closer than 0.128 um (s_axis_tvalid s_axis_tuser)
   check_layout: MISS 64 pins of result_output are out of order from south to north (...)
   check_layout: MISS scan spans 45.02 um, more than its 5.50 um
   check_layout: MISS register spans 44.93 um, more than its 12.00 um
   check_layout: FAIL with 14 misses

Port flops
~~~~~~~~~~

The first layout with the new pins kept the port-flop strips of runs/005,
20 um deep with 10 um to spare beyond the pins. The pins now lie in bit
order, so a flop can sit at the strip's far corner from its own pin: the
register port's farthest flop was 38.9 um from its pin, against the limit
of 40 um. The worst case is the depth plus the group's span plus the spare
length, 20 + 11.4 + 10 um. The strips are now 15 um deep with 5 um to
spare, which bounds the worst case at 31.5 um:

.. code-block:: text

   port_flops: 37 cells behind s_axis_* held in 15.0 x 15.4 um at (2.2, 99.8), 6% of its free area
   port_flops: 69 cells behind m_axis_* held in 15.0 x 20.2 um at (324.6, 97.9), 8% of its free area
   port_flops: 71 cells behind reg_* held in 21.0 x 15.0 um at (306.8, 198.8), 8% of its free area

Clock figures
-------------

``make check-clocks`` (scripts/check_clocks.tcl) reads the final DEF with
the flow's SPEF, one corner and mode a session, and reports for ``clk`` and
``ctl_clk`` the earliest, latest and mean register clock pin, the insertion
delay (the mean, from the clock port), the skew among the port flops of
each interface and the line SRAMs' lead on the register mean. Each pin's
figure is the mean of its early and late arrival. It fails when a loaded
net has no parasitics, when a clock reaches no register, or when a figure
cannot be computed. A SPEF cut in half fails it, as does a missing one:

.. code-block:: text

   check_clocks: pdaf_fault ss func: 29631 loaded drivers without parasitics, 0 partly annotated, 297 outputs without a load
   check_clocks: FAIL pdaf_fault ss func: 29631 loaded nets unannotated and 0 partly annotated in .../truncated.spef, at most 0 allowed
   check_clocks: FAIL pdaf_missing ss func: cannot read .../missing.spef

In ``shift`` the first version failed on both designs. With ``scan_en``
held at 1 the timer passes no rising edge through the kit's clock gate,
whose model gives its rising arc only while the gate can load its enable,
so the 11,183 gated registers had no clock. The session now holds
``scan_en`` at the SE pins of the 12,940 scan flops and leaves the 44 gates
free. The gate's clock arc does not depend on SE, so the arrivals are those
of shift. The shift-mode view check met the same gap on the netlist side
and does the same. The sign-off command times these registers by its own
means.

Shift models
------------

``make views`` now writes ``DESIGN_shift_ss.lib``, ``_tt`` and ``_ff`` for
both designs, each corner in its own session, from the stand-alone shift
constraints without ``set_driving_cell``, with ``scan_en`` high. A constant
port gets no arc, so ``scan_en``'s setup and hold arcs are taken from a
second model written without its case analysis. ``make check-views``
compares the shift models' port slacks with the routed netlist and its SPEF
in ``shift`` at each corner, as for ``func``. A shift model whose
``scan_in[0]`` setup arc was turned into a hold arc fails it:

.. code-block:: text

   check_views: pdaf shift ss: scan_in[0] setup slack is 6104.897461 in the netlist and none in the model
   check_views: FAIL pdaf shift ss: 1 faults

ECO
---

``make eco`` ran with its scripts unchanged on the new routed database.
The patch stage added 68 cells and the repair stage 69 added or resized, and
sign-off counts 136 cells added, 52 removed and none moved. The patch removed 52
hold buffers, against 16 on release 1.0: the new layout's hold repair had
put more buffers on the old paths into ``u_linebuf.stage_data``, which the
swap multiplexers replace. The frozen table's ``except`` list was taken
again from the patch report (the 52 buffers and the parity flop), and the
bound on removed cells, a goal of the project's own, was raised from 20 to
60 with that reason. ``signoff run signoff/pdaf_eco.toml --record`` then
gave SIGNOFF PASS (30 passed, 44 minutes): setup +25.3 ps at SS, hold
+16.8 ps at FF, clock skew 29.6 ps and port skew 11.7 ps in sign-off's
terms, and every own script passed on the ECO's layout. Its clock figures
equal the frozen design's within 0.5 ps (``make check-clocks``: 373.7 ps of
insertion delay and 23.9 ps of skew at SS).

Figures
-------

``signoff run signoff/pdaf.toml --record`` on the routed layout of commit
b7ec48c gave SIGNOFF PASS (29 passed, 46 minutes) and wrote its figures to
runs/signoff.csv. All own scripts passed on both layouts: four-state
simulation, scan flush (16 of 16 chains), targets check, layout check,
clock check and view check (every model within 0.8 ps of setup and 8.7 ps
of hold of the routed netlist, limit 10 ps). The port paths come from
``make port-paths`` on each release's final netlist and SPEF, the clock
figures from ``make check-clocks``, release 1.0 read from a build of
465bf73.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.0
     - This run
   * - Setup slack, SS, ``func`` (sign-off)
     - +19.0 ps
     - +25.4 ps
   * - Hold slack, FF and SS (sign-off)
     - +16.4 ps, +40.1 ps
     - +16.8 ps, +29.7 ps
   * - Setup slack, SS, ``shift`` (sign-off)
     - +274.9 ps
     - +268.6 ps
   * - ``s_axis`` inputs, setup SS, hold FF
     - +19.3 ps, +27.6 ps
     - +22.0 ps, +26.2 ps
   * - ``s_axis_tready``, setup SS, hold FF
     - +122.4 ps, +70.2 ps
     - +132.3 ps, +67.5 ps
   * - ``m_axis`` outputs, setup SS, hold FF
     - +252.1 ps, +64.3 ps
     - +274.9 ps, +53.5 ps
   * - ``m_axis_tready``, setup SS, hold FF
     - +34.7 ps, +47.5 ps
     - +19.2 ps, +52.6 ps
   * - ``reg`` inputs, setup SS, hold FF
     - +2309.0 ps, +20.2 ps
     - +2317.4 ps, +20.3 ps
   * - ``reg`` outputs, setup SS, hold FF
     - +2229.6 ps, +64.5 ps
     - +2241.1 ps, +61.6 ps
   * - Port skew (sign-off, largest offset from the mean)
     - 19.8 ps
     - 11.6 ps
   * - Farthest port flop from its pin, west, east, north
     - 23.9, 35.5, 31.4 um
     - 22.3, 24.1, 23.1 um
   * - Wire length, vias
     - 531,255 um, 677,280
     - 526,278 um, 664,354
   * - ``clk`` at SS: earliest, latest, mean (insertion), skew
     - 340.6, 378.8, 357.1, 38.2 ps
     - 361.9, 386.3, 373.6, 24.4 ps
   * - ``clk`` at FF: earliest, latest, mean (insertion), skew
     - 192.4, 215.9, 202.4, 23.5 ps
     - 191.9, 221.4, 208.2, 29.4 ps
   * - ``ctl_clk`` at SS and FF: mean (insertion), skew
     - 97.9, 3.5 ps; 53.9, 1.7 ps
     - 86.1, 2.7 ps; 47.6, 3.1 ps
   * - Port-flop skew at SS: ``s_axis``, ``m_axis``, ``reg``
     - 5.0, 3.5, 3.4 ps
     - 6.3, 1.5, 2.7 ps
   * - Port-flop skew at FF: ``s_axis``, ``m_axis``, ``reg``
     - 1.4, 1.5, 1.5 ps
     - 4.8, 1.9, 3.1 ps
   * - Line SRAM lead on the register mean, SS and FF (aim 40 ps)
     - 42.2, 20.2 ps
     - 39.6, 18.4 ps
   * - Clock skew and insertion at SS (sign-off)
     - 36.7, 359 ps
     - 29.7, 377 ps
   * - Static IR drop, power on the workload
     - 0.91%, 110.7 mW
     - 0.82%, 110.6 mW
   * - SLVT share of the cells (targets check)
     - 5.9%
     - 12.6%

The figures at SS in ``shift`` equal those in ``func`` for both releases,
since the tree is the same in both modes. The clock tree builder made a
different tree on the new placement, 16 ps deeper and with 14 ps less skew
at SS. The worst setup path is now ``m_axis_tready`` into the formatter's
queue pointers, whose first gates moved with the pin from y = 129.8 to
113.1 um. Repair used more SLVT cells on the port paths, still well under
the limit of 25%.

Worst paths
-----------

From the sign-off reports of this run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Setup at SS, start
     - End
   * - +25.4 ps
     - ``m_axis_tready``
     - ``u_fmt.queue_head[18]``
   * - +25.6 ps
     - ``m_axis_tready``
     - ``u_fmt.queue_head[26]``
   * - +26.5 ps
     - ``s_axis_tdata[27]``
     - ``u_in.port_beat[27]``
   * - +26.7 ps
     - ``m_axis_tready``
     - ``u_fmt.queue_head[21]``
   * - +27.3 ps
     - ``s_axis_tdata[16]``
     - ``u_in.port_beat[16]``

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Hold at FF, start
     - End
   * - +16.8 ps
     - ``u_corr.bottom_window[477]``
     - ``u_corr.top_window[422]``
   * - +17.1 ps
     - ``u_linebuf.u_slice[5].u_ctrl.ram_wdata[67]``
     - ``u_linebuf.u_slice[5].u_sram.u_ram``
   * - +17.3 ps
     - ``u_linebuf.u_slice[1].u_ctrl.ram_we``
     - ``u_linebuf.u_slice[1].u_sram.u_ram``
   * - +17.3 ps
     - ``u_corr.top_window[290]``
     - ``u_corr.bottom_window[53]``
   * - +17.4 ps
     - ``u_corr.top_window[289]``
     - ``u_corr.bottom_window[519]``

The hold paths between the correlator's windows are scan shift paths (Q to
SI of the next flop in the chain).

What was not done
-----------------

- The clock figures and the port path slacks are the project's own
  measurements in OpenSTA on the flow's extraction. The sign-off command
  extracts again, and its slacks differ by a few ps (``m_axis_tready`` at
  SS: 19.2 ps in the port path report, 25.4 ps in sign-off).
- The line SRAMs lead the register mean by 39.6 ps at SS and 18.4 ps at
  FF, against the plan's aim of 40 ps, which is met only at SS. Hold into
  the macros passes at every corner in sign-off.
- The shift models carry ``scan_en``'s arcs from a second model that the
  view writer splices into the first. The splice relies on the writer's
  text layout and stops with an error when the layout differs. No fault run
  targets ``scan_en``'s arcs alone.
