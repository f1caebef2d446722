Hold repair at its cause
========================

Release 1.1 (runs/009) placed 73,484 standard cells for 59,479 after
synthesis, and 8,178 of them were hold buffers, 672.5 um2 or 6% of the cell
area. This run counts them by the endpoint that they pad, measures what the
routed layout needs without them and how far the clock tree stage's
estimate is from the extraction, and changes the flow at the causes. The
RTL (aa2589d), the outline, the macro placement, the pin plan and every
locked limit are unchanged.

Hold buffers by class
---------------------

``make check-hold-buffers`` (scripts/count_hold_buffers.tcl) reads a final
netlist with the cells' LEF, follows each buffer named ``hold<number>``
through further hold buffers to the first pins that are not a hold
buffer's, and from a combinational cell on through up to six cells of logic
to the endpoints that the padding serves. A buffer that serves endpoints of
several classes is counted once under the classes joined by ``+``. It
fails on a netlist that does not read or link, on a hold buffer that pads a
flop pin other than SI or D, and on more than 4,089 hold buffers (half of
release 1.1's); ``make signoff`` runs it on both designs. It was seen
failing on three bad inputs:

.. code-block:: text

   count_hold_buffers: release-1.1: total 8178 hold buffers, 672.5 um2
   count_hold_buffers: FAIL release-1.1 has 8178 hold buffers, over the limit of 4089
   count_hold_buffers: FAIL cannot read /tmp/half.v: STA-0171
   count_hold_buffers: FAIL a hold buffer pads u_corr.bottom_window\[0\]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R), which is in no class

(the second is release 1.1's netlist cut at 6 MB, the third the same
netlist with one SE pin moved onto a hold buffer's output).

On release 1.1's final netlist (a build of ce1dbbc):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class of the endpoints served
     - Buffers
     - Area (um2)
     - Endpoints
   * - ``scan_si`` (SI of a scan flop)
     - 3,369
     - 270.2
     - 3,021
   * - ``qn_inverter+sram`` (a QN-only flop's inverter, which drives an
       SRAM write pin and the AO32 of the next stage)
     - 3,310
     - 281.6
     - 
   * - ``scan_si+qn_inverter+sram``
     - 610
     - 50.3
     - 
   * - ``flop_d`` (other flop D)
     - 480
     - 37.4
     - 406
   * - ``sram`` (SRAM pin, directly or through logic)
     - 206
     - 16.0
     - 2,507
   * - ``scan_si+qn_inverter``
     - 175
     - 15.0
     - 
   * - others (``scan_si+sram``, ``scan_si+flop_d``, ``flop_d+sram``,
       ``qn_inverter``)
     - 28
     - 2.3
     - 
   * - Total
     - 8,178
     - 672.5
     - 

Counted at the first cell after the buffers, chains end at 3,020 SI pins,
2,562 inverter inputs and 249 D pins. Most of the inverters are the
line-buffer slices' write-data path: a QN-only ``ram_wdata`` flop, its
inverter, and from there an SRAM ``wd_in`` pin and the AO32 of the next
stage. Over half of the buffers therefore served the SRAMs' 50 ps input
hold, and another 40% the scan shift links.

What the layout needs without padding
-------------------------------------

Run A built release 1.1's flow again with every hold repair turned off
(``HOLD_SLACK_MARGIN`` and ``ROUTED_HOLD_SLACK_MARGIN`` at -1000 ps); up to
the clock tree the layout equals release 1.1's (same setup slack after the
tree's repair, 17.25 ps). ``make hold-by-class`` (scripts/hold_by_class.tcl)
then gave each endpoint's hold slack in ``func`` (scan_en held at 0, as
sign-off holds it), once on the clock tree stage's database with wires
estimated as that stage estimates them, once on the routed layout with its
extraction. Endpoints by class, FF corner, routed extraction:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Class
     - Worst
     - Under 0
     - Under 5 ps
     - Under 20 ps
     - Under 40 ps
   * - ``scan_si``
     - -34.7 ps
     - 301
     - 541
     - 2,833
     - 12,375
   * - ``sram``
     - -22.2 ps
     - 9
     - 504
     - 2,455
     - 2,735
   * - ``flop_d``
     - -32.8 ps
     - 74
     - 74
     - 82
     - 469
   * - ``qn_inverter`` (flop D)
     - +0.9 ps
     - 0
     - 18
     - 126
     - 405

At SS the misses are 14 scan links (worst -49.3 ps) and 37 flop D
endpoints (worst -30.5 ps), and no SRAM pin is under 40 ps. The flop D
misses are port flops (35 in ``u_in``, 38 in ``u_reg_port``), whose input
budgets count from the mean clock arrival. So about 400 endpoints miss hold
without padding, where release 1.1 padded 5,533 at the clock tree stage:
its 20 ps margin padded every endpoint under 20 ps, most of them scan links
and SRAM pins that met hold.

The error of the estimate, extraction less estimate for the endpoints that
the estimate put under 20 ps, at FF:

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 17 17

   * - Class
     - Endpoints
     - Median
     - Worst
     - Worse than -5 ps
     - Estimate 5 ps or more, routed under 0
   * - ``scan_si``
     - 2,803
     - +0.6 ps
     - -22.8 ps
     - 159
     - 25
   * - ``sram``
     - 2,448
     - +2.7 ps
     - -11.1 ps
     - 13
     - 0
   * - ``flop_d``
     - 107
     - +8.5 ps
     - -3.5 ps
     - 0
     - 0
   * - ``qn_inverter``
     - 230
     - +13.8 ps
     - +5.1 ps
     - 0
     - 0

At SS the error's worst is -9.8 ps on scan links and -6.5 ps on flop D.
A margin of 5 ps at the clock tree stage leaves 25 scan links at FF, and
none of the other classes, to the repair on the routed extraction; 10 ps
would leave 13 and 15 ps one. The scan links' error is the skew between
the leaves of the two flops, which the estimate of the clock wires gets
wrong; two flops on one leaf share their clock.

Causes and fixes
----------------

- Scan links join flops on different clock leaves. The chains are stitched
  by location after the first global placement, before there is a tree, so
  5,026 of 12,924 links crossed leaves, each with its leaves' skew in the
  SI hold check. flow/scan_restitch.tcl now orders the chains again once
  the tree is built, leaf by leaf (plan, Scan): 500 links cross leaves, and
  the links' length, centre to centre, falls from 39,203 to 23,760 um. The
  chain file that the scan simulation reads is written again.
- The line SRAMs' clock lead was aimed at 40 ps at SS and came out at
  18.4 ps at FF, where their 50 ps input hold binds. The aim is now 85 ps
  at SS (plan, Clocking). The first choice of a feeding tree net takes a
  wider window, since no tree net arrived 15 to 45 ps before the new aim.
- The 20 ps hold margin on estimated wires padded endpoints that met. It
  is now 5 ps, from the error table above; the routed repair (5 ps on the
  extraction, unchanged) takes the rest.
- Setup margin: with the hold margin at 5 ps, hold padding on the
  ``m_axis_tready`` fan-out (three BUFx4 after the input buffer, for flops
  whose clock arrives 40 ps after the mean) took the path into
  ``u_fmt.queue_head`` from +12.5 ps at the clock tree stage to -6.3 ps
  routed (run B). Repair now keeps 20 ps of setup in hand on estimated
  wires (run D: +28.8 ps at the clock tree stage, +37.5 ps routed).

Runs
----

Each run built the frozen design to GDS from the frozen RTL (runs A to E
on 7 threads, the final build on 12). Hold buffers are those in the final netlist,
by ``make check-hold-buffers``; slacks are the flow's own report on its
routed extraction (``route:`` lines), not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 13 13

   * - Run
     - Change
     - Hold buffers
     - Setup SS
     - Hold FF
   * - release 1.1
     - 
     - 8,178
     - +20.3 ps
     - +16.7 ps
   * - A
     - no hold repair at all
     - 0
     - +33.6 ps
     - -39.6 ps
   * - B
     - restitch, SRAM lead 85 ps, hold margin 5 ps
     - 2,522
     - -6.3 ps
     - +9.1 ps
   * - C
     - as B, SRAM lead 40 ps
     - 4,649
     - -1.8 ps
     - +8.8 ps
   * - D
     - as B, setup margin 20 ps
     - 1,469
     - +37.5 ps
     - +7.2 ps
   * - E
     - as D, hold margin 10 ps
     - 1,530
     - +37.4 ps
     - +10.2 ps
   * - final (1cadcd8)
     - as D, restitch corrected twice
     - 1,534
     - +46.0 ps
     - +6.9 ps

C against B isolates the SRAM lead: 2,127 more buffers, almost all on the
SRAM write-data paths. D was kept: E's larger margin bought 3 ps of hold
in the flow's report for 61 more buffers, and the error table gives no
reason for it.

The restitch needed two corrections, each found by a check on a built
layout:

- Runs B to E and the first final build used a restitch that moved the
  input of the first cell between a chain's last flop and ``scan_out`` to
  the new last flop. Where that cell was a repair buffer that also drove
  functional loads, they moved too. Sign-off's equivalence check failed at
  five registers and two SRAM inputs (``u_regs.xrdata[31]``,
  ``u_reg_port.reg_rdata[31]`` and others), and its power run of the
  workload on the final netlist read the ID register as d0444106.
- The second version moved the input of the first cell whose path to the
  port served nothing else. On chains 13 and 14 that was the second of a
  pair of repair inverters, so both chains gained an inversion, and the
  scan flush of the final layout failed on them (every bit inverted).
- The restitch now moves each ``scan_out`` port itself to its chain's new
  last flop and removes the cells that then drive nothing; the clock tree
  stage buffers the port as before.

``make check-restitch``, which CI now runs, applies the restitch to the
placed database, proves it equal to the RTL and flushes its 16 chains.
The proof failed on the first version's database and the flush on the
second's; both pass on the third. The final netlist of this run is proved
equal to the RTL, and its 16 chains flush. The figures of B to E compare
the repair settings; their layouts are not used further.

In the final build the repair inserted 47 hold buffers at placement (the
placement stage's setup repair pads SRAM inputs that miss under ideal
clocks), 813 at the clock tree, 585 at global route and 92 on the routed
extraction; the ECO's patch took 4 away.

Figures
-------

``signoff run --record`` on the checks whose figures moved (placement,
routing, power, slack, with clocks, constrained, equivalence and gate
simulation, and frozen for the ECO) passed on both final layouts of commit
1cadcd8 and wrote runs/signoff.csv (d63749c). Every own script passed on
them: scan flush (16 of 16 chains), targets check, layout check, clock
check, hold buffer count, and the equivalence proof of the final netlist.
The release run (runs/011) repeats the whole sign-off with the release
bars. Release 1.1's figures come from its release run (runs/009), a build
of ce1dbbc and its runs/008 record; hold buffers and port paths from
``make check-hold-buffers`` and ``make port-paths`` on each final netlist
and SPEF; clock figures from ``make check-clocks``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.1
     - This run
   * - Hold buffers, area
     - 8,178, 672.5 um2
     - 1,534, 122.0 um2
   * - Hold buffers serving scan SI only
     - 3,369
     - 215
   * - Hold buffers serving the SRAM write path (``qn_inverter+sram``,
       ``sram``, and with ``scan_si``)
     - 4,148
     - 1,005
   * - Hold buffers serving flop D only (port flops and others)
     - 480
     - 310
   * - Hold buffers, ECO layout
     - 8,191
     - 1,557
   * - Cells after layout (sign-off ``placed_cells``)
     - 73,484
     - 66,585
   * - Cell area, routed utilization (sign-off)
     - 10,897 um2, 55.0%
     - 10,277 um2, 54.2%
   * - Wire length, vias
     - 526,278 um, 664,354
     - 502,278 um, 633,212
   * - Power on the workload: total
     - 110.6 mW
     - 110.4 mW
   * - Clock network, sequential, combinational, macros
     - 2.63, 3.80, 2.16, 102.03 mW
     - 2.66, 3.81, 1.90, 102.01 mW
   * - Setup slack, SS, ``func`` (sign-off)
     - +25.4 ps
     - +47.9 ps
   * - Hold slack, FF and SS (sign-off)
     - +16.8 ps, +29.7 ps
     - +6.6 ps, +21.6 ps
   * - Setup slack, SS, ``shift`` (sign-off)
     - +268.6 ps
     - +236.8 ps
   * - ``s_axis`` inputs, setup SS, hold FF
     - +22.0 ps, +26.2 ps
     - +47.4 ps, +24.0 ps
   * - ``s_axis_tready``, setup SS, hold FF
     - +132.3 ps, +67.5 ps
     - +103.1 ps, +73.3 ps
   * - ``m_axis`` outputs, setup SS, hold FF
     - +274.9 ps, +53.5 ps
     - +268.8 ps, +59.7 ps
   * - ``m_axis_tready``, setup SS, hold FF
     - +19.2 ps, +52.6 ps
     - +68.5 ps, +30.4 ps
   * - ``reg`` inputs, setup SS, hold FF
     - +2317.4 ps, +20.3 ps
     - +2333.2 ps, +7.4 ps
   * - ``reg`` outputs, setup SS, hold FF
     - +2241.1 ps, +61.6 ps
     - +2246.3 ps, +65.5 ps
   * - ``clk`` at SS: insertion, skew (``make check-clocks``)
     - 373.6, 24.4 ps
     - 396.4, 32.1 ps
   * - ``clk`` at FF: insertion, skew
     - 208.2, 29.4 ps
     - 224.4, 20.0 ps
   * - ``ctl_clk`` at SS and FF: insertion, skew
     - 86.1, 2.7 ps; 47.6, 3.1 ps
     - 89.8, 1.3 ps; 50.1, 1.4 ps
   * - Port-flop skew at SS: ``s_axis``, ``m_axis``, ``reg``
     - 6.3, 1.5, 2.7 ps
     - 0.8, 4.3, 1.1 ps
   * - Line SRAM lead on the register mean, SS and FF
     - 39.6, 18.4 ps
     - 79.0, 41.2 ps
   * - Clock skew, port skew, insertion at SS (sign-off)
     - 29.7, 11.6, 377 ps
     - 33.7, 21.5, 399 ps
   * - SLVT share (targets check)
     - 12.6%
     - 9.1%
   * - Farthest port flop, west, east, north
     - 22.3, 24.1, 23.1 um
     - 21.2, 25.4, 29.2 um

Hold buffers by class on this run's netlist:

.. code-block:: text

   count_hold_buffers: pdaf: scan_si                  215 buffers     17.5 um2    135 endpoints
   count_hold_buffers: pdaf: flop_d                   310 buffers     24.0 um2    236 endpoints
   count_hold_buffers: pdaf: sram                     151 buffers     10.1 um2    702 endpoints
   count_hold_buffers: pdaf: qn_inverter+sram         854 buffers     70.1 um2        endpoints
   count_hold_buffers: pdaf: total 1534 hold buffers, 122.0 um2
   count_hold_buffers: pdaf: 1534 hold buffers, within the limit of 4089

(the other classes hold 4 buffers). The power saved is small: the hold
buffers on scan links and SRAM write paths switch with the data, but they
are small cells, and the line SRAMs' 100 mW estimate dominates.
Combinational power fell by 0.25 mW; the clock network's rose by 0.04 mW,
since the SRAM clock buffers now hang on nets nearer the root. That also
made the tree 23 ps deeper at SS: the buffers load those nets, and setup
repair with the 20 ps margin resized some of the tree.

Sign-off's port skew rose from 11.6 to 21.5 ps (limit 47.2 ps): the
registers at the scan ports, the chains' first and last flops, count as
port registers, and with the order by leaf they stand on leaves anywhere
in their stripe; the worst is ``u_linebuf.u_slice[16].u_ctrl.word[119]``.
The ``s_axis``, ``m_axis`` and ``reg`` port flops lie within 4.3 ps of
each other.

Setup gained 22.5 ps at sign-off, from the 20 ps setup margin and from the
padding that left the ``m_axis_tready`` paths. Hold at FF fell from +16.8
to +6.6 ps: the routed repair keeps 5 ps, and release 1.1's 20 ps margin
had left 11 ps more on every path. The worst hold paths are the register
port's inputs, whose minimum input delay is 0 from the mean clock arrival.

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
   * - +47.9 ps
     - ``s_axis_tdata[29]``
     - ``u_in.port_beat[29]``
   * - +48.8 ps
     - ``s_axis_tdata[25]``
     - ``u_in.port_beat[25]``
   * - +50.8 ps
     - ``s_axis_tdata[19]``
     - ``u_in.port_beat[19]``
   * - +50.8 ps
     - ``s_axis_tdata[1]``
     - ``u_in.port_beat[1]``
   * - +51.5 ps
     - ``s_axis_tdata[18]``
     - ``u_in.port_beat[18]``

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Hold at FF, start
     - End
   * - +6.6 ps
     - ``reg_req``
     - ``u_reg_port.req_in``
   * - +7.1 ps
     - ``reg_addr[7]``
     - ``u_reg_port.addr_in[7]``
   * - +7.3 ps
     - ``reg_addr[1]``
     - ``u_reg_port.addr_in[1]``
   * - +7.9 ps
     - ``reg_wdata[14]``
     - ``u_reg_port.wdata_in[14]``
   * - +8.3 ps
     - ``reg_addr[5]``
     - ``u_reg_port.addr_in[5]``

The worst hold paths inside the core are at +8.6 ps (correlator lanes'
sums into their carries and pairs).

What was not done
-----------------

- The hold margin at FF is now 6.6 ps at sign-off, against 16.8 ps on
  release 1.1. It is what the 5 ps routed margin leaves; a larger margin
  would cost buffers on every path near it (run E: 3 ps more for 61
  buffers).
- The SRAM write path still takes 1,005 hold buffers. A lead of more than
  85 ps at SS was not tried; it would move more of them, at the cost of
  write-path setup into the macros and of a deeper tree.
- Port flops still take padding (310 ``flop_d`` buffers, most on the
  ``s_axis`` and ``reg`` inputs), since their input budgets count from the
  mean clock arrival with a minimum input delay of 0.
- No per-class hold margin was set: the repair takes one margin for all
  endpoints. The error table shows that the scan links' error alone is
  large, and the order by leaf removes most of those links instead.
- The restitch order is checked in CI on the placed database, where the
  leaves are the clock gates' nets; the flow's order after the tree is
  checked by the scan flush of the final layout in ``make signoff``.
- The figures of runs B to E come from the flow's own report on its
  extraction, not from sign-off.
