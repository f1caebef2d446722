Port flops at their pins and a clock tree without weak levels
=============================================================

The routed layout of runs/004 passed the sign-off command, but three west
port flops lay beyond the plan's 40 um, and the register tree's skew at the
slow corner was 61.8 ps with 383 ps of insertion. This run finds the cause
of both on that layout, changes the placement and the clock tree, and
builds the layout again to GDS.

Port flops
----------

The flops of runs/004 and their loads, read from its final database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Flop
     - Place (um)
     - Loads of its output
   * - ``u_in.port_beat[33]`` (tuser)
     - 43.8, 187.2
     - one repair buffer beside it, which feeds the head-beat mux and the
       frame state logic
   * - ``u_in.port_beat[32]`` (tlast)
     - 65.4, 185.6
     - four cells between x = 65.7 and 117.1 um, centre (83.8, 199.7)
   * - ``u_in.s_axis_tready``
     - 42.7, 213.2
     - the skid-count logic beside it
   * - ``u_in.port_valid``
     - 16.2, 213.4
     - three cells between x = 42.7 and 121.1 um

Their pins lie at y = 126.4 to 126.7 um on the west edge. Each flop has one
two-pin net to its pin and several nets to the input's control logic (skid
buffer, frame state) and to its scan-chain neighbours. The placer put that
control logic in the north-west corner beside the first channel of the
north band, where the write path starts, and the flops followed their loads
rather than their pins, up to 129 um away counted as x plus y. Nothing held
them at the edge.

The fix is flow/port_flops.tcl before global placement. It finds each
group's flops by tracing from the ports through buffers and inverters (and
one gate further for ``s_axis_tvalid`` and ``m_axis_tready``) and puts them
into an inclusive region, a strip 20 um deep along the edge that spans the
group's pins with 10 um to spare. The legalizer keeps them there through
repair, the clock tree and routing.

.. code-block:: text

   port_flops: 37 cells behind s_axis_* held in 20.0 x 23.4 um at (2.2, 116.4), 3% of its free area
   port_flops: 69 cells behind m_axis_* held in 20.0 x 26.3 um at (319.6, 113.5), 5% of its free area
   port_flops: 71 cells behind reg_* held in 26.7 x 20.0 um at (284.7, 193.8), 8% of its free area

The layout check in CI now measures every port flop against its own pin.
On the placed design of runs/004 it fails as it should:

.. code-block:: text

   check_layout: MISS port flop u_in.port_beat\[21\]$_DFF_P_ lies 40.7 um from the pin of s_axis_tdata[21]
   check_layout: MISS port flop u_in.port_beat\[32\]$_DFF_P_ lies 124.2 um from the pin of s_axis_tlast
   check_layout: MISS port flop u_in.s_axis_tready$_SDFF_PP0_ lies 129.2 um from the pin of s_axis_tready
   check_layout: MISS port flop u_in.port_beat\[33\]$_DFF_P_ lies 104.5 um from the pin of s_axis_tuser
   check_layout: FAIL with 4 misses

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Farthest port flop from its pin
     - runs/004
     - this run
   * - ``s_axis_*`` (west)
     - 129.2 um
     - 23.9 um
   * - ``m_axis_*`` (east)
     - 14.7 um
     - 35.5 um
   * - ``reg_*`` (north)
     - 19.7 um
     - 31.4 um

Clock tree
----------

The late arrivals of the 12,826 register sinks of ``clk`` in runs/004, at
the slow corner on its extracted wires, lie between 383.2 and 447.8 ps, and
12,328 of them (96%) between 400 and 420 ps. The spread does not follow the
floorplan: the mean arrival of each 30 um column lies between 402 and
413 ps, and of each 20 um row between 408 and 412 ps. Nor does it follow the
clock gates: the 11,183 gated sinks average 409.3 ps and the 1,643 free ones
408.3 ps, and the line SRAM branch sits 36 to 49 ps ahead as designed. The
skew comes from two weak branches:

- 80 rotation flops (``u_linebuf.u_rotate.u_row[*].lens[*]``) at 440 to
  448 ps, behind a BUFx2 level (``clkbuf_7_3__f_clk``) that drives a BUFx4f
  leaf buffer,
- 279 flops at 383 to 398 ps, the input port flops among them, at depth 6
  behind another BUFx2 level (``clkbuf_3_2__f_clk``).

The tree builder had picked these small buffers from all those in the
libraries. Insertion delay is set by depth: 6 to 9 levels, with a full tree
of 3 or 4 levels behind each clock gate (the correlator's gate alone drives
5,185 flops). A designed trunk into the centre band would not remove skew
that no region shows, so none was built.

Two trees were built and judged at the clock tree stage:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - At the clock tree stage
     - runs/004
     - LVT x4 and up
     - RVT x4 and up (kept)
   * - Register sinks, late arrival
     - 412.4 to 476.5 ps
     - 365.3 to 410.7 ps
     - 401.0 to 429.3 ps
   * - Spread, mean
     - 64.1 ps, 437.0 ps
     - 45.4 ps, 384.6 ps
     - 28.3 ps, 411.9 ps
   * - Line SRAM clock pins
     - 369.3 to 405.3 ps
     - 219.0 to 366.9 ps
     - 331.6 to 383.2 ps
   * - Setup, hold (slow corner)
     - +17.2, +28.8 ps
     - +22.1, +34.4 ps
     - +18.1, +30.0 ps

The LVT tree cut insertion by 52 ps, but its levels are fewer and far apart
in time, and flow/cts.tcl found no tree net near each macro that arrives at
the right time for the SRAM branch: the macro clock pins spread over 148 ps,
up to 83 ps ahead of their aim. It was dropped, since the SRAM branch would
have to be redesigned for it. The tree of RVT buffers of x4 and up keeps the
levels of runs/004, halves the spread and cuts insertion by 25 ps, and the
SRAM branch stays 50 ps ahead of the flops. It is in flow/config.mk
(``CTS_ARGS -buf_list``).

Routed figures
--------------

``signoff run signoff/pdaf.toml --only slack,clocks,electrical`` on the
routed layout of commit 8394210 (all three passed):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - runs/004
     - this run
   * - Setup slack, SS, ``func``
     - +22.7 ps
     - +19.0 ps
   * - Hold slack, worst corner
     - +15.0 ps (FF)
     - +16.4 ps (FF)
   * - Clock skew, insertion delay at SS
     - 61.8 ps, 383 ps
     - 36.7 ps, 359 ps
   * - Port skew
     - 24.8 ps
     - 19.8 ps
   * - Clock-pin slew at typical
     - 38.1 ps
     - 39.6 ps

Whole sign-off from a clean checkout
------------------------------------

A clean clone of commit b47233a, with ``build/`` linked to an empty folder,
ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: synthesis, the
layout to GDS, ``signoff run signoff/pdaf.toml --record`` (58 minutes) and
then the project's own scripts. runs/signoff.csv is the file that run wrote.

.. code-block:: text

   PASS  lock, coverage, design, size, placement, structure, grid, bench,
         crossings, equiv, lvs, electrical, parasitics, slack, corners,
         macros, exceptions, constrained, clocks, sdc, gatesim, routing,
         power, ir, mutants, rtl, drc, goals
   N/A   frozen, rebuilt, antenna, levels, faults, record (recorded)
   figures: ... synth_cells=59479 die_area_um2=73810 core_area_um2=71419
            cell_area_um2=10923 power_mw=110.68 period_ns=0.943
            setup_slack_ns=0.019011 hold_slack_ns=0.016444
   SIGNOFF PASS pdaf: 28 passed

On the same layout the scan shift simulation passed on all 16 chains
(15 of 855 or 856 flops on ``clk``, one of 114 on ``ctl_clk``), the
four-state bench passed, the targets check passed (port flops within 23.9,
35.5 and 31.4 um of their pins, SLVT 5.9%) and the layout check passed on
the final DEF. The die-area goal reads 73,810 um2 against 73,800 to 73,820.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - runs/004
     - this run
   * - Setup slack, SS, ``func``
     - +22.7 ps
     - +19.0 ps
   * - Hold slack, worst corner
     - +15.0 ps (FF)
     - +16.4 ps (FF)
   * - Clock skew, insertion delay at SS
     - 61.8 ps, 383 ps
     - 36.7 ps, 359 ps
   * - Port skew
     - 24.8 ps
     - 19.8 ps
   * - Clock-pin slew at typical
     - 38.1 ps
     - 39.6 ps
   * - Static IR drop, worst rail
     - 0.73%
     - 0.91% (6.4 mV)
   * - Power on the workload
     - 110.5 mW
     - 110.7 mW
   * - Cell area, placed cells
     - 10,765 um2
     - 10,923 um2, 74,027 cells
   * - Mutants caught, control mutants
     - passing both bars
     - 93.3%, 100%

Worst paths
-----------

Read from the sign-off run's extracted layout and SPEF with the ``func``
and ``shift`` constraints and the sign-off timer (OpenSTA), 5% OCV
included. Slacks in ps.

.. list-table:: Setup, SS, ``func``
   :header-rows: 1
   :widths: 30 38 10 22

   * - Start
     - End
     - Slack
     - Crosses
   * - ``s_axis_tdata[8]``
     - ``u_in.port_beat[8]``
     - 19.0
     - pixel input port
   * - ``s_axis_tdata[30]``
     - ``u_in.port_beat[30]``
     - 19.6
     - pixel input port
   * - ``s_axis_tdata[21]``
     - ``u_in.port_beat[21]``
     - 21.1
     - pixel input port
   * - ``s_axis_tdata[16]``
     - ``u_in.port_beat[16]``
     - 22.8
     - pixel input port
   * - ``s_axis_tdata[28]``
     - ``u_in.port_beat[28]``
     - 24.0
     - pixel input port
   * - ``u_corr.right_window[828]``
     - ``u_corr.g_hlane[1].u_lane.pairs[29]``
     - 24.6
     - window to SAD lane (worst between registers)

.. list-table:: Setup, SS, ``shift``
   :header-rows: 1
   :widths: 30 38 10 22

   * - Start
     - End
     - Slack
     - Crosses
   * - ``u_reg_port.xaddr[6]``
     - ``u_regs.xrdata[9]``
     - 274.9
     - register crossing under its 943 ps maximum delay
   * - ``m_axis_tready``
     - ``u_fmt.queue_tail[52]``
     - 5,519
     - result port, worst on the 10 ns shift clock

.. list-table:: Hold, FF, ``func``
   :header-rows: 1
   :widths: 30 38 10 22

   * - Start
     - End
     - Slack
     - Crosses
   * - ``u_linebuf.stage_sel[3]``
     - ``u_linebuf.u_slice[1].u_ctrl.word[34]`` (SI)
     - 16.4
     - scan chain, write staging to slice
   * - ``u_linebuf.stage_data[121]``
     - ``u_in.wr_data[57]`` (SI)
     - 17.5
     - scan chain, staging to packer
   * - ``u_linebuf.u_slice[9].u_ctrl.word[127]``
     - ``u_linebuf.u_slice[9].u_ctrl.ram_wdata[0]`` (SI)
     - 17.6
     - scan chain inside a slice
   * - ``u_linebuf.u_slice[5].u_ctrl.ram_wdata[68]``
     - ``u_linebuf.u_slice[5].u_sram.u_ram`` (``wd_in[68]``)
     - 18.0
     - SRAM write data
   * - ``u_corr.g_hlane[7].u_lane.pairs[32]``
     - ``u_corr.g_hlane[7].u_lane.pairs[38]`` (SI)
     - 18.1
     - scan chain inside a SAD lane

The setup margin is set by the pixel input ports. Their input delay of
613 ps counts from the mean arrival of the port registers, so a flop at
the pin has about 300 ps for the port buffer and wire, its setup and the
30 ps uncertainty. At the fast corner the same paths need hold delay
against a minimum input delay of 0, so the routed repair put six hold
buffers (about 175 ps at SS) on each, which leaves 19 to 24 ps of setup.
The worst path between registers, a window register into a SAD lane, has
24.6 ps. Hold is set by scan-chain neighbours (their SI pins) and the SRAM write
data, which the repair on the routed wires padded to its 5 ps margin. The
line SRAM paths rest on the macro's typical-only view and are estimates.

What was not done
-----------------

The targets check's own clock report row reads a skew of 167 ps at the slow
corner, because it times the DEF with estimated wires; sign-off's figure on
extracted wires is 36.7 ps. The row is a report and judges nothing, but it
disagrees with sign-off and should read the SPEF. No designed clock trunk
was built, for the reason above, and the LVT tree was dropped without a
redesigned SRAM branch.
